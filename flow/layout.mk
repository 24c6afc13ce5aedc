# GDS MERGE
KLAYOUT_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
KIT_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(MACROS),$(KIT)/sky130_sram_macros/gds/$(macro).gds)

# KLayout takes relative LEF paths from the DEF's folder, and a macro whose LEF it misses is
# placed without its size, off its site, with a warning only. Every path is made absolute, and
# the merge stops on a missing file or on that warning.
GDS_INPUTS = $(abspath $(PNR)/6_final.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(KIT_GDS))

$(PNR)/6_final.gds: $(PNR)/6_final.odb flow/gds_merge.py
	@for file in $(GDS_INPUTS); do test -f $$file || { echo "GDS merge: no file $$file"; exit 1; }; done
	klayout -zz -r flow/gds_merge.py -rd design=$(abspath $(PNR)/6_final.def) -rd out=$@ -rd layer_map=$(KLAYOUT_MAP) \
		-rd lefs='$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))' -rd gds='$(abspath $(KIT_GDS))' > $(PNR)/logs/gds.log 2>&1 \
		|| { tail -20 $(PNR)/logs/gds.log; false; }
	@! grep -m 5 "Macro not found in LEF" $(PNR)/logs/gds.log || { rm -f $@; false; }

# PARASITICS OF THE FINAL LAYOUT
# Each corner of each revision's final layout, by the same extraction and rules as sign-off's
# timing: $(1) DEF, $(2) corner, $(3) SPEF. The hand-off views and the clock make-up read them.
EXTRACT_RUN = env FLOW_VIEWS=$(FLOW_VIEWS) EXTRACT_DEF='$(1)' EXTRACT_SPEF='$(3)' \
	EXTRACT_RULES='$(RC_RULES)/rules.openrcx.sky130A.$(call corner_rc,$(2)).calibre' \
	openroad -no_splash -exit -threads $(THREADS) flow/handoff/extract.tcl
FINAL_SPEFS = $(foreach corner,$(CORNERS),$(PNR)/parasitics/$(corner).spef)

$(PNR)/6_final.def: $(PNR)/6_final.odb

$(PNR)/parasitics/%.spef: $(PNR)/6_final.def flow/handoff/extract.tcl flow/settings.tcl
	mkdir -p $(dir $@) $(PNR)/logs
	$(call EXTRACT_RUN,$(abspath $<),$*,$(abspath $@)) > $(PNR)/logs/extract_$*.log 2>&1 \
		|| { tail -20 $(PNR)/logs/extract_$*.log; rm -f $@; false; }

parasitics: $(FINAL_SPEFS)

.PHONY: parasitics

# PICTURES AND MAPS
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

pictures: $(PNR)/3_place.def
	mkdir -p $(PNR)/pictures
	PICTURE_DEF=$(lastword $(wildcard $(PNR)/3_place.def $(PNR)/6_final.def)) PICTURE_POWER=1 PICTURE_WIDTH=2400 \
		PICTURE_PNG=$(PNR)/pictures/layout.png $(PICTURE_RUN) > $(PNR)/logs/pictures.log 2>&1
	PICTURE_DEF=$(lastword $(wildcard $(PNR)/3_place.def $(PNR)/6_final.def)) PICTURE_POWER=0 PICTURE_WIDTH=480 \
		PICTURE_PNG=$(PNR)/pictures/layout_small.png $(PICTURE_RUN) >> $(PNR)/logs/pictures.log 2>&1

.PHONY: pictures

# LAYOUT REPORTS
# Lane regions and clock arrivals after placement and the tree. The channel map and its table come
# from a global route of the final database in a session of its own (flow/reports/channel_usage.tcl).
layout-reports: $(PNR)/6_final.odb
	FLOW_VIEWS=$(FLOW_VIEWS) python3 flow/region_report.py $(PNR)/3_place.def --out $(PNR)/regions.txt
	python3 flow/clock_report.py $(PNR)/4_cts_clock.tsv --out $(PNR)/clock.txt
	mkdir -p $(PNR)/logs
	rm -f $(PNR)/6_final_usage.tsv
	USAGE_TABLE=$(abspath $(PNR)/6_final_usage.tsv) \
		$(call PNR_RUN,flow/reports/channel_usage.tcl,$(PNR)/logs/channel_usage.log)
	python3 flow/channel_map.py $(PNR)/6_final_usage.tsv $(PNR)/floorplan.tcl \
		--table $(PNR)/channel_usage.txt --png $(PNR)/channel_usage.png

.PHONY: layout-reports

# CLOCK MAKE-UP AT THE TREE STAGE
# Level by level, trunk, lane gate, tree under it, group gate and leaves, averaged over every
# register and for the register nearest the mean and the latest, at ss on placement estimates.
tree-makeup: $(PNR)/4_cts.odb
	mkdir -p $(PNR)/logs
	$(TREE_MAKEUP_RUN) > $(PNR)/logs/tree_makeup.log 2>&1 || { tail -20 $(PNR)/logs/tree_makeup.log; false; }
	head -9 $(PNR)/4_cts_makeup.txt

.PHONY: tree-makeup

# CLOCK INSERTION DELAY
# Make-up of the clock arrival at the earliest and the latest register of the final database, stage
# by stage at ss, tt and ff, on the final layout's parasitics unless CLOCK_SPEFS names other files.
CLOCK_SPEFS ?= $(foreach corner,$(CORNERS),$(firstword $(subst _, ,$(corner)))=$(abspath $(PNR)/parasitics/$(corner).spef))

clock-breakdown: $(PNR)/6_final.odb $(FINAL_SPEFS)
	mkdir -p $(PNR)/logs
	$(CLOCK_BREAKDOWN_RUN) > $(PNR)/logs/clock_breakdown.log 2>&1 || { tail -20 $(PNR)/logs/clock_breakdown.log; false; }
	cat $(PNR)/clock_breakdown/clock_breakdown.txt

.PHONY: clock-breakdown

# COST OF THE SPARE CELLS
# The tree stage is run again on the same placement without the spares, and both results are
# weighed at tt with the activity of a sign-off run (SPARE_ACTIVITY, its activity/activity.tcl).
SPARE_COST := $(PNR)/spare_cost
SPARE_POWER_RUN = STAGE_ODB=$(abspath $(1)) STAGE_DEF=$(abspath $(1:.odb=.def)) \
		$(call PNR_RUN,flow/reports/stage_def.tcl,$(2:.log=_def.log)) && \
	env SPARE_DEF=$(abspath $(1:.odb=.def)) SPARE_ACTIVITY=$(abspath $(SPARE_ACTIVITY)) FLOW_VIEWS=$(FLOW_VIEWS) \
	FLOW_SDC=$(FLOW_SDC) openroad -no_splash -exit flow/reports/spare_power.tcl > $(2) 2>&1 || { tail -20 $(2); false; }

spare-cost: $(PNR)/4_cts.odb
	@test -f "$(SPARE_ACTIVITY)" || { echo "spare cost: SPARE_ACTIVITY must name the activity.tcl of a sign-off run"; false; }
	rm -rf $(SPARE_COST)
	mkdir -p $(SPARE_COST)/logs
	FLOW_RESULTS=$(abspath $(SPARE_COST)) SPARE_PLACE=$(abspath $(PNR)/3_place.odb) \
		$(call PNR_RUN,flow/reports/spare_strip.tcl,$(SPARE_COST)/logs/spare_strip.log)
	FLOW_RESULTS=$(abspath $(SPARE_COST)) $(call PNR_RUN,flow/4_cts.tcl,$(SPARE_COST)/logs/4_cts.log)
	cp $(PNR)/4_cts.odb $(SPARE_COST)/4_cts_with.odb
	$(call SPARE_POWER_RUN,$(SPARE_COST)/4_cts_with.odb,$(SPARE_COST)/logs/power_with.log)
	$(call SPARE_POWER_RUN,$(SPARE_COST)/4_cts.odb,$(SPARE_COST)/logs/power_without.log)
	@grep -h "^spare power:" $(SPARE_COST)/logs/power_with.log | sed 's/^/with spares:    /' > $(SPARE_COST)/spare_cost.txt
	@grep -h "^spare power:" $(SPARE_COST)/logs/power_without.log | sed 's/^/without spares: /' >> $(SPARE_COST)/spare_cost.txt
	@test `wc -l < $(SPARE_COST)/spare_cost.txt` -eq 2 || { echo "spare cost: a power run printed no figures"; false; }
	cat $(SPARE_COST)/spare_cost.txt

.PHONY: spare-cost

# SPARE PIN ACCESS
# Every spare pin of the routed base is routed to in a scratch session (flow/reports/spare_access.tcl).
# SPARE_ACCESS_PLANT names a spare to cover with a met1 blockage, which must fail the check.
SPARE_ACCESS_RUN = ACCESS_BASE=$(abspath $(PNR)/6_final.odb) ACCESS_OUT=$(abspath $(1)) FLOW_RESULTS=$(abspath $(1)) \
	$(if $(2),ACCESS_PLANT='$(2)') $(call PNR_RUN,flow/reports/spare_access.tcl,$(1)/spare_access.log)

spare-access: $(PNR)/6_final.odb
	rm -rf $(PNR)/spare_access
	mkdir -p $(PNR)/spare_access
	$(call SPARE_ACCESS_RUN,$(PNR)/spare_access)
	cat $(PNR)/spare_access/spare_access.txt

spare-access-planted: $(PNR)/6_final.odb
	rm -rf $(PNR)/spare_access_planted
	mkdir -p $(PNR)/spare_access_planted
	! $(call SPARE_ACCESS_RUN,$(PNR)/spare_access_planted,spare_west_0_0_nand2)
	grep "^spare access:" $(PNR)/spare_access_planted/spare_access.log

.PHONY: spare-access spare-access-planted
