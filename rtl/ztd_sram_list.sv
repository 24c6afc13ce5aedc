// List bank of 256 words of 32 bits on one dual-port kit macro.
module ztd_sram_list (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic csb0;
  logic web0;
  logic csb1;

  // Test mode deselects both ports so that scan shift never writes the array.
  assign csb0 = ~p0_en | test_mode;
  assign web0 = ~p0_we;
  assign csb1 = ~p1_en | test_mode;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
