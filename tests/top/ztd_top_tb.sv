// Top-level test of the parser, dispatcher and merger around stand-in lanes.

module ztd_top_tb;
  import ztd_pkg::*;

  localparam int L = ztd_pkg::LANES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [23:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        irq;
  logic [3:0]  err_flags;
  logic [15:0] scan_out;

  zerotree_decoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .irq           (irq),
    .err_flags     (err_flags),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // SETTINGS
  int in_gap_pct = 0;
  int out_gap_pct = 0;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [31:0] payload_word(input logic [15:0] tag, input int index);
    return {tag ^ 16'(index), 16'(index * 40503)};
  endfunction

  function automatic logic [63:0] beat_data(input logic [15:0] tag, input logic [7:0] beat);
    return {tag, ~tag, 8'hA5, beat, tag ^ {beat, beat}};
  endfunction

  // INPUT DRIVER
  logic [32:0] in_words [$];
  longint      words_accepted = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      logic fire;
      fire = s_axis_tvalid && s_axis_tready;
      if (fire) begin
        void'(in_words.pop_front());
        words_accepted++;
      end
      if (!s_axis_tvalid || fire) begin
        if (in_words.size() > 0 && $urandom_range(99) >= in_gap_pct) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tlast <= in_words[0][32];
          s_axis_tdata <= in_words[0][31:0];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // OUTPUT MONITOR
  int          expected [logic [15:0]];
  logic [15:0] done_order [$];
  int          blocks_out = 0;
  logic        in_block = 1'b0;
  logic [15:0] block_tag;
  int          next_beat = 0;
  logic        held_valid = 1'b0;
  logic [88:0] held_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tready <= 1'b0;
      in_block = 1'b0;
      next_beat = 0;
      held_valid = 1'b0;
      if (m_axis_tvalid) fail("m_axis_tvalid high in reset");
    end else begin
      if (held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != held_beat))
        fail("beat changed before it was accepted");
      if (m_axis_tvalid && m_axis_tready) begin
        logic [15:0] tag;
        logic [7:0]  beat;
        tag = m_axis_tuser[23:8];
        beat = m_axis_tuser[7:0];
        if (!in_block) begin
          if (!expected.exists(tag)) fail($sformatf("unexpected block tag %04h", tag));
          if (done_order.size() == 0 || done_order[0] != tag) fail($sformatf("block %04h out of completion order", tag));
          if (done_order.size() != 0) void'(done_order.pop_front());
          block_tag = tag;
          in_block = 1'b1;
          next_beat = 0;
        end
        if (tag != block_tag) fail($sformatf("tag %04h inside block %04h", tag, block_tag));
        if (int'(beat) != next_beat) fail($sformatf("block %04h beat %0d where %0d was due", tag, beat, next_beat));
        if (m_axis_tdata != beat_data(tag, beat)) fail($sformatf("block %04h beat %0d data %016h", tag, beat, m_axis_tdata));
        if (m_axis_tlast != (beat == 8'd255)) fail($sformatf("block %04h beat %0d tlast %0b", tag, beat, m_axis_tlast));
        next_beat++;
        if (beat == 8'd255) begin
          in_block = 1'b0;
          blocks_out++;
          if (expected.exists(tag)) expected.delete(tag);
        end
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      m_axis_tready <= $urandom_range(99) >= out_gap_pct;
    end
  end

  // BARRIER AND ROUTING CHECKS
  logic [L-1:0] enables_now;

  assign enables_now = dut.cfg_enables;

  int segments_sent = 0;
  int barrier_marks [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_parser.take_head && (dut.u_parser.is_config || dut.u_parser.is_scene_end)) begin
        int mark;
        mark = barrier_marks.pop_front();
        if (blocks_out != mark || m_axis_tvalid)
          fail($sformatf("barrier passed with %0d blocks still to leave", mark - blocks_out));
      end
      if ((dut.disp_valid & ~enables_now) != '0 && dut.u_dispatcher.claim_q == '0)
        fail("segment word to a disabled lane");
    end
  end

  // COVERAGE OF MERGER CASES
  int done_ties = 0;
  int queue_peak = 0;
  int east_waits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(dut.done_valid) > 1) done_ties++;
      for (int k = 0; k < L; k++)
        if (dut.done_valid[k]) done_order.push_back(dut.done_tag[k]);
      if (int'(dut.u_merger.queue_count_q) > queue_peak) queue_peak = int'(dut.u_merger.queue_count_q);
      if (dut.u_merger.busy_q && dut.u_merger.first_q && dut.u_merger.credit_q != 0 && !dut.u_merger.issue) east_waits++;
    end
  end

  // PACKETS
  int next_tag = 'h0100;

  task automatic send_segment(input int payload_words);
    logic [15:0] tag;
    tag = 16'(next_tag);
    next_tag = next_tag + 3;
    expected[tag] = 1;
    segments_sent++;
    // The reserved header bits carry the payload length for the stand-in lane to check.
    in_words.push_back({payload_words == 0, PKT_SEGMENT, tag, 12'(payload_words)});
    for (int i = 1; i <= payload_words; i++)
      in_words.push_back({i == payload_words, payload_word(tag, i)});
  endtask

  task automatic send_config(input int levels, input int planes, input int enables, input int extra_words);
    logic [31:0] word;
    barrier_marks.push_back(segments_sent);
    word = {PKT_CONFIG, 3'(levels), 4'(planes), 5'(enables), 4'h0, 12'h000};
    in_words.push_back({extra_words == 0, word});
    for (int i = 0; i < extra_words; i++)
      in_words.push_back({i == extra_words - 1, $urandom()});
  endtask

  task automatic send_scene_end(input int extra_words);
    barrier_marks.push_back(segments_sent);
    in_words.push_back({extra_words == 0, PKT_SCENE_END, 28'h0});
    for (int i = 0; i < extra_words; i++)
      in_words.push_back({i == extra_words - 1, $urandom()});
  endtask

  task automatic send_unknown(input logic [3:0] kind, input int words);
    for (int i = 0; i < words; i++)
      in_words.push_back({i == words - 1, (i == 0) ? kind : 4'(i), 28'(i * 77)});
  endtask

  task automatic wait_drained(input string phase);
    int waited;
    waited = 0;
    while ((in_words.size() != 0 || expected.size() != 0 || in_block) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200000) fail($sformatf("%s: %0d blocks never left", phase, expected.size()));
    repeat (20) @(posedge clk);
  endtask

  task automatic expect_flags(input string phase, input logic [3:0] flags, input logic want_irq);
    if (err_flags != flags || irq != want_irq)
      fail($sformatf("%s: flags %04b irq %0b where %04b %0b were due", phase, err_flags, irq, flags, want_irq));
  endtask

  task automatic do_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    in_words.delete();
    expected.delete();
    barrier_marks.delete();
    done_order.delete();
    segments_sent = blocks_out;
    repeat (cycles) begin
      @(negedge clk);
      if (s_axis_tready || m_axis_tvalid || irq || err_flags != 4'h0) fail("port active in reset");
    end
    rst_n = 1'b1;
    // The synchronizer and the stage flop of each region release the logic at the third rising
    // edge after rst_n rises, so s_axis_tready is first high after the fourth.
    repeat (3) begin
      @(posedge clk);
      #1;
      if (s_axis_tready) fail("s_axis_tready high before the logic left reset");
    end
    @(posedge clk);
    #1;
    if (!s_axis_tready) fail("s_axis_tready low after the logic left reset");
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("in_gap=%d", in_gap_pct));
    void'($value$plusargs("out_gap=%d", out_gap_pct));
    void'($urandom(seed));

    do_reset(4);

    // Segments first, under the reset configuration.
    for (int i = 0; i < 30; i++) send_segment($urandom_range(12, 1));
    send_scene_end(0);
    wait_drained("reset configuration");
    expect_flags("scene end", 4'b0000, 1'b1);
    if (dut.cfg_levels != 3'd5 || dut.cfg_planes != 4'd15 || dut.cfg_enables != '1) fail("reset configuration");

    // Configuration barrier behind traffic, then two lanes only.
    for (int i = 0; i < 12; i++) send_segment($urandom_range(8, 1));
    send_config(3, 10, 5'b01010, 0);
    for (int i = 0; i < 12; i++) send_segment($urandom_range(8, 1));
    wait_drained("two lanes");
    expect_flags("accepted configuration", 4'b0000, 1'b0);
    if (dut.cfg_levels != 3'd3 || dut.cfg_planes != 4'd10 || dut.cfg_enables != L'(5'b01010)) fail("configuration not applied");

    // A configuration right behind a segment that arrives while everything is idle.
    send_segment(0);
    send_config(3, 10, 5'b01010, 0);
    send_segment(1);
    send_config(3, 10, 5'b01010, 0);
    wait_drained("configuration behind one segment");
    expect_flags("configuration behind one segment", 4'b0000, 1'b0);

    // Errors.
    send_unknown(4'h0, 3);
    send_unknown(4'h7, 1);
    send_config(0, 10, 5'b00001, 0);
    send_config(6, 10, 5'b00001, 0);
    send_config(2, 0, 5'b00001, 0);
    send_config(2, 5, 5'b00000, 0);
    if (L < 5) send_config(2, 5, 5'b11111 & ~((1 << L) - 1), 0);
    send_segment(0);
    send_segment(3);
    send_scene_end(2);
    wait_drained("errors");
    expect_flags("errors", 4'b1111, 1'b1);
    if (dut.cfg_levels != 3'd3 || dut.cfg_planes != 4'd10 || dut.cfg_enables != L'(5'b01010)) fail("rejected configuration applied");

    // A long accepted configuration keeps its own flag.
    send_config(4, 6, 5'b11111, 1);
    wait_drained("long configuration");
    expect_flags("long configuration", 4'b1000, 1'b1);
    send_config(5, 15, 5'b11111, 0);
    wait_drained("clearing configuration");
    expect_flags("clearing configuration", 4'b0000, 1'b0);

    // Bursts of short segments, so that lanes finish together and queue two banks each.
    for (int i = 0; i < 60; i++) send_segment($urandom_range(2, 1));
    wait_drained("bursts");

    // Reset in mid-traffic, then a segment in the first cycle after it.
    for (int i = 0; i < 20; i++) send_segment($urandom_range(10, 1));
    while (blocks_out < 1 || !m_axis_tvalid) @(posedge clk);
    repeat ($urandom_range(100, 1)) @(posedge clk);
    do_reset(4);
    for (int i = 0; i < 10; i++) send_segment($urandom_range(10, 1));
    send_scene_end(0);
    wait_drained("after reset");
    expect_flags("after reset", 4'b0000, 1'b1);

    $display("FIGURE blocks_out %0d", blocks_out);
    $display("FIGURE done_ties %0d", done_ties);
    $display("FIGURE queue_peak %0d", queue_peak);
    $display("FIGURE east_waits %0d", east_waits);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
