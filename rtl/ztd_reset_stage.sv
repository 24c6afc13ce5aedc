// Local stage of the synchronized reset, one for each region of the die.
module ztd_reset_stage (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic test_mode,
  output logic rst_local_n
);

  logic stage_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
    end
  end

  // The stage flop sits on a scan chain, so test mode holds the local reset released.
  assign rst_local_n = stage_q | test_mode;

endmodule
