# Run as: laypnr -exit tools/route_check.tcl, with the variables that tools/tools.mk exports.
set out $::env(CHECK_OUT)
file mkdir $out

# LIBRARIES
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# DESIGN
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# WIRING
set opens [check_wiring]

# PARASITICS
# Each corner gets its own extraction rules, so each is extracted and read back apart.
extract_parasitics -ext_model_file $::env(CHECK_RC_MAX)
write_spef $out/slow.spef
extract_parasitics -ext_model_file $::env(CHECK_RC_MIN)
write_spef $out/fast.spef
read_spef -corner slow $out/slow.spef
read_spef -corner fast $out/fast.spef

# TIMING
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set figures [open $out/figures.txt w]
puts $figures "setup_slack_ns [format %.3f [worst_slack -max]]"
puts $figures "hold_slack_ns [format %.3f [worst_slack -min]]"
puts $figures "wiring_faults $opens"
close $figures
