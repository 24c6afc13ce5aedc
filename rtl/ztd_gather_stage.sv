// One registered stage of the output gather chain, beside its lane.
module ztd_gather_stage (
  input  logic        clk,
  input  logic        rst_n,

  // BEAT FROM THE STAGE TO THE WEST
  input  logic        west_valid,
  input  logic [63:0] west_data,
  input  logic [15:0] west_tag,
  input  logic [7:0]  west_beat,
  input  logic        west_last,

  // BEAT FROM THE LANE
  input  logic        lane_valid,
  input  logic [63:0] lane_data,
  input  logic [15:0] lane_tag,
  input  logic [7:0]  lane_beat,
  input  logic        lane_last,

  // BEAT TO THE EAST
  output logic        east_valid,
  output logic [63:0] east_data,
  output logic [15:0] east_tag,
  output logic [7:0]  east_beat,
  output logic        east_last
);

  logic        valid_q;
  logic [63:0] data_q;
  logic [15:0] tag_q;
  logic [7:0]  beat_q;
  logic        last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= west_valid | lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      data_q <= lane_data;
      tag_q <= lane_tag;
      beat_q <= lane_beat;
      last_q <= lane_last;
    end else if (west_valid) begin
      data_q <= west_data;
      tag_q <= west_tag;
      beat_q <= west_beat;
      last_q <= west_last;
    end
  end

  // The merger spaces its issues so that a lane beat never meets a passing one.
  assert property (@(posedge clk) disable iff (!rst_n) !(west_valid && lane_valid))
    else $error("two beats meet in a gather stage");

  assign east_valid = valid_q;
  assign east_data = data_q;
  assign east_tag = tag_q;
  assign east_beat = beat_q;
  assign east_last = last_q;

endmodule
