// Zerotree wavelet decoder with parallel decode lanes and an output merger.
module zerotree_decoder #(
  parameter int LANES = ztd_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  // COMPRESSED INPUT, WEST
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // COEFFICIENT OUTPUT, EAST
  output logic [63:0] m_axis_tdata,
  output logic [23:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // FLAGS, NORTH
  output logic        irq,
  output logic [3:0]  err_flags,

  // TEST, SOUTH
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET
  logic rst_sync_n;

  ztd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // The synchronized reset reaches each region through a local stage flop, so that the long
  // run across the die is one recovery path to a few flops and every wide reset tree stays local.
  logic rst_west_n;
  logic rst_east_n;

  ztd_reset_stage u_reset_west (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .test_mode   (test_mode),
    .rst_local_n (rst_west_n)
  );

  ztd_reset_stage u_reset_east (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .test_mode   (test_mode),
    .rst_local_n (rst_east_n)
  );

  // INPUT STAGE
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_ready;

  ztd_input_skid u_input_skid (
    .clk           (clk),
    .rst_n         (rst_west_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .out_valid     (word_valid),
    .out_data      (word_data),
    .out_last      (word_last),
    .out_ready     (word_ready)
  );

  // PARSER
  logic             seg_valid;
  logic [31:0]      seg_data;
  logic             seg_last;
  logic             seg_first;
  logic             seg_take;
  logic             downstream_idle;
  logic [2:0]       cfg_levels;
  logic [3:0]       cfg_planes;
  logic [LANES-1:0] cfg_enables;

  ztd_parser #(
    .LANES (LANES)
  ) u_parser (
    .clk             (clk),
    .rst_n           (rst_west_n),
    .in_valid        (word_valid),
    .in_data         (word_data),
    .in_last         (word_last),
    .in_ready        (word_ready),
    .seg_valid       (seg_valid),
    .seg_data        (seg_data),
    .seg_last        (seg_last),
    .seg_first       (seg_first),
    .seg_take        (seg_take),
    .downstream_idle (downstream_idle),
    .cfg_levels      (cfg_levels),
    .cfg_planes      (cfg_planes),
    .cfg_enables     (cfg_enables),
    .irq             (irq),
    .err_flags       (err_flags)
  );

  // DISPATCHER
  logic [LANES-1:0] seg_ready;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] disp_valid;
  logic [31:0]      disp_data;
  logic             disp_last;
  logic             dispatcher_idle;

  ztd_dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk         (clk),
    .rst_n       (rst_west_n),
    .seg_valid   (seg_valid),
    .seg_data    (seg_data),
    .seg_last    (seg_last),
    .seg_first   (seg_first),
    .seg_take    (seg_take),
    .cfg_enables (cfg_enables),
    .seg_ready   (seg_ready),
    .lane_free   (lane_free),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_last   (disp_last),
    .idle        (dispatcher_idle)
  );

  // LANES
  logic [LANES-1:0]       done_valid;
  logic [LANES-1:0][15:0] done_tag;
  logic [LANES-1:0]       drain_issue;
  logic [7:0]             drain_beat;
  logic [LANES-1:0]       drain_done;
  logic [LANES-1:0]       drain_valid;
  logic [LANES-1:0][63:0] drain_data;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic rst_lane_n;

    ztd_reset_stage u_reset_stage (
      .clk         (clk),
      .rst_sync_n  (rst_sync_n),
      .test_mode   (test_mode),
      .rst_local_n (rst_lane_n)
    );

    ztd_lane #(
      .LANE (k)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_lane_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .cfg_levels  (cfg_levels),
      .cfg_planes  (cfg_planes),
      .disp_valid  (disp_valid[k]),
      .disp_data   (disp_data),
      .disp_last   (disp_last),
      .seg_ready   (seg_ready[k]),
      .lane_free   (lane_free[k]),
      .lane_idle   (lane_idle[k]),
      .done_valid  (done_valid[k]),
      .done_tag    (done_tag[k]),
      .drain_issue (drain_issue[k]),
      .drain_beat  (drain_beat),
      .drain_valid (drain_valid[k]),
      .drain_data  (drain_data[k]),
      .drain_done  (drain_done[k])
    );
  end

  // OUTPUT MERGER
  logic merger_idle;

  ztd_merger #(
    .LANES (LANES)
  ) u_merger (
    .clk           (clk),
    .rst_n         (rst_east_n),
    .scan_en       (scan_en),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .drain_issue   (drain_issue),
    .drain_beat    (drain_beat),
    .drain_done    (drain_done),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .idle          (merger_idle)
  );

  // BARRIER IDLE
  assign downstream_idle = dispatcher_idle & (lane_idle == '1) & merger_idle;

  // SCAN
  // The chains are stitched after placement, which connects scan_in and gates scan_out with
  // scan_en, so the RTL leaves scan_in unread.
  assign scan_out = '0;

endmodule
