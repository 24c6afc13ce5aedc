source [file join [file dirname [info script]] .. flow setup.tcl]

# METAL REVISION DATABASE
# Read back from the spliced DEF, so that timing and the hand-off views see the wires that the
# masks will have.
read_def $::env(METAL_DEF)
set_placement_padding -masters $padded_masters -left 1 -right 1
set clock_tree_built 1
wire_values
read_constraints 1
set_propagated_clock [all_clocks]
write_stage 8_metal

# TIMING OF THE CHANGE
extracted_timing 8_metal
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach register {u_parser.flags_q\\[0\\]* u_parser.irq_q*} {
  set pin [get_pins -of_objects [get_cells $register] -filter "lib_pin_name == D"]
  report_checks -to $pin -path_delay max -format full_clock_expanded -digits 3
  report_checks -to $pin -path_delay min -digits 3
  puts [format "metal change: setup slack at %s %.3f ns, hold slack %.3f ns" [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
write_verilog $::results/8_metal.v
