# Top-level tests around stand-in lanes: make -C tests/top
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tests/top
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref

include $(ROOT)/tools/tools.mk

RTL := $(addprefix $(ROOT)/rtl/,ztd_pkg.sv ztd_clock_gate.sv ztd_reset_sync.sv ztd_reset_stage.sv ztd_input_skid.sv \
	ztd_parser.sv ztd_dispatcher.sv ztd_gather_stage.sv ztd_output_fifo.sv ztd_merger.sv \
	zerotree_decoder.sv)
BENCH := ztd_lane.sv ztd_top_tb.sv

RUNS := seed=1 seed=2,in_gap=30,out_gap=40 seed=3,in_gap=60,out_gap=70 seed=4,in_gap=5,out_gap=90

.PHONY: all
all: $(addprefix $(BUILD)/,$(addsuffix .log,$(RUNS)))

# A run passes only when the simulator exits 0 and the last line of the bench's output is
# BENCH PASS. The log is kept only for a run that passed, so a failed run is redone by the next
# call. Its output stays in the .out file, and the simulator's own messages go to the .err file.
$(BUILD)/%.log: $(RTL) $(BENCH) Makefile $(ROOT)/tools/tools.mk
	mkdir -p $(BUILD)
	$(call TOP_SIM_RUN,ztd_top_tb,$(RTL) $(BENCH)) $(addprefix +,$(subst $(comma), ,$*)) \
		> $(BUILD)/$*.out 2> $(BUILD)/$*.err || { head -n 3 $(BUILD)/$*.out; tail -n 3 $(BUILD)/$*.err; exit 1; }
	tail -n 1 $(BUILD)/$*.out | grep -qx 'BENCH PASS' || { head -n 3 $(BUILD)/$*.out; tail -n 1 $(BUILD)/$*.out; exit 1; }
	mv $(BUILD)/$*.out $@

comma := ,
