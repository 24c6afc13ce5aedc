# PLACE AND ROUTE
# The router runs one stage script per call, always on 8 threads.
PNR_THREADS := 8
PNR_RUN = laypnr -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# ROUTER STEPS
# The stage scripts keep to OpenROAD's commands. Steps that only this router has are sourced from
# here by name (router_step in flow/setup.tcl), and the stage that runs one is redone when it
# changes.
export FLOW_TOOL_STEPS := $(abspath tools)
$(STAMPS)/6_final.hash: private FLOW_SHARED += tools/routed_repair.tcl tools/routed_hold.tcl

# The GDS merge, pictures and layout reports run open tools and stand with the flow.
include flow/layout.mk
