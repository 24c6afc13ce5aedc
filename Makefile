TOP := zerotree_decoder
BUILD ?= build
THREADS ?= 4
LANES ?= 5
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
VIEWS := $(BUILD)/views
STAMPS := $(BUILD)/stamps
SIGNOFF_OUT := $(BUILD)/signoff

# DESIGN
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SDC := constraints/$(TOP).sdc

# KIT
KIT := $(PDK_ROOT)/sky130A/libs.ref
LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LIBS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro)_TT_1p8V_25C.lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lef)

# Flops are kept to those whose mux-D twin the scan swap takes (dfxtp, dfrtp, dfstp). Plain latch
# clock gates are barred, so that every gate has a test enable.
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__dl* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sed* \
	sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbb* \
	sky130_fd_sc_hd__dfrtn_*
CLOCK_GATE := sky130_fd_sc_hd__sdlclkp_4

# FLOW
# The stage scripts read these.
export FLOW_VIEWS := $(abspath $(VIEWS))
export FLOW_RESULTS := $(abspath $(PNR))
export FLOW_SDC := $(abspath $(SYNTH)/$(TOP).sdc)
export FLOW_NETLIST := $(abspath $(SYNTH)/$(TOP).v)
export FLOW_THREADS := $(THREADS)

STAGES := 2_floorplan 3_place 4_cts 5_route 6_final
FLOW_SHARED = $(filter-out $(addprefix flow/,$(addsuffix .tcl,$(STAGES))),$(wildcard flow/*.tcl flow/*.py))

include tools/tools.mk
-include tools/pnr.mk tools/dft.mk
-include eco/eco.mk
-include eco/metal.mk

.PHONY: all synth macro-views views compare-views route-check floorplan place cts route final gds early equivalence bench test signoff release \
	scan-test reset-test random-start-test \
	validate ci FORCE
.DELETE_ON_ERROR:

all: route

# STAMPS
# A stage is redone when the content of its inputs or settings changes, never for a date alone.
$(STAMPS)/views.hash: FORCE
	@python3 scripts/stamp.py $@ flow/macro_views.py

$(STAMPS)/synth.hash: FORCE $(VIEWS)/done
	@python3 scripts/stamp.py $@ $(RTL) $(SDC) tools/synth.tcl scripts/gate_test_enable.py \
		$(MACRO_LIBS) $(MACRO_LEFS) --text "$(SYNTH_RUN)"

$(STAMPS)/2_floorplan.hash: FORCE $(SYNTH)/$(TOP).v
	@python3 scripts/stamp.py $@ flow/2_floorplan.tcl $(FLOW_SHARED) $(SYNTH)/$(TOP).v $(SYNTH)/$(TOP).sdc \
		$(MACRO_LIBS) $(MACRO_LEFS)

$(STAMPS)/3_place.hash: FORCE $(PNR)/2_floorplan.odb
	@python3 scripts/stamp.py $@ flow/3_place.tcl $(FLOW_SHARED) $(PNR)/2_floorplan.odb $(SYNTH)/$(TOP).sdc

$(STAMPS)/4_cts.hash: FORCE $(PNR)/3_place.odb
	@python3 scripts/stamp.py $@ flow/4_cts.tcl $(FLOW_SHARED) $(PNR)/3_place.odb $(SYNTH)/$(TOP).sdc

$(STAMPS)/5_route.hash: FORCE $(PNR)/4_cts.odb
	@python3 scripts/stamp.py $@ flow/5_route.tcl $(FLOW_SHARED) $(PNR)/4_cts.odb $(SYNTH)/$(TOP).sdc

$(STAMPS)/6_final.hash: FORCE $(PNR)/5_route.odb
	@python3 scripts/stamp.py $@ flow/6_final.tcl $(FLOW_SHARED) $(PNR)/5_route.odb $(SYNTH)/$(TOP).sdc

# SRAM VIEWS
macro-views: $(VIEWS)/done

$(VIEWS)/done: $(STAMPS)/views.hash
	python3 flow/macro_views.py --out $(VIEWS)
	touch $@

# SYNTHESIS
synth: $(SYNTH)/$(TOP).v

$(SYNTH)/$(TOP).v: $(STAMPS)/synth.hash
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)
	$(SYNTH_RUN) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; false; }
	python3 scripts/gate_test_enable.py $(SYNTH)/gates.v $(SYNTH)/tied.v >> $(SYNTH)/synth.log
	tail -1 $(SYNTH)/synth.log
	cp $(SDC) $(SYNTH)/$(TOP).sdc
	mv $(SYNTH)/tied.v $@
	@grep -h "^cells\|^registers\|^area\|^worst slack\|^total negative" $(SYNTH)/results.rpt

$(SYNTH)/$(TOP).sdc: $(SYNTH)/$(TOP).v

# PLACE AND ROUTE
# tools/pnr.mk gives PNR_RUN, the command that runs one stage script, and the GDS rule.
floorplan: $(PNR)/2_floorplan.odb
place: $(PNR)/3_place.odb
cts: $(PNR)/4_cts.odb
route: $(PNR)/5_route.odb
final: $(PNR)/6_final.odb
gds: $(PNR)/6_final.gds

$(PNR)/%.odb: $(STAMPS)/%.hash
	mkdir -p $(PNR)/logs
	$(call PNR_RUN,flow/$*.tcl,$(PNR)/logs/$*.log)

$(PNR)/3_place.def: $(PNR)/3_place.odb

# ROUTED DESIGN CHECK
# Slack at both corners from extracted wires, opens and the router's markers of the final routed
# database, less what signoff/pending lists.
route-check: $(PNR)/6_final.odb
	rm -rf $(PNR)/route_check
	$(ROUTE_CHECK_RUN) > $(PNR)/logs/route_check.log 2>&1 || { tail -20 $(PNR)/logs/route_check.log; false; }
	python3 scripts/flow_gate.py $(PNR)/route_check/figures.txt $(PNR)/6_final_drc.rpt

# EQUIVALENCE
# The netlist is that of the last stage that the flow reached, unless NETLIST names one.
EQ_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence
LAST_STAGE = $(lastword $(basename $(notdir $(wildcard $(addprefix $(PNR)/,$(addsuffix .odb,$(STAGES)))))))
NETLIST ?= $(if $(LAST_STAGE),$(PNR)/$(LAST_STAGE)_logic.v,$(SYNTH)/$(TOP).v)

$(PNR)/%_logic.v: $(PNR)/%.odb
	$(NETLIST_RUN) > $(PNR)/logs/$*_netlist.log 2>&1 || { tail -20 $(PNR)/logs/$*_netlist.log; false; }

equivalence: $(SYNTH)/$(TOP).v $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(EQ_REF) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; false; }
	python3 scripts/drop_ports.py $(SYNTH)/$(TOP).v $(EQ_DIR)/in/synth.v --top $(TOP) scan_out
	cp -r $(SYNTH)/hints $(EQ_DIR)/in/hints
	cp $(LIB_SLOW) $(EQ_DIR)/in/cells.lib
	cp $(word 1,$(MACRO_LIBS)) $(EQ_DIR)/in/coef.lib
	cp $(word 2,$(MACRO_LIBS)) $(EQ_DIR)/in/list.lib
	cp $(EQ_JOB_RTL) $(EQ_DIR)/rtl.yaml
	cp $(EQ_JOB_LAYOUT) $(EQ_DIR)/layout.yaml
	@echo "equivalence of the synthesized netlist to the RTL"
	$(call EQ_RUN,rtl.yaml)
ifneq ($(NETLIST),$(SYNTH)/$(TOP).v)
	# Spare flops have no partner in the synthesis. With scan_en held at 0 they reach nothing but
	# unselected scan inputs, so the proof leaves them out. A used spare flop would fail it.
	python3 scripts/drop_ports.py $(NETLIST) $(EQ_DIR)/in/net.v --top $(TOP) --drop-instances 'spare_*_sdfrtp' scan_out
	@echo "equivalence of $(NETLIST) to the synthesized netlist"
	$(call EQ_RUN,layout.yaml)
endif

# HAND-OFF VIEWS
# GDS, abstract, netlists and the constraints of each mode, with SPEF for each corner and Liberty
# for each mode and corner. One recipe serves both revisions: $(1) database, $(2) GDS,
# $(3) constraints, $(4) output folder.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
corner_role = $(if $(filter ss_%,$(1)),slow,$(if $(filter ff_%,$(1)),fast,typical))
corner_rc = $(if $(filter ss_%,$(1)),max,$(if $(filter ff_%,$(1)),min,nom))
view_job = $(if $(filter $(firstword $(HANDOFF_MODES)),$(1)),extract,model)

# The shift models hold scan_en and test_mode at 1. Their paths at the shift clock are reported
# in the shift sessions' logs, for the settling time in the integration notes.
HELD_CONTROLS_shift := scan_en test_mode

# scan_out is held at 0 while scan_en is low, so the func timing model has no arc to it.
CHECK_VIEWS = python3 scripts/check_views.py $(1) --top $(TOP) --corners $(CORNERS) --modes $(HANDOFF_MODES) \
	--held func:scan_out --scan shift scan_in scan_out --supply-layer met5

# The first mode extracts each corner, and the other modes time that corner's SPEF. Each model
# then names the inputs that its mode holds by case analysis.
define HANDOFF_VIEWS
	rm -rf $(4)
	mkdir -p $(4)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
		$(call VIEWS_RUN,$(corner),$(1),$(3),$(4),$(mode),$(call view_job,$(mode))) > $(4)/views_$(mode)_$(corner).log 2>&1 || \
		{ tail -20 $(4)/views_$(mode)_$(corner).log; false; }$(newline)))
	$(foreach mode,$(HANDOFF_MODES),$(call VIEWS_RUN,$(filter tt_%,$(CORNERS)),$(1),$(3),$(4),$(mode),sdc) > $(4)/views_$(mode).log 2>&1 || \
		{ tail -20 $(4)/views_$(mode).log; false; }$(newline))
	$(foreach mode,$(HANDOFF_MODES),python3 scripts/note_held_inputs.py --mode $(mode) $(4)/$(TOP)_$(mode).sdc \
		$(foreach corner,$(CORNERS),$(4)/$(TOP)_$(mode)_$(corner).lib)$(newline))
	cp $(2) $(4)/$(TOP).gds
	$(call CHECK_VIEWS,$(4))
endef

views: $(PNR)/6_final.odb $(PNR)/6_final.gds $(FINAL_SPEFS)
	$(call HANDOFF_VIEWS,$(PNR)/6_final.odb,$(PNR)/6_final.gds,$(SYNTH)/$(TOP).sdc,$(HANDOFF))

# The models' port figures against sign-off's timing of the same layout, from a whole sign-off run.
compare-views:
	python3 scripts/compare_views.py $(HANDOFF) $(SIGNOFF_OUT)/full --top $(TOP) --corners $(CORNERS) \
		--work $(BUILD)/compare_views --jobs $(THREADS)

define newline


endef

# SIGN-OFF
validate:
	$(SIGNOFF_VALIDATE) signoff/$(TOP).toml
	$(SIGNOFF_VALIDATE) signoff/$(TOP)_eco.toml
	$(SIGNOFF_VALIDATE) signoff/$(TOP)_metal.toml

early: $(PNR)/3_place.def $(VIEWS)/done
	$(SIGNOFF_RUN) --early $(PNR)/3_place.def --out $(SIGNOFF_OUT)/early

# The whole run from a clean checkout: every stage to GDS, the sign-off command, then the
# project's own checks, for the base revision and then for the ECO revision.
# The project's own scripts run first, since a failing sign-off run ends the recipe.
signoff: $(PNR)/6_final.gds $(VIEWS)/done
	$(MAKE) test scan-test reset-test route-check equivalence layout-reports pictures views clock-breakdown
	$(MAKE) ci-floorplan-check ci-check-faults ci-power-sources
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/full
	$(MAKE) compare-views
	$(MAKE) eco-signoff
	$(MAKE) metal-signoff

# RELEASE
# The release bars for both revisions, on what make signoff built and judged. A release run
# compares its figures with runs/signoff.csv and cannot record them, so the record comes from an
# earlier whole run.
release: $(PNR)/6_final.gds $(ECO_PNR)/7_eco.gds $(METAL_PNR)/8_metal.gds
	$(SIGNOFF_RUN) --release --out $(SIGNOFF_OUT)/release
	$(ECO_SIGNOFF_RUN) --release --out $(SIGNOFF_OUT)/eco_release
	$(METAL_SIGNOFF_RUN) --release --out $(SIGNOFF_OUT)/metal_release

# SCAN AND RESET
# Shift through every chain of the last stage netlist, and a four-state reset check of the RTL and
# of that netlist.
scan-test: $(NETLIST)
	python3 scripts/scan/scan_shift.py $(NETLIST) --work $(BUILD)/scan --simulator "$(SCAN_SIM)"

reset-test: $(NETLIST)
	python3 scripts/scan/reset_check.py --rtl --work $(BUILD)/reset_rtl --simulator "$(RESET_SIM)"
	python3 scripts/scan/reset_check.py --netlist $(NETLIST) --work $(BUILD)/reset_netlist --simulator "$(RESET_SIM)"

# SIMULATION
# A run passes on the simulator's exit 0 and BENCH PASS, since a failed assertion does not end a run.
bench:
	@mkdir -p $(BUILD)
	@for run in $(BENCH_RUNS); do \
		log=$(BUILD)/bench_$$(echo $$run | tr -d '+=,').log; \
		echo "bench run $$run"; \
		$(SIM_RUN) $$(echo $$run | tr ',' ' ') > $$log 2>&1; status=$$?; \
		grep -E "^(BENCH|FIGURE)" $$log; \
		test $$status -eq 0 || { echo "bench run $$run: simulator exit $$status"; grep -m 5 "^ERROR\|%Error" $$log; exit 1; }; \
		grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || exit 1; \
	done

# RANDOM START
# Short bench runs with the design started from a random state, one state for each seed. A run
# fails on the simulator's exit status, on any error line in its log and without BENCH PASS. Every
# run is made, so that the summary names each failure.
RANDOM_START_RUNS := +test=stalls,+seed=1 +test=single_root +test=first_packet +test=short_payload +test=reset,+seed=4
RANDOM_START_SEEDS := 1 2 3 4 5 6

random-start-test:
	@mkdir -p $(BUILD)/random_start
	@runs=0; failed=0; \
	for start in $(RANDOM_START_SEEDS); do \
		for run in $(RANDOM_START_RUNS); do \
			runs=$$((runs + 1)); \
			log=$(BUILD)/random_start/start$${start}_$$(echo $$run | tr -d '+=,').log; \
			$(call RANDOM_SIM_RUN,$$start) $$(echo $$run | tr ',' ' ') > $$log 2>&1; status=$$?; \
			if test $$status -eq 0 && ! grep -q "$(SIM_ERROR_LINE)\|BENCH FAIL" $$log && grep -q "^BENCH PASS" $$log; then \
				echo "start $$start, run $$run: pass"; \
			else \
				echo "start $$start, run $$run: FAIL, simulator exit $$status, $$(grep -c "$(SIM_ERROR_LINE)" $$log) error lines"; \
				grep -m 3 -A 1 "$(SIM_ERROR_LINE)" $$log; \
				failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	echo "random start: $$failed of $$runs runs failed"; \
	test $$failed -eq 0

# Unit and scan tests keep their own makefiles under tests/.
test: bench random-start-test
	@for dir in $(dir $(wildcard tests/*/Makefile)); do $(MAKE) -C $$dir || exit 1; done

# CI
# Each step runs even when an earlier one failed, so the summary shows every result.
CI_STEPS := validate model checks signoff-function flow equivalence early floorplan-check check-faults \
	power-sources eco-function metal-function

ci:
	@rm -f $(BUILD)/ci_summary.txt; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory ci-$$step; then \
			passed=$$((passed + 1)); echo "PASS $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step"; \
		fi; \
	done; \
	mkdir -p $(BUILD); \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci_summary.txt; \
	test $$failed -eq 0

.PHONY: ci-validate ci-model ci-checks ci-signoff-function ci-flow ci-equivalence ci-early ci-floorplan-check \
	ci-check-faults ci-power-sources

ci-validate: validate

# The reference model's round trip, list bound and table checks.
ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

ci-signoff-function:
	$(SIGNOFF_RUN) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

ci-flow:
	$(MAKE) final
	$(MAKE) route-check

ci-equivalence:
	$(MAKE) equivalence

ci-early:
	$(MAKE) early

ci-floorplan-check: $(PNR)/3_place.def
	python3 $(FLOORPLAN_CHECK) $(PNR)/3_place.def

# The project's own checks, each on good inputs and on inputs with a planted fault.
ci-checks:
	$(MAKE) -C tests/checks

ci-check-faults: $(PNR)/3_place.def
	$(MAKE) -C tests/checks placed PLACED_DEF=$(abspath $(PNR))/3_place.def VIEWS=$(abspath $(VIEWS)) \
		WORK=$(abspath $(BUILD))/tests/checks

# Coverage joined at RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
FLOORPLAN_CHECK ?= flow/check_targets.py

# The sign-off feed points must be the floorplan's own.
ci-power-sources: $(PNR)/2_floorplan.odb
	python3 scripts/check_power_sources.py $(PNR)/power_sources.toml signoff/$(TOP).toml

FORCE:
