// Output merger that drains finished blocks from the lanes onto the coefficient stream.
module ztd_merger #(
  parameter int LANES = ztd_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // FINISHED BLOCKS
  input  logic [LANES-1:0]       done_valid,
  input  logic [LANES-1:0][15:0] done_tag,

  // DRAIN
  output logic [LANES-1:0]       drain_issue,
  output logic [7:0]             drain_beat,
  output logic [LANES-1:0]       drain_done,
  input  logic [LANES-1:0]       drain_valid,
  input  logic [LANES-1:0][63:0] drain_data,

  // COEFFICIENT STREAM
  output logic [63:0]            m_axis_tdata,
  output logic [23:0]            m_axis_tuser,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  output logic                   idle
);

  localparam int DRAIN_LATENCY = ztd_pkg::DRAIN_LATENCY;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int QUEUE_DEPTH = 2 * LANES;       // two finished banks a lane
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int FIFO_DEPTH = 16;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [LANE_BITS-1:0] EAST_LANE = LANE_BITS'(LANES - 1);

  // DONE REGISTERS
  logic [LANES-1:0]       done_valid_q;
  logic [LANES-1:0][15:0] done_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid_q <= '0;
    end else begin
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (done_valid[k]) begin
        done_tag_q[k] <= done_tag[k];
      end
    end
  end

  // BLOCK QUEUE
  // Blocks that finish in one cycle enter in lane order, so ties go to the lower lane.
  logic [QUEUE_BITS-1:0] queue_count_q;
  logic [LANE_BITS-1:0]  queue_lane_q [QUEUE_DEPTH];
  logic [15:0]           queue_tag_q [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_count_d;
  logic [LANE_BITS-1:0]  queue_lane_d [QUEUE_DEPTH];
  logic [15:0]           queue_tag_d [QUEUE_DEPTH];
  logic                  queue_pop;

  always_comb begin
    logic [QUEUE_BITS-1:0] slot;

    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      if (queue_pop && s + 1 < QUEUE_DEPTH) begin
        queue_lane_d[s] = queue_lane_q[(s + 1) % QUEUE_DEPTH];
        queue_tag_d[s] = queue_tag_q[(s + 1) % QUEUE_DEPTH];
      end else begin
        queue_lane_d[s] = queue_lane_q[s];
        queue_tag_d[s] = queue_tag_q[s];
      end
    end

    slot = queue_count_q - QUEUE_BITS'(queue_pop);
    for (int k = 0; k < LANES; k++) begin
      if (done_valid_q[k]) begin
        for (int s = 0; s < QUEUE_DEPTH; s++) begin
          if (slot == QUEUE_BITS'(s)) begin
            queue_lane_d[s] = LANE_BITS'(k);
            queue_tag_d[s] = done_tag_q[k];
          end
        end
        slot = slot + QUEUE_BITS'(1);
      end
    end
    queue_count_d = slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      queue_lane_q[s] <= queue_lane_d[s];
      queue_tag_q[s] <= queue_tag_d[s];
    end
  end

  // CURRENT BLOCK
  logic                 busy_q;
  logic                 first_q;        // no beat of the block issued yet
  logic [LANE_BITS-1:0] lane_q;
  logic [LANES-1:0]     lane_select_q;
  logic [15:0]          tag_q;
  logic [7:0]           beat_q;
  logic [LANE_BITS-1:0] east_limit_q;   // easternmost lane that may start a block now
  logic [CREDIT_BITS-1:0] credit_q;
  logic                 credit_return_q;
  logic                 issue;
  logic                 issue_last;

  assign queue_pop = ~busy_q & (queue_count_q != '0);

  // A block that moves east waits one cycle for each lane it moves, so that its first beat
  // enters the chain behind the last beat of the block before.
  assign issue = busy_q & (credit_q != '0) & (~first_q | (lane_q <= east_limit_q));
  assign issue_last = issue & (beat_q == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      first_q <= 1'b0;
      lane_q <= '0;
      lane_select_q <= '0;
      beat_q <= '0;
      east_limit_q <= EAST_LANE;
    end else begin
      if (queue_pop) begin
        busy_q <= 1'b1;
        first_q <= 1'b1;
        lane_q <= queue_lane_q[0];
        lane_select_q <= LANES'(1) << queue_lane_q[0];
        beat_q <= '0;
      end else if (issue) begin
        busy_q <= ~issue_last;
        first_q <= 1'b0;
        beat_q <= beat_q + 8'd1;
      end

      if (issue) begin
        east_limit_q <= lane_q;
      end else if (east_limit_q != EAST_LANE) begin
        east_limit_q <= east_limit_q + LANE_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      tag_q <= queue_tag_q[0];
    end
  end

  // ISSUE PIPELINE
  // Stage 0 drives the lanes, and stage DRAIN_LATENCY lines up with drain_valid, where it gives
  // the tag, beat and last flag to the gather stage of the lane that returns the data.
  logic [LANES-1:0] side_lane_q [DRAIN_LATENCY + 1];
  logic [15:0]      side_tag_q  [DRAIN_LATENCY + 1];
  logic [7:0]       side_beat_q [DRAIN_LATENCY + 1];
  logic             side_last_q [DRAIN_LATENCY + 1];
  logic [LANES-1:0] drain_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j <= DRAIN_LATENCY; j++) begin
        side_lane_q[j] <= '0;
      end
      drain_done_q <= '0;
    end else begin
      side_lane_q[0] <= issue ? lane_select_q : '0;
      for (int j = 1; j <= DRAIN_LATENCY; j++) begin
        side_lane_q[j] <= side_lane_q[j - 1];
      end
      drain_done_q <= issue_last ? lane_select_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      side_tag_q[0] <= tag_q;
      side_beat_q[0] <= beat_q;
      side_last_q[0] <= issue_last;
    end
    for (int j = 1; j <= DRAIN_LATENCY; j++) begin
      side_tag_q[j] <= side_tag_q[j - 1];
      side_beat_q[j] <= side_beat_q[j - 1];
      side_last_q[j] <= side_last_q[j - 1];
    end
  end

  assign drain_issue = side_lane_q[0];
  assign drain_beat = side_beat_q[0];
  assign drain_done = drain_done_q;

  // GATHER CHAIN
  logic [LANES:0]       chain_valid;
  logic [63:0]          chain_data [LANES + 1];
  logic [15:0]          chain_tag  [LANES + 1];
  logic [7:0]           chain_beat [LANES + 1];
  logic [LANES:0]       chain_last;

  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = '0;
  assign chain_tag[0] = '0;
  assign chain_beat[0] = '0;
  assign chain_last[0] = 1'b0;

  for (genvar k = 0; k < LANES; k++) begin : g_stage
    ztd_gather_stage u_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .west_valid (chain_valid[k]),
      .west_data  (chain_data[k]),
      .west_tag   (chain_tag[k]),
      .west_beat  (chain_beat[k]),
      .west_last  (chain_last[k]),
      .lane_valid (drain_valid[k]),
      .lane_data  (drain_data[k]),
      .lane_tag   (side_tag_q[DRAIN_LATENCY]),
      .lane_beat  (side_beat_q[DRAIN_LATENCY]),
      .lane_last  (side_last_q[DRAIN_LATENCY]),
      .east_valid (chain_valid[k + 1]),
      .east_data  (chain_data[k + 1]),
      .east_tag   (chain_tag[k + 1]),
      .east_beat  (chain_beat[k + 1]),
      .east_last  (chain_last[k + 1])
    );
  end

  // OUTPUT FIFO
  logic [87:0] fifo_out;
  logic        fifo_pop;
  logic        fifo_empty;

  ztd_output_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (88)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr_valid  (chain_valid[LANES]),
    .wr_data   ({chain_tag[LANES], chain_beat[LANES], chain_data[LANES]}),
    .wr_last   (chain_last[LANES]),
    .out_valid (m_axis_tvalid),
    .out_data  (fifo_out),
    .out_last  (m_axis_tlast),
    .out_ready (m_axis_tready),
    .pop       (fifo_pop),
    .empty     (fifo_empty)
  );

  assign m_axis_tdata = fifo_out[63:0];
  assign m_axis_tuser = fifo_out[87:64];

  // CREDITS
  // The returned credit is registered so that m_axis_tready stops at the FIFO read side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= CREDIT_BITS'(FIFO_DEPTH);
      credit_return_q <= 1'b0;
    end else begin
      credit_q <= credit_q - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return_q);
      credit_return_q <= fifo_pop;
    end
  end

  assign idle = ~busy_q & (queue_count_q == '0) & (done_valid_q == '0) & (credit_q == CREDIT_BITS'(FIFO_DEPTH)) & ~credit_return_q & fifo_empty;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) queue_count_d <= QUEUE_BITS'(QUEUE_DEPTH))
    else $error("block queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) drain_valid == side_lane_q[DRAIN_LATENCY])
    else $error("drain data off its issue slot");

  assert property (@(posedge clk) disable iff (!rst_n) (m_axis_tvalid && m_axis_tready && !m_axis_tlast) |=> m_axis_tvalid)
    else $error("gap inside a block");

endmodule
