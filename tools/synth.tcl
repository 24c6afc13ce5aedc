# Run as: gatesyn tools/synth.tcl, with the variables that tools/tools.mk exports.
set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow cells come first, since the first Liberty sets the units. The SRAM views come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Without the technology LEF the wires are estimated from the Liberty wire load model.
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# REGISTERS
# Registers keep their RTL names and polarity, so that sign-off and equivalence can pair them.
# Constant and equal registers stay too, for about 5% more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates get their test enable tied low here. The netlist step after synthesis moves it
# to scan_en, as the RTL clock gates have it.
set_clock_gating -cells $::env(CLOCK_GATE)

# DESIGN
set parameters [concat {*}[lmap p $::env(SYNTH_PARAMS) { list -parameter $p }]]
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/gates.v
write_hints $out/hints

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 -format end > $out/paths.rpt
report_checks -path_count 5 -digits 3 >> $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
