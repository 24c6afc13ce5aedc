// Dispatcher that streams each segment into the segment FIFO of one free lane.
module ztd_dispatcher #(
  parameter int LANES = ztd_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,

  // SEGMENT WORDS FROM THE PARSER
  input  logic             seg_valid,
  input  logic [31:0]      seg_data,
  input  logic             seg_last,
  input  logic             seg_first,
  output logic             seg_take,

  input  logic [LANES-1:0] cfg_enables,

  // LANE STATUS
  input  logic [LANES-1:0] seg_ready,
  input  logic [LANES-1:0] lane_free,

  // DISPATCH BUS
  output logic [LANES-1:0] disp_valid,
  output logic [31:0]      disp_data,
  output logic             disp_last,

  output logic             idle
);

  logic [LANES-1:0] disp_valid_q;
  logic [31:0]      disp_data_q;
  logic             disp_last_q;
  logic [LANES-1:0] claim_q;
  logic [LANES-1:0] current_q;     // lane of the segment in progress, one-hot

  // LANE CHOICE
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] pick;
  logic [LANES-1:0] target;

  assign candidates = cfg_enables & lane_free & ~claim_q;

  // Lowest set bit, so the lowest enabled free lane wins.
  assign pick = candidates & (~candidates + LANES'(1));
  assign target = seg_first ? pick : current_q;

  assign seg_take = seg_valid & ((target & seg_ready) != '0);

  // BUS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid_q <= '0;
    end else begin
      disp_valid_q <= seg_take ? target : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_take) begin
      disp_data_q <= seg_data;
      disp_last_q <= seg_last;
    end
  end

  // CLAIMS
  // A lane drops lane_free a few cycles after its first word, so its claim keeps it from
  // being chosen again until then.
  logic claim_new;

  assign claim_new = seg_take & seg_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_q <= '0;
      current_q <= '0;
    end else begin
      claim_q <= (claim_q & lane_free) | (claim_new ? pick : '0);
      if (claim_new) begin
        current_q <= pick;
      end
    end
  end

  assign idle = (disp_valid_q == '0) & (claim_q == '0);

  assign disp_valid = disp_valid_q;
  assign disp_data = disp_data_q;
  assign disp_last = disp_last_q;

endmodule
