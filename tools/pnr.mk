# PLACE AND ROUTE
# The router runs one stage script per call, always on 8 threads.
PNR_THREADS := 8
PNR_RUN = laypnr -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# The GDS merge, pictures and layout reports run open tools and stand with the flow.
include flow/layout.mk
