# Top-level tests around stand-in lanes: make -C tests/top
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tests/top
PDK_ROOT ?= /opt/pdk
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

RTL := $(addprefix $(ROOT)/rtl/,ztd_pkg.sv ztd_clock_gate.sv ztd_reset_sync.sv ztd_reset_stage.sv ztd_input_skid.sv \
	ztd_parser.sv ztd_dispatcher.sv ztd_gather_stage.sv ztd_output_fifo.sv ztd_merger.sv \
	zerotree_decoder.sv)
BENCH := ztd_lane.sv ztd_top_tb.sv

RUNS := seed=1 seed=2,in_gap=30,out_gap=40 seed=3,in_gap=60,out_gap=70 seed=4,in_gap=5,out_gap=90

.PHONY: all
all: $(addprefix $(BUILD)/,$(addsuffix .log,$(RUNS)))

$(BUILD)/top_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-DFUNCTIONAL -DUNIT_DELAY= -v $(CELLS)/primitives.v -v $(CELLS)/sky130_fd_sc_hd.v \
		--top-module ztd_top_tb --Mdir $(BUILD)/obj -o $@ $(RTL) $(BENCH)

# A run passes only when its last line is BENCH PASS.
$(BUILD)/%.log: $(BUILD)/top_tb
	$< $(addprefix +,$(subst $(comma), ,$*)) > $@ 2>&1 || true
	grep -v '^- ' $@ | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 5 $@; exit 1; }

comma := ,
