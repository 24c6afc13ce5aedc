# FILL CHANGE IN METAL
# A fill packet (type 0) is taken in HEAD with the input valid, since it is neither a segment nor a
# barrier. The flag and interrupt registers then keep the values that they would have without
# the packet: flag 0 holds, and irq takes the OR of the flags and the scene flag, which is what it
# is given when no flag is set. Every input is a register output or a D pin net of the base.
set metal_registers {u_parser.flags_q[0] u_parser.irq_q}

# name, kind, inputs (pin and source), register whose D pin takes the output
#   q:REG the output of a register, d:REG the net on its D pin in the base, NAME another gate
set metal_gates {
  type_high  nor2  {A q:u_input_skid.main_data_q[31] B q:u_input_skid.main_data_q[30]} {}
  type_low   nor2  {A q:u_input_skid.main_data_q[29] B q:u_input_skid.main_data_q[28]} {}
  head       nor2  {A q:u_parser.state_q[1] B q:u_parser.state_q[0]} {}
  not_fill_type nand2 {A type_high B type_low} {}
  not_head_valid nand2 {A head B q:u_input_skid.main_valid_q} {}
  fill       nor2  {A not_fill_type B not_head_valid} {}
  flags_low  nor2  {A q:u_parser.flags_q[0] B q:u_parser.flags_q[1]} {}
  flags_high nor2  {A q:u_parser.flags_q[2] B q:u_parser.flags_q[3]} {}
  flags_any  nand2 {A flags_low B flags_high} {}
  quiet      nor2  {A flags_any B q:u_parser.scene_done_q} {}
  raised     inv   {A quiet} {}
  flag_hold  mux2  {A0 d:u_parser.flags_q[0] A1 q:u_parser.flags_q[0] S fill} u_parser.flags_q[0]
  irq_hold   mux2  {A0 d:u_parser.irq_q A1 raised S fill} u_parser.irq_q
}
