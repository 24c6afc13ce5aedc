# PLANTED CHANGE
# The fill patch with a parity of twelve flag and state bits in front of the flag hold. No island
# has twelve free XOR gates, so the metal stage must stop at the mapping.
source [file join [file dirname [info script]] .. .. .. eco fill_metal.tcl]
set parity_inputs {u_parser.flags_q[1] u_parser.flags_q[2] u_parser.flags_q[3] u_parser.state_q[0]
                   u_parser.state_q[1] u_parser.scene_done_q u_input_skid.main_valid_q
                   u_input_skid.main_data_q[28] u_input_skid.main_data_q[29] u_input_skid.main_data_q[30]
                   u_input_skid.main_data_q[31] u_parser.flags_q[0] u_parser.irq_q}
set previous q:[lindex $parity_inputs 0]
for {set index 1} {$index <= 12} {incr index} {
  lappend metal_gates parity_$index xor2 [list A $previous B q:[lindex $parity_inputs $index]] {}
  set previous parity_$index
}
