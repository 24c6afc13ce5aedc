`timescale 1ns/1ps

module ztd_lane_tb;

  localparam int MAX_WORDS = 8192;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_TRACE = 1 << 22;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  cfg_levels = 3'd5;
  logic [3:0]  cfg_planes = 4'd15;
  logic        disp_valid = 1'b0;
  logic [31:0] disp_data = '0;
  logic        disp_last = 1'b0;
  logic        seg_ready;
  logic        lane_free;
  logic        lane_idle;
  logic        done_valid;
  logic [15:0] done_tag;
  logic        drain_issue = 1'b0;
  logic [7:0]  drain_beat = '0;
  logic        drain_valid;
  logic [63:0] drain_data;
  logic        drain_done = 1'b0;

  always #5 clk = ~clk;

  // Inputs change 1 ns after the edge. A simulator may let a process that resumes at the edge
  // write before the lane's gated clock rises, which would make the lane see the new value.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  ztd_lane #(.LANE(0)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .cfg_levels  (cfg_levels),
    .cfg_planes  (cfg_planes),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_last   (disp_last),
    .seg_ready   (seg_ready),
    .lane_free   (lane_free),
    .lane_idle   (lane_idle),
    .done_valid  (done_valid),
    .done_tag    (done_tag),
    .drain_issue (drain_issue),
    .drain_beat  (drain_beat),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_done  (drain_done)
  );

  // VECTORS
  logic [35:0] words [MAX_WORDS];
  logic [63:0] info  [MAX_SEGMENTS];
  logic [7:0]  trace [MAX_TRACE];
  logic [63:0] beats [MAX_SEGMENTS * 256];
  logic [31:0] counts [3];
  string       folder;
  int          segments;
  int          seed;
  int          drain_delay;
  int          gap_percent;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "vectors";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("drain_delay=%d", drain_delay)) drain_delay = 0;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    $readmemh({folder, "/count.hex"}, counts);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/trace.hex"}, trace);
    $readmemh({folder, "/beats.hex"}, beats);
    segments = int'(counts[0]);
    void'($urandom(seed));
  end

  // DISPATCHER
  int word_index = 0;
  int sent_segments = 0;
  int first_word_cycle = -1;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    @(posedge rst_n);
    repeat (2) tick();
    for (int s = 0; s < segments; s++) begin
      int length;
      length = int'(info[s][47:32]);
      while (!lane_free) tick();
      cfg_levels <= info[s][62:60];
      cfg_planes <= info[s][59:56];
      for (int w = 0; w < length; w++) begin
        while (!seg_ready || ($urandom % 100) < gap_percent) begin
          disp_valid <= 1'b0;
          tick();
        end
        if (first_word_cycle < 0) first_word_cycle = cycle;
        disp_valid <= 1'b1;
        disp_data <= words[word_index][31:0];
        disp_last <= words[word_index][32];
        word_index++;
        tick();
      end
      disp_valid <= 1'b0;
      disp_last <= 1'b0;
      sent_segments++;
      // the dispatcher's claim lasts until lane_free falls
      while (lane_free) tick();
    end
  end

  // DECISION TRACE
  int trace_index = 0;
  int decisions = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_walker.decide) begin
      if ({dut.u_decoder.cur_ctx, dut.u_decoder.bin} != trace[trace_index][5:0]) begin
        if (errors < 10) begin
          $display("decision %0d: context %0d bin %0d, expected context %0d bin %0d", trace_index,
                   dut.u_decoder.cur_ctx, dut.u_decoder.bin, trace[trace_index][5:1], trace[trace_index][0]);
        end
        errors++;
      end
      trace_index++;
      decisions++;
    end
  end

  // MERGER
  int done_blocks = 0;
  int drained_blocks = 0;
  int checked_beats = 0;
  int last_beat_cycle = 0;
  int trace_end = 0;
  int done_queue [$];

  always @(posedge clk) begin
    if (rst_n && done_valid) begin
      trace_end += int'(info[done_blocks][31:0]);
      if (trace_index != trace_end) begin
        $display("block %0d ended after %0d decisions, expected %0d", done_blocks, trace_index, trace_end);
        errors++;
        trace_index = trace_end;
      end
      if (done_tag != 16'(16'h100 + done_blocks)) begin
        $display("block %0d has tag %h", done_blocks, done_tag);
        errors++;
      end
      done_queue.push_back(done_blocks);
      done_blocks++;
    end
  end

  initial begin
    @(posedge rst_n);
    forever begin
      int block;
      while (done_queue.size() == 0) tick();
      block = done_queue.pop_front();
      repeat (drain_delay) tick();
      for (int i = 0; i < 256; i++) begin
        drain_issue <= 1'b1;
        drain_beat <= 8'(i);
        drain_done <= (i == 255);
        tick();
      end
      drain_issue <= 1'b0;
      drain_done <= 1'b0;
      drained_blocks++;
    end
  end

  int valid_beats = 0;

  always @(posedge clk) begin
    if (rst_n && drain_valid) begin
      if (drain_data !== beats[valid_beats]) begin
        if (errors < 10) begin
          $display("block %0d beat %0d: %h, expected %h", valid_beats / 256, valid_beats % 256, drain_data,
                   beats[valid_beats]);
        end
        errors++;
      end
      valid_beats++;
      last_beat_cycle = cycle;
    end
  end

  // RUN
  initial begin
    int limit;
    repeat (5) tick();
    rst_n <= 1'b1;
    limit = 2000 + 64 * int'(counts[1]) + 2 * int'(counts[2]) + segments * (300 + drain_delay);
    while (valid_beats < 256 * segments && cycle < limit) @(posedge clk);
    repeat (5) @(posedge clk);
    if (valid_beats != 256 * segments) begin
      $display("time-out: %0d of %0d beats after %0d cycles", valid_beats, 256 * segments, cycle);
      errors++;
    end
    $display("FIGURE lane_decisions %0d", decisions);
    $display("FIGURE lane_cycles %0d", last_beat_cycle - first_word_cycle);
    $display("FIGURE lane_rate_pct %0d", 100 * decisions / (last_beat_cycle - first_word_cycle + 1));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
