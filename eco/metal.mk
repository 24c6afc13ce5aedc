# METAL REVISION
# The metal revision reads packet type 0 as fill. Its patch is applied to a copy of the base
# sources, which is synthesized, simulated and proved by the base rules run in that copy.
METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCH := eco/fill.patch
METAL_COPY := Makefile design.json rtl tb tools scripts constraints flow tests doc model
METAL_MAKE = $(MAKE) --no-print-directory -C $(METAL_SRC) BUILD=$(abspath $(METAL)) THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT)

.PHONY: metal-src metal-synth metal-model metal-bench metal-random-start-test metal-synth-equivalence metal-registers \
	metal metal-gds metal-xor metal-planted-test metal-route-check metal-equivalence metal-scan-test metal-reset-test \
	metal-views metal-signoff

# PATCHED SOURCES
# The patch must apply exactly, so a base change under one of its hunks stops the build here.
metal-src: $(METAL)/design.json

$(STAMPS)/metal_src.hash: FORCE
	@python3 scripts/stamp.py $@ $(METAL_PATCH) eco/design_paths.py $(sort $(shell find $(METAL_COPY) -type f -not -path '*/__pycache__/*'))

$(METAL_SRC)/design.json: $(STAMPS)/metal_src.hash
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(METAL_COPY) $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - < $(METAL_PATCH)

$(METAL)/design.json: $(METAL_SRC)/design.json
	python3 eco/design_paths.py $< $@ --prefix $(abspath $(METAL_SRC))

# SYNTHESIS
# The base rules run in the copy, so the metal netlist comes from the same script and settings.
metal-synth: $(METAL)/synth/$(TOP).v

$(METAL)/synth/$(TOP).v: $(METAL_SRC)/design.json FORCE
	$(METAL_MAKE) synth

# MODEL AND BENCH
# The patched model's tests, and the patched bench on the patched RTL, run as the base runs its own.
metal-model: $(METAL_SRC)/design.json
	$(METAL_MAKE) ci-model

metal-bench: $(METAL_SRC)/design.json
	$(METAL_MAKE) bench

# RANDOM START
# The base's short runs from a random start state and the fill run, on the patched RTL.
metal-random-start-test: $(METAL_SRC)/design.json
	$(METAL_MAKE) random-start-test RANDOM_START_RUNS='$(RANDOM_START_RUNS) +test=fill,+seed=6'

# EQUIVALENCE OF THE SYNTHESIS
# The copy's own rule proves its synthesized netlist equal to the patched RTL. Naming that netlist
# keeps the proof to synthesis against RTL, whatever layout the copy's build folder holds.
metal-synth-equivalence: $(METAL)/synth/$(TOP).v
	$(METAL_MAKE) equivalence NETLIST=$(abspath $(METAL))/synth/$(TOP).v

# CHANGED REGISTERS
# Flat synthesis renames gates and nets, so the two netlists are compared register by register
# instead, and the registers whose next state differs are the points where the patch must act.
# The run is expected to find differences: any verdict but NOT-EQUIVALENT stops the stage.
METAL_DIFF = $(shell mkdir -p $(METAL) && cd $(METAL) && pwd -P)/registers

metal-registers: $(METAL_DIFF)/registers.txt

$(METAL_DIFF)/registers.txt: $(SYNTH)/$(TOP).v $(METAL)/synth/$(TOP).v eco/changed_registers.py
	rm -rf $(METAL_DIFF)
	mkdir -p $(METAL_DIFF)/in
	python3 scripts/drop_ports.py $(SYNTH)/$(TOP).v $(METAL_DIFF)/in/base.v --top $(TOP) scan_out
	python3 scripts/drop_ports.py $(METAL)/synth/$(TOP).v $(METAL_DIFF)/in/metal.v --top $(TOP) scan_out
	cp $(LIB_SLOW) $(METAL_DIFF)/in/cells.lib
	cp $(word 1,$(MACRO_LIBS)) $(METAL_DIFF)/in/coef.lib
	cp $(word 2,$(MACRO_LIBS)) $(METAL_DIFF)/in/list.lib
	cp $(EQ_JOB_METAL_DIFF) $(METAL_DIFF)/diff.yaml
	$(call EQ_RUN_IN,$(METAL_DIFF),diff.yaml) > $(METAL_DIFF)/diff_run.log 2>&1 || true
	python3 eco/changed_registers.py $(METAL_DIFF)/diff_report.json --out $@

# LAYOUT STAGE
# The patch (eco/fill_metal.tcl) is mapped onto the spares of one island of the routed base
# database and reconnected on met1 to met4. The changed nets are routed in a scratch session with
# every other net held as special wiring, their wires are spliced into the base's own DEF, and the
# two DEFs must then differ in exactly those nets.
METAL_PNR := $(METAL)/pnr
METAL_GATES := eco/fill_metal.tcl
METAL_SDC := $(METAL)/synth/$(TOP).sdc
METAL_RUN = FLOW_RESULTS=$(abspath $(1)) FLOW_SDC=$(abspath $(METAL_SDC)) METAL_BASE=$(abspath $(PNR)/6_final.odb) \
	METAL_PATCH=$(abspath $(2)) METAL_REGISTERS=$(abspath $(METAL_DIFF)/registers.txt) \
	$(call PNR_RUN,eco/8_metal.tcl,$(1)/logs/8_metal.log)

metal: $(METAL_PNR)/8_metal.odb
metal-gds: $(METAL_PNR)/8_metal.gds

$(STAMPS)/8_metal.hash: FORCE $(PNR)/6_final.odb $(METAL_DIFF)/registers.txt
	@python3 scripts/stamp.py $@ eco/8_metal.tcl eco/8_metal_final.tcl $(METAL_GATES) $(FLOW_SHARED) flow/metal/held_wiring.tcl \
		flow/metal/def_splice.py flow/metal/def_compare.py $(PNR)/6_final.odb $(PNR)/6_final.def \
		$(METAL_DIFF)/registers.txt $(METAL_SDC)

$(METAL_PNR)/8_metal.def: $(STAMPS)/8_metal.hash
	rm -rf $(METAL_PNR)
	mkdir -p $(METAL_PNR)/logs
	$(call METAL_RUN,$(METAL_PNR),$(METAL_GATES))
	python3 flow/metal/def_splice.py $(METAL_PNR)/8_metal_open.def $(METAL_PNR)/8_metal_scratch.def \
		$(METAL_PNR)/8_metal_routed.txt --out $(METAL_PNR)/8_metal_spliced.def
	python3 flow/metal/def_compare.py $(PNR)/6_final.def $(METAL_PNR)/8_metal_spliced.def \
		--expect $(METAL_PNR)/8_metal_nets.txt --report $(METAL_PNR)/8_metal_compare.txt
	mv $(METAL_PNR)/8_metal_spliced.def $@

$(METAL_PNR)/8_metal.odb: $(METAL_PNR)/8_metal.def
	FLOW_RESULTS=$(abspath $(METAL_PNR)) FLOW_SDC=$(abspath $(METAL_SDC)) METAL_DEF=$(abspath $<) \
		$(call PNR_RUN,eco/8_metal_final.tcl,$(METAL_PNR)/logs/8_metal_final.log)
	@grep "^metal change:" $(METAL_PNR)/logs/8_metal_final.log

# A change that no island within reach can hold must stop the stage with a plain message. The
# planted patch asks one island for more XOR gates than any has.
metal-planted-test: $(METAL_DIFF)/registers.txt $(PNR)/6_final.odb
	rm -rf $(METAL)/planted
	mkdir -p $(METAL)/planted/logs
	! $(call METAL_RUN,$(METAL)/planted,tests/cases/metal/planted_patch.tcl) > /dev/null
	grep -q "^metal change: no island within" $(METAL)/planted/logs/8_metal.log
	grep "^metal change: no island" $(METAL)/planted/logs/8_metal.log

# GDS AND LAYER COMPARISON
# Only contacts and routing from met1 to met4 may differ from the base's GDS.
METAL_GDS_INPUTS = $(abspath $(METAL_PNR)/8_metal.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(KIT_GDS))
METAL_LAYERS := met1 via met2 via2 met3 via3 met4 mcon

$(METAL_PNR)/8_metal.gds: $(METAL_PNR)/8_metal.def flow/gds_merge.py
	@for file in $(METAL_GDS_INPUTS); do test -f $$file || { echo "GDS merge: no file $$file"; exit 1; }; done
	klayout -zz -r flow/gds_merge.py -rd design=$(abspath $(METAL_PNR)/8_metal.def) -rd out=$@ -rd layer_map=$(KLAYOUT_MAP) \
		-rd lefs='$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))' -rd gds='$(abspath $(KIT_GDS))' > $(METAL_PNR)/logs/gds.log 2>&1 \
		|| { tail -20 $(METAL_PNR)/logs/gds.log; false; }
	@! grep -m 5 "Macro not found in LEF" $(METAL_PNR)/logs/gds.log || { rm -f $@; false; }

metal-xor: $(METAL_PNR)/8_metal.gds $(PNR)/6_final.gds
	python3 flow/metal/gds_xor.py $(PNR)/6_final.gds $(METAL_PNR)/8_metal.gds --allowed '$(METAL_LAYERS)' \
		--report $(METAL_PNR)/8_metal_xor.txt

# ROUTED DESIGN CHECK
metal-route-check: ROUTE_CHECK_ODB = $(METAL_PNR)/8_metal.odb
metal-route-check: ROUTE_CHECK_SDC = $(METAL_SDC)
metal-route-check: ROUTE_CHECK_OUT = $(METAL_PNR)/route_check
metal-route-check: $(METAL_PNR)/8_metal.odb
	rm -rf $(METAL_PNR)/route_check
	$(ROUTE_CHECK_RUN) > $(METAL_PNR)/logs/route_check.log 2>&1 || { tail -20 $(METAL_PNR)/logs/route_check.log; false; }
	python3 scripts/flow_gate.py $(METAL_PNR)/route_check/figures.txt $(METAL_PNR)/8_metal_drc.rpt --name $(TOP)_metal

# PROOFS AND TESTS OF THE METAL LAYOUT
# The metal layout keeps the base's clock gates, which the metal synthesis numbers anew, so its
# proof against that synthesis takes the gates as enables, as the ECO revision's does.
METAL_NETLIST := $(METAL_PNR)/8_metal_logic.v

$(METAL_NETLIST): $(METAL_PNR)/8_metal.odb
	$(NETLIST_RUN) > $(METAL_PNR)/logs/8_metal_netlist.log 2>&1 || { tail -20 $(METAL_PNR)/logs/8_metal_netlist.log; false; }

metal-equivalence: $(METAL)/synth/$(TOP).v $(METAL_NETLIST)
	$(METAL_MAKE) equivalence NETLIST=$(abspath $(METAL_NETLIST)) EQ_JOB_LAYOUT=$(EQ_JOB_ECO_LAYOUT)

metal-scan-test: $(METAL_NETLIST) $(METAL_SRC)/design.json
	$(METAL_MAKE) scan-test NETLIST=$(abspath $(METAL_NETLIST))

metal-reset-test: $(METAL_NETLIST) $(METAL_SRC)/design.json
	$(METAL_MAKE) reset-test NETLIST=$(abspath $(METAL_NETLIST))

# HAND-OFF VIEWS
METAL_SPEFS = $(foreach corner,$(CORNERS),$(METAL_PNR)/parasitics/$(corner).spef)

$(METAL_PNR)/parasitics/%.spef: $(METAL_PNR)/8_metal.def flow/handoff/extract.tcl flow/settings.tcl
	mkdir -p $(dir $@) $(METAL_PNR)/logs
	$(call EXTRACT_RUN,$(abspath $<),$*,$(abspath $@)) > $(METAL_PNR)/logs/extract_$*.log 2>&1 \
		|| { tail -20 $(METAL_PNR)/logs/extract_$*.log; rm -f $@; false; }

metal-views: $(METAL_PNR)/8_metal.odb $(METAL_PNR)/8_metal.gds $(METAL_SPEFS)
	$(call HANDOFF_VIEWS,$(METAL_PNR)/8_metal.odb,$(METAL_PNR)/8_metal.gds,$(METAL_SDC),$(METAL)/handoff)

# SIGN-OFF OF THE METAL REVISION
METAL_SIGNOFF_RUN = signoff run signoff/$(TOP)_metal.toml -j $(THREADS) -D build=$(BUILD) -D views=$(VIEWS)

metal-signoff: $(METAL_PNR)/8_metal.gds $(METAL)/design.json $(METAL)/synth/$(TOP).v $(VIEWS)/done
	$(MAKE) metal-xor metal-planted-test metal-route-check metal-equivalence metal-scan-test metal-reset-test metal-views
	$(METAL_SIGNOFF_RUN) --out $(SIGNOFF_OUT)/metal
	python3 scripts/compare_views.py $(METAL)/handoff $(SIGNOFF_OUT)/metal --top $(TOP) --corners $(CORNERS) \
		--work $(METAL)/compare_views --jobs $(THREADS)

# CI OF THE METAL REVISION
# CI runs the metal revision's bench on the patched RTL. The metal stage and its proofs run in
# metal-signoff.
ci-metal-function: $(METAL)/design.json
	$(METAL_SIGNOFF_RUN) --only lock,design,bench --out $(SIGNOFF_OUT)/metal_function

.PHONY: ci-metal-function
