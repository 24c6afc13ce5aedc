// Decode write enables of one lane, dropped for the planes below the truncation field.
module ztd_eco_write_keep (
  input  logic [14:0] magnitude,         // refinement unit's write register
  input  logic [3:0]  truncation,
  input  logic [1:0]  decode_we,         // next state of p0_dec_we_q, one bit a bank
  output logic [1:0]  decode_we_kept
);

  logic [14:0] dropped_bits;
  logic        keep;

  assign dropped_bits = ~(15'h7fff << truncation);
  assign keep = (magnitude & dropped_bits) == 15'd0;
  assign decode_we_kept = decode_we & {2{keep}};

endmodule
