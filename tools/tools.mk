# SYNTHESIS
SYNTH_RUN = env SYNTH_OUT='$(SYNTH)' SYNTH_TOP='$(TOP)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_LIBS='$(LIB_SLOW) $(MACRO_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)' \
	DONT_USE='$(DONT_USE)' CLOCK_GATE='$(CLOCK_GATE)' SYNTH_PARAMS='LANES=$(LANES)' \
	SYNTH_FILES='$(RTL)' SYNTH_SDC='$(SDC)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
	gatesyn tools/synth.tcl

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. Scan outputs are taken off both sides and scan_en is held
# low, so the proof covers the functional mode. A layout netlist is proved against the synthesized
# one, register by register, which is far quicker than against the RTL.
# The layout job runs with eqcheck's control rule off. Scan, added after synthesis, gives
# registers a new reader on the next flop's scan input, which the rule refuses although scan_en
# is held at 0. Glitches on clocks and resets are then not looked for here. Sign-off's crossings
# check covers the clock and reset structure of the final netlist.
EQ_REF = gatesyn ref --top $(TOP) -G LANES=$(LANES) --lib $(LIB_SLOW) $(addprefix --lib ,$(MACRO_LIBS)) \
	--remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL)
EQ_RUN = cd $(EQ_DIR) && eqcheck --config $(1)
EQ_JOB_RTL = tools/eqcheck.yaml
EQ_JOB_LAYOUT = tools/eqcheck_layout.yaml
# The ECO layout keeps the base's clock gates, which the ECO synthesis numbers anew, so that proof
# takes the gates as enables rather than pairing them by name.
EQ_JOB_ECO_LAYOUT = tools/eqcheck_eco_layout.yaml
# The metal revision's registers whose next state changes: the base and patched syntheses paired
# register by register, expected to end NOT-EQUIVALENT with the list of differing points.
EQ_JOB_METAL_DIFF = tools/eqcheck_metal_diff.yaml
# A mutant proof compares the reference of a copy of the patched RTL ($(2), written to the
# folder $(1)) with the ECO synthesis, from any start state through the reset of four cycles.
EQ_REF_IN = gatesyn ref --top $(TOP) -G LANES=$(LANES) --lib $(LIB_SLOW) $(addprefix --lib ,$(MACRO_LIBS)) \
	--remove-port scan_out --findings $(1)/golden.findings -o $(1)/golden.v $(2)
EQ_RUN_IN = cd $(1) && eqcheck --config $(2)
EQ_JOB_MUTANT = tools/eqcheck_survivor.yaml
NETLIST_RUN = env NETLIST_ODB='$<' NETLIST_OUT='$@' NETLIST_LEFS='$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)' \
	laypnr -threads $(THREADS) -no_splash -exit tools/write_netlist.tcl

# HAND-OFF VIEWS
# $(1) corner, $(2) database, $(3) constraints, $(4) output folder, $(5) mode, and $(6) the job of
# the session: extract (the corner's parasitics, copied from the final layout's SPEF beside the
# database, and the mode's timing model, with the abstract and netlists at tt), model (the mode's timing model on those parasitics) or sdc (the mode's
# constraints alone). Timing models leave out the port drivers, which the model would otherwise
# count into every arc. HELD_CONTROLS_<mode> names the controls whose paths a model session reports
# with their case analysis lifted.
VIEWS_RUN = env VIEWS_OUT='$(4)' VIEWS_TOP='$(TOP)' VIEWS_CORNER='$(1)' VIEWS_ROLE='$(call corner_role,$(1))' \
	VIEWS_LEFS='$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)' \
	VIEWS_LIBS='$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(MACRO_LIBS)' \
	VIEWS_ODB='$(2)' VIEWS_SDC='$(3)' VIEWS_MODE='$(5)' VIEWS_JOB='$(6)' SDC_MODE='$(5)' $(if $(filter sdc,$(6)),,SDC_VIEW=1) \
	$(if $(filter sdc,$(6)),,$(if $(HELD_CONTROLS_$(5)),VIEWS_HELD='$(HELD_CONTROLS_$(5))')) \
	VIEWS_SPEF='$(dir $(2))parasitics/$(1).spef' \
	laypnr -threads $(THREADS) -exit tools/views.tcl

# ROUTED DESIGN CHECK
# The check times the func mode, as sign-off does, with scan_en and test_mode held by the
# constraints. Left free, scan_en's buffer tree into every clock gate's test enable reads as a
# setup path of 14 ns that no mode has.
# The ECO stage's check names its own database, constraints and folder.
ROUTE_CHECK_ODB = $(PNR)/6_final.odb
ROUTE_CHECK_SDC = $(SYNTH)/$(TOP).sdc
ROUTE_CHECK_OUT = $(PNR)/route_check
ROUTE_CHECK_RUN = env SDC_MODE=func CHECK_OUT='$(ROUTE_CHECK_OUT)' CHECK_ODB='$(ROUTE_CHECK_ODB)' CHECK_SDC='$(ROUTE_CHECK_SDC)' \
	CHECK_LEFS='$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)' \
	CHECK_SLOW_LIBS='$(LIB_SLOW) $(MACRO_LIBS)' CHECK_FAST_LIBS='$(LIB_FAST) $(MACRO_LIBS)' \
	CHECK_RC_MAX='$(RC_RULES)/rules.openrcx.sky130A.max.calibre' CHECK_RC_MIN='$(RC_RULES)/rules.openrcx.sky130A.min.calibre' \
	laypnr -threads $(THREADS) -no_splash -exit tools/route_check.tcl

# SIMULATOR
# Kit cells in the RTL (clock gates) take the kit's functional models.
SIM_CELLS = -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_RUN = poppy sim --threads $(THREADS) $(SIM_CELLS) --top $(BENCH_TOP) $(RTL) $(BENCH_FILES)

# RANDOM START
# $(1) seed. Every register and memory below the top starts at a value drawn from the seed, while
# the bench stays in four states.
RANDOM_SIM_RUN = $(SIM_RUN) --two-state=random:$(1) --two-state-module $(TOP)
# Failed assertions and error calls are reported on lines that begin so.
SIM_ERROR_LINE = ^\(ERROR\|FATAL\):

# TOP-LEVEL TEST
# $(1) bench top, $(2) sources, with plusargs after it. The top-level test's sources set no time
# unit, so the simulator is given the one that its delays are written in.
TOP_SIM_RUN = poppy sim --threads $(THREADS) --timescale 1ns/1ps $(SIM_CELLS) --top $(1) $(2)

# SIGN-OFF
SIGNOFF_HOME = /opt/signoff
SIGNOFF_RUN = signoff run signoff/$(TOP).toml -j $(THREADS) -D build=$(BUILD) -D views=$(VIEWS)
SIGNOFF_VALIDATE = signoff validate

# ECO PATCH CELLS
# Each patch module of the ECO is synthesized on its own, for delay, from the cells that the
# design may use: $(1) module, $(2) netlist, $(3) source.
ECO_CELLS_RUN = gatesyn --top $(1) --lib $(LIB_SLOW) --lef $(TECH_LEF) --threads $(THREADS) \
	$(addprefix --dont-use ,$(DONT_USE)) --same-polarity --sdc eco/cells/patch.sdc -o $(2) $(3)

# CLOCK MAKE-UP AT THE TREE STAGE
TREE_MAKEUP_RUN = laypnr -threads $(THREADS) -no_splash -exit flow/reports/tree_makeup.tcl

# CLOCK INSERTION DELAY
CLOCK_BREAKDOWN_RUN = env SDC_MODE=func CLOCK_OUT='$(PNR)/clock_breakdown' CLOCK_ODB='$(PNR)/6_final.odb' CLOCK_SDC='$(SDC)' \
	CLOCK_SPEFS='$(CLOCK_SPEFS)' laypnr -threads $(THREADS) -no_splash -exit flow/reports/clock_breakdown.tcl
