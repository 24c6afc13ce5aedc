module zerotree_decoder_tb;

  import ztd_pkg::*;

  localparam int MAX_WORDS = 65536;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_SEGMENTS = 1024;
  localparam int BEATS_PER_BLOCK = 256;
  localparam int SETTLE_CYCLES = 300;
  localparam int CLEAR_CYCLES = 1024;         // bank clear (512 writes) with margin
  localparam int NO_BLOCK = -1;
  localparam int ZERO_BLOCK = -2;             // a segment without payload decodes to zeros
  localparam logic [4:0] LANE_MASK = 5'((1 << LANES) - 1);

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [23:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        irq;
  logic [3:0]  err_flags;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  real   period_ns;
  string test_name;
  string case_list;
  string case_name;
  int    seed;
  bit    random_traffic;
  int unsigned random_state;

  // CASE FILES
  logic [35:0] case_in [MAX_WORDS];
  logic [91:0] case_out [MAX_BEATS];
  logic [31:0] case_len [4];
  int          case_words;
  int          case_beats;
  int          case_blocks;
  longint      case_decisions;
  logic [4:0]  case_flags;

  // segments of the case, in stream order
  int          segment_count;
  int          segment_first [MAX_SEGMENTS];
  int          segment_last [MAX_SEGMENTS];
  int          segment_levels [MAX_SEGMENTS];
  int          segment_planes [MAX_SEGMENTS];

  // STREAM TO SEND
  logic [32:0] send_word [MAX_WORDS];         // {tlast, tdata}
  int          send_count;
  int          send_limit;
  int          send_index;
  bit          send_pending;
  int          pause_cycles;
  bit          driver_restart;
  longint      first_accept_cycle;
  longint      accept_cycle [MAX_WORDS];

  // EXPECTED BLOCKS
  int          expect_block [65536];          // block of case_out by tag
  bit          block_done [65536];
  int          expected_total;
  int          received_total;
  bit          in_order;                      // blocks must leave in the order sent
  logic [15:0] order_tag [MAX_SEGMENTS];
  int          order_next;
  bit          in_block;
  logic [15:0] block_tag;
  int          next_beat;
  longint      last_beat_cycle;

  // OUTPUT CONTROL AND HISTORY
  int          ready_mode;                    // 0 low, 1 high, 2 random
  int          ready_burst;
  bit          stall_seen;
  logic [63:0] stall_tdata;
  logic [23:0] stall_tuser;
  logic        stall_tlast;
  bit          beat_follows;
  logic        last_irq;
  logic [3:0]  last_flags;

  // RESET TRACKING
  bit          reset_acted;
  int          edges_since_release;
  bit          reset_armed;
  bit          reset_trigger;
  bit          first_after_reset;

  longint      cycle;
  longint      watchdog_cycle;
  int          next_case_start;

  // RANDOM NUMBERS
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // FAILURE
  task automatic fail(string message);
    $display("BENCH FAIL test=%s case=%s cycle=%0d: %s", test_name, case_name, cycle, message);
    $error("%s", message);
    $finish;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_acted = 1'b1;
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release = edges_since_release + 1;
    end
  end

  // MONITOR AND DRIVER
  // Every output is sampled and every input is driven at the falling edge, so
  // both are settled for the rising edge that makes the transfer, also in a
  // netlist without delays.
  always @(negedge clk) begin
    bit in_transfer;
    bit out_transfer;
    cycle = cycle + 1;
    if (cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: sent %0d of %0d words, received %0d of %0d blocks",
                     send_index, send_count, received_total, expected_total));
    end

    // reset state
    if (reset_acted) begin
      if ($isunknown({m_axis_tvalid, s_axis_tready, irq, err_flags, m_axis_tlast})) begin
        fail($sformatf("unknown control output: m_axis_tvalid %b s_axis_tready %b irq %b err_flags %b m_axis_tlast %b",
                       m_axis_tvalid, s_axis_tready, irq, err_flags, m_axis_tlast));
      end
      if (!rst_n && (s_axis_tready || m_axis_tvalid || irq || err_flags != 4'd0)) begin
        fail($sformatf("in reset: s_axis_tready %b m_axis_tvalid %b irq %b err_flags %b",
                       s_axis_tready, m_axis_tvalid, irq, err_flags));
      end
      if (rst_n && edges_since_release < 2 && s_axis_tready) begin
        fail($sformatf("s_axis_tready high %0d rising edges after the release of rst_n", edges_since_release));
      end
    end
    if (!rst_n) begin
      in_block = 1'b0;
      stall_seen = 1'b0;
      beat_follows = 1'b0;
      last_irq = 1'b0;
      last_flags = 4'd0;
      first_after_reset = 1'b1;
    end

    // flags, interrupt and barriers
    if (reset_acted && rst_n) begin
      if (!last_irq && irq && err_flags == 4'd0 && last_flags == 4'd0 && !barrier_passed(4'd3)) begin
        fail("irq rose before every block ahead of a scene end had left");
      end
      if (((last_flags != 4'd0 && err_flags == 4'd0) || (last_irq && !irq)) && !barrier_passed(4'd2)) begin
        fail($sformatf("flags cleared (irq %b -> %b, err_flags %04b -> %04b) before every block ahead of a configuration had left",
                       last_irq, irq, last_flags, err_flags));
      end
      if (last_flags != 4'd0 && err_flags != 4'd0 && !irq) fail($sformatf("irq low with err_flags %04b", err_flags));
      last_irq = irq;
      last_flags = err_flags;
    end

    // output stream rules
    if (reset_acted && rst_n) begin
      if (stall_seen) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before its beat was accepted");
        if (m_axis_tdata !== stall_tdata || m_axis_tuser !== stall_tuser || m_axis_tlast !== stall_tlast) begin
          fail($sformatf("beat changed while stalled: tuser %06h -> %06h, tdata %016h -> %016h, tlast %b -> %b",
                         stall_tuser, m_axis_tuser, stall_tdata, m_axis_tdata, stall_tlast, m_axis_tlast));
        end
      end
      if (beat_follows && !m_axis_tvalid) begin
        fail($sformatf("gap in block %04h after beat %0d", block_tag, next_beat - 1));
      end
    end

    // output ready
    if (ready_mode == 0) begin
      m_axis_tready = 1'b0;
    end else if (ready_mode == 1) begin
      m_axis_tready = 1'b1;
    end else if (ready_burst > 0) begin
      ready_burst = ready_burst - 1;
      m_axis_tready = 1'b0;
    end else begin
      if (chance(2)) ready_burst = 10 + int'(next_random() % 40);
      m_axis_tready = chance(65);
    end

    out_transfer = reset_acted && rst_n && m_axis_tvalid && m_axis_tready;
    stall_seen = reset_acted && rst_n && m_axis_tvalid && !m_axis_tready;
    stall_tdata = m_axis_tdata;
    stall_tuser = m_axis_tuser;
    stall_tlast = m_axis_tlast;
    beat_follows = 1'b0;
    if (out_transfer) begin
      check_beat();
      beat_follows = in_block;
    end

    // input stream
    if (driver_restart) begin
      driver_restart = 1'b0;
      send_index = 0;
      send_pending = 1'b0;
    end
    if (random_traffic && !send_pending && pause_cycles == 0 && chance(2)) begin
      pause_cycles = 5 + int'(next_random() % 40);
    end
    if (pause_cycles > 0) begin
      pause_cycles = pause_cycles - 1;
    end else if (!send_pending && reset_acted && send_index < send_limit && !(random_traffic && chance(30))) begin
      send_pending = 1'b1;
    end
    s_axis_tvalid = send_pending;
    s_axis_tdata = send_pending ? send_word[send_index][31:0] : 32'd0;
    s_axis_tlast = send_pending ? send_word[send_index][32] : 1'b0;
    in_transfer = rst_n && send_pending && (s_axis_tready === 1'b1);
    if (in_transfer) begin
      if (random_traffic && s_axis_tdata[31:28] == 4'd1 && (send_index == 0 || send_word[send_index - 1][32]) && chance(50)) begin
        pause_cycles = 1 + int'(next_random() % 4);
      end
      if (first_accept_cycle < 0) first_accept_cycle = cycle;
      if (first_after_reset) begin
        $display("first word taken %0d rising edges after the release of rst_n", edges_since_release + 1);
        first_after_reset = 1'b0;
      end
      accept_cycle[send_index] = cycle;
      send_index = send_index + 1;
      send_pending = 1'b0;
    end

    // mid-traffic reset point
    if (reset_armed && in_transfer && out_transfer && in_block && next_beat > 1) begin
      reset_trigger = 1'b1;
      reset_armed = 1'b0;
    end
  end

  // Whether some accepted packet of the given type (a scene end, or a
  // configuration that is accepted) has every block ahead of it out.
  function automatic bit barrier_passed(logic [3:0] kind);
    bit          packet_start;
    bit          all_out;
    logic [31:0] word;
    packet_start = 1'b1;
    all_out = 1'b1;
    for (int i = 0; i < send_index; i++) begin
      word = send_word[i][31:0];
      if (packet_start && word[31:28] == 4'd1 && !block_done[word[27:12]]) all_out = 1'b0;
      if (packet_start && word[31:28] == kind && all_out) begin
        if (kind != 4'd2) return 1'b1;
        if (word[27:25] >= 1 && word[27:25] <= 5 && word[24:21] >= 1 && (word[20:16] & LANE_MASK) != 0) return 1'b1;
      end
      packet_start = send_word[i][32];
    end
    return 1'b0;
  endfunction

  // BEAT CHECK
  task automatic check_beat();
    logic [15:0] tag;
    int          beat;
    int          block;
    logic [91:0] expected;
    tag = m_axis_tuser[23:8];
    beat = int'(m_axis_tuser[7:0]);
    if ($isunknown(m_axis_tuser)) fail($sformatf("unknown m_axis_tuser %06h", m_axis_tuser));
    if (!in_block) begin
      if (expect_block[tag] == NO_BLOCK) fail($sformatf("unexpected block tag %04h (beat %0d)", tag, beat));
      if (block_done[tag]) fail($sformatf("block %04h sent a second time", tag));
      if (beat != 0) fail($sformatf("block %04h starts with beat %0d", tag, beat));
      if (in_order && tag != order_tag[order_next]) begin
        fail($sformatf("block %04h left before block %04h, against the order of completion", tag, order_tag[order_next]));
      end
      order_next = order_next + 1;
      in_block = 1'b1;
      block_tag = tag;
      next_beat = 0;
    end
    if (tag != block_tag) begin
      fail($sformatf("block %04h interleaved with block %04h at beat %0d", tag, block_tag, next_beat));
    end
    if (beat != next_beat) fail($sformatf("block %04h: expected beat %0d, got beat %0d", tag, next_beat, beat));
    block = expect_block[tag];
    if (block == ZERO_BLOCK) begin
      expected = '0;
      expected[88] = (beat == BEATS_PER_BLOCK - 1);
    end else begin
      expected = case_out[block * BEATS_PER_BLOCK + beat];
    end
    if (m_axis_tdata !== expected[63:0]) begin
      fail($sformatf("tag %04h beat %0d: expected tdata %016h, got %016h", tag, beat, expected[63:0], m_axis_tdata));
    end
    if (m_axis_tlast !== expected[88]) begin
      fail($sformatf("tag %04h beat %0d: expected tlast %b, got %b", tag, beat, expected[88], m_axis_tlast));
    end
    next_beat = next_beat + 1;
    if (beat == BEATS_PER_BLOCK - 1) begin
      in_block = 1'b0;
      block_done[tag] = 1'b1;
      received_total = received_total + 1;
      last_beat_cycle = cycle;
    end
  endtask

  // CASE LOADING
  task automatic load_case(string name);
    int levels;
    int planes;
    int open_segment;
    bit packet_start;
    logic [31:0] word;
    case_name = name;
    // Fill with ones first, so that a short or missing file shows in a
    // two-state simulator as well.
    for (int i = 0; i < 4; i++) case_len[i] = '1;
    $readmemh({"tests/cases/", name, ".len.hex"}, case_len);
    if ($isunknown({case_len[0], case_len[1], case_len[2], case_len[3]}) || case_len[3][31:5] != 0) begin
      fail("cannot read the .len.hex file");
    end
    case_words = int'(case_len[0]);
    case_beats = int'(case_len[1]);
    case_decisions = longint'(case_len[2]);
    case_flags = case_len[3][4:0];
    if (case_words < 1 || case_words > MAX_WORDS || case_beats > MAX_BEATS || case_beats % BEATS_PER_BLOCK != 0) begin
      fail($sformatf("case sizes out of range: %0d words, %0d beats", case_words, case_beats));
    end
    case_blocks = case_beats / BEATS_PER_BLOCK;
    for (int i = 0; i < case_words; i++) case_in[i] = '1;
    for (int i = 0; i < case_beats; i++) case_out[i] = '1;
    $readmemh({"tests/cases/", name, ".in.hex"}, case_in, 0, case_words - 1);
    if (case_beats > 0) $readmemh({"tests/cases/", name, ".out.hex"}, case_out, 0, case_beats - 1);
    for (int i = 0; i < case_words; i++) begin
      if ($isunknown(case_in[i]) || case_in[i][35:33] != 0) fail($sformatf("input word %0d of the case is unreadable", i));
    end

    // expected beats carry their own tag, index and tlast
    for (int b = 0; b < case_blocks; b++) begin
      for (int i = 0; i < BEATS_PER_BLOCK; i++) begin
        logic [91:0] beat_line;
        beat_line = case_out[b * BEATS_PER_BLOCK + i];
        if ($isunknown(beat_line) || beat_line[91:89] != 0 || beat_line[87:72] != case_out[b * BEATS_PER_BLOCK][87:72]
            || int'(beat_line[71:64]) != i || beat_line[88] != (i == BEATS_PER_BLOCK - 1)) begin
          fail($sformatf("expected beat %0d of block %0d is malformed", i, b));
        end
      end
    end

    // segments and the configuration in force for each
    levels = 5;
    planes = 15;
    segment_count = 0;
    open_segment = -1;
    packet_start = 1'b1;
    for (int i = 0; i < case_words; i++) begin
      word = case_in[i][31:0];
      if (packet_start && word[31:28] == 4'd1) begin
        if (segment_count >= MAX_SEGMENTS) fail("too many segments");
        segment_first[segment_count] = i;
        segment_levels[segment_count] = levels;
        segment_planes[segment_count] = planes;
        open_segment = segment_count;
        segment_count = segment_count + 1;
      end
      if (packet_start && word[31:28] == 4'd2) begin
        if (word[27:25] >= 1 && word[27:25] <= 5 && word[24:21] >= 1 && (word[20:16] & LANE_MASK) != 0) begin
          levels = int'(word[27:25]);
          planes = int'(word[24:21]);
        end
      end
      if (case_in[i][32] && open_segment >= 0) begin
        segment_last[open_segment] = i;
        open_segment = -1;
      end
      packet_start = case_in[i][32];
    end
    if (segment_count != case_blocks) begin
      fail($sformatf("case has %0d segments but %0d expected blocks", segment_count, case_blocks));
    end
    if (!case_in[case_words - 1][32]) fail("case does not end with tlast");
    $display("case %s: %0d words, %0d blocks, %0d decisions, final irq/err_flags %02h",
             name, case_words, case_blocks, case_decisions, case_flags);
  endtask

  // STREAM SET-UP
  task automatic clear_expected();
    for (int t = 0; t < 65536; t++) begin
      expect_block[t] = NO_BLOCK;
      block_done[t] = 1'b0;
    end
    expected_total = 0;
    received_total = 0;
    in_order = 1'b0;
    order_next = 0;
  endtask

  task automatic expect_block_as(logic [15:0] tag, int block);
    if (expect_block[tag] != NO_BLOCK) fail($sformatf("tag %04h used twice", tag));
    expect_block[tag] = block;
    if (expected_total < MAX_SEGMENTS) order_tag[expected_total] = tag;
    expected_total = expected_total + 1;
  endtask

  // Only while the driver is idle or the design is in reset.
  task automatic new_stream();
    clear_expected();
    send_count = 0;
    send_limit = 0;
    send_index = 0;
    send_pending = 1'b0;
    first_accept_cycle = -1;
    last_beat_cycle = -1;
  endtask

  task automatic append_word(logic last, logic [31:0] data);
    if (send_count >= MAX_WORDS) fail("stream too long");
    send_word[send_count] = {last, data};
    send_count = send_count + 1;
  endtask

  task automatic stream_whole_case();
    new_stream();
    for (int i = 0; i < case_words; i++) append_word(case_in[i][32], case_in[i][31:0]);
    for (int b = 0; b < case_blocks; b++) expect_block_as(case_out[b * BEATS_PER_BLOCK][87:72], b);
  endtask

  // one segment of the case again, under a new tag
  task automatic append_segment(int segment, logic [15:0] tag);
    logic [31:0] header;
    header = case_in[segment_first[segment]][31:0];
    header[27:12] = tag;
    append_word(case_in[segment_first[segment]][32], header);
    for (int i = segment_first[segment] + 1; i <= segment_last[segment]; i++) begin
      append_word(case_in[i][32], case_in[i][31:0]);
    end
    expect_block_as(tag, segment);
  endtask

  function automatic logic [31:0] config_word(int levels, int planes, logic [4:0] enables);
    return {4'd2, 3'(levels), 4'(planes), enables, 4'd0, 12'd0};
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int index);
    while (send_index < index) @(posedge clk);
  endtask

  task automatic wait_received();
    while (send_index < send_count || received_total < expected_total) @(posedge clk);
  endtask

  task automatic set_watchdog(longint cycles);
    watchdog_cycle = cycle + cycles;
  endtask

  function automatic longint case_budget();
    return case_decisions + 8 * longint'(case_words) + 4 * longint'(case_beats) + 2000 * longint'(case_blocks) + 20000;
  endfunction

  // RESET
  // rst_n is held for exactly the minimum of four cycles. It falls a quarter
  // period before a rising edge unless a test places it elsewhere.
  task automatic begin_reset();
    rst_n = 1'b0;
    driver_restart = 1'b1;
  endtask

  task automatic end_reset();
    #(4.0 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic begin_reset_idle();
    @(negedge clk);
    #(period_ns / 4.0);
    begin_reset();
  endtask

  // Arm the trigger, wait for a falling edge where a word and a mid-block beat
  // are both due, and assert rst_n at the given fraction of that cycle.
  task automatic begin_reset_in_traffic(real fraction);
    reset_trigger = 1'b0;
    reset_armed = 1'b1;
    while (!reset_trigger) begin
      @(negedge clk);
      #(period_ns / 100.0);
    end
    #(period_ns * (fraction - 0.01));
    $display("reset at %0.2f of the cycle after falling edge %0d, block %04h beat %0d, word %0d",
             fraction, cycle, block_tag, next_beat - 1, send_index - 1);
    begin_reset();
  endtask

  // FINAL STATE
  task automatic check_case_end();
    wait_received();
    wait_cycles(SETTLE_CYCLES);
    if (in_block) fail($sformatf("block %04h left unfinished at beat %0d", block_tag, next_beat));
    if (received_total != expected_total) begin
      fail($sformatf("received %0d of %0d blocks", received_total, expected_total));
    end
    if ({irq, err_flags} !== case_flags) begin
      fail($sformatf("final irq %b err_flags %04b, expected irq %b err_flags %04b",
                     irq, err_flags, case_flags[4], case_flags[3:0]));
    end
    $display("case %s: %0d blocks checked, irq %b err_flags %04b", case_name, received_total, irq, err_flags);
  endtask

  // TESTS
  task automatic test_workload();
    real    rate;
    longint cycles;
    check_case_end();
    cycles = last_beat_cycle - first_accept_cycle;
    rate = 100.0 * real'(case_decisions) / (real'(LANES) * real'(cycles));
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE decision_rate_pct %0.1f", rate);
  endtask

  // Each case in turn, with a reset of minimum length between two cases and
  // the next case's first word already waiting.
  task automatic test_cases();
    int start;
    check_case_end();
    start = next_case_start;
    while (start < case_list.len()) begin
      begin_reset_idle();
      load_next_case(start);
      stream_whole_case();
      send_limit = send_count;
      set_watchdog(case_budget());
      end_reset();
      check_case_end();
    end
  endtask

  // Two lanes are enabled at a time, and three copies of a segment are sent
  // with the output held, so that lane a finishes just before lane b and lane
  // b just before lane a. The queue then drains back to back with the output
  // ready, and every ordered pair of lanes meets in the gather chain.
  task automatic test_lane_pairs();
    int     source;
    int     copy;
    int     levels;
    int     planes;
    int     tag;
    int     index;
    longint block_cycles;
    check_case_end();

    source = 0;
    levels = segment_levels[source];
    planes = segment_planes[source];
    new_stream();
    in_order = 1'b1;
    tag = 1;
    copy = 0;

    // time of one block from its first word to its last beat
    append_word(1'b1, config_word(levels, planes, LANE_MASK));
    index = send_count;
    append_segment(source, spread_tag(tag));
    tag = tag + 1;
    set_watchdog(case_budget() + 100000);
    send_limit = send_count;
    wait_received();
    block_cycles = last_beat_cycle - accept_cycle[index];
    $display("lane pairs: one block takes %0d cycles from its first word to its last beat", block_cycles);
    set_watchdog(longint'(LANES * (LANES - 1) / 2) * (4 * block_cycles + 4 * CLEAR_CYCLES) + 100000);

    for (int a = 0; a < LANES; a++) begin
      for (int b = a + 1; b < LANES; b++) begin
        int first_block;
        int third_block;
        wait_received();
        wait_cycles(CLEAR_CYCLES);
        ready_mode = 0;
        append_word(1'b1, config_word(levels, planes, 5'((1 << a) | (1 << b))));
        first_block = send_count;
        append_segment(pair_source(copy), spread_tag(tag));
        append_segment(pair_source(copy + 1), spread_tag(tag + 1));
        send_limit = send_count;
        wait_sent(first_block + 1);
        while (cycle < accept_cycle[first_block] + block_cycles) @(posedge clk);
        third_block = send_count;
        append_segment(pair_source(copy + 2), spread_tag(tag + 2));
        send_limit = send_count;
        wait_sent(third_block + 1);
        while (cycle < accept_cycle[third_block] + block_cycles) @(posedge clk);
        $display("lane pairs: blocks %04h %04h %04h on lanes %0d %0d %0d",
                 spread_tag(tag), spread_tag(tag + 1), spread_tag(tag + 2), a, b, a);
        tag = tag + 3;
        copy = copy + 3;
        ready_mode = random_traffic ? 2 : 1;
      end
    end
    // Every lane finishes two blocks with the output held, so the merger
    // queue fills completely before it drains. The second round repeats the
    // first with inverted tags, so every tag bit is stored both ways in each
    // queue slot.
    for (int round = 0; round < 2; round++) begin
      wait_received();
      wait_cycles(CLEAR_CYCLES);
      ready_mode = 0;
      append_word(1'b1, config_word(levels, planes, LANE_MASK));
      for (int i = 0; i < 2 * LANES; i++) begin
        append_segment(pair_source(copy), round == 0 ? spread_tag(tag + i) : ~spread_tag(tag + i));
        copy = copy + 1;
      end
      send_limit = send_count;
      wait_sent(send_count);
      while (cycle < accept_cycle[send_count - 1] + 2 * block_cycles) @(posedge clk);
      $display("lane pairs: %0d blocks held before the output is released", 2 * LANES);
      ready_mode = random_traffic ? 2 : 1;
    end

    case_flags = 5'd0;
    check_case_end();
  endtask

  // Tags that differ in every bit position over a run
  function automatic logic [15:0] spread_tag(int number);
    return 16'(number * 40503);
  endfunction

  // The case's segments in turn, skipping any that another configuration decodes
  function automatic int pair_source(int copy);
    int segment;
    segment = copy % segment_count;
    if (segment_levels[segment] != segment_levels[0] || segment_planes[segment] != segment_planes[0]) segment = 0;
    return segment;
  endfunction

  // After the case, copies of its shortest segment follow each other at once,
  // so that each lane is chosen while the lanes chosen just before it may
  // still show free.
  task automatic test_short_segments();
    int shortest;
    test_cases();
    shortest = 0;
    for (int i = 1; i < segment_count; i++) begin
      if (segment_last[i] - segment_first[i] < segment_last[shortest] - segment_first[shortest]) shortest = i;
    end
    wait_cycles(CLEAR_CYCLES);
    new_stream();
    in_order = 1'b1;
    append_word(1'b1, config_word(segment_levels[shortest], segment_planes[shortest], LANE_MASK));
    for (int i = 0; i <= LANES; i++) append_segment(shortest, spread_tag(i + 1));
    $display("%0d copies of segment %0d (%0d words) back to back", LANES + 1, shortest,
             segment_last[shortest] - segment_first[shortest] + 1);
    set_watchdog(case_budget());
    send_limit = send_count;
    case_flags = 5'd0;
    check_case_end();

    // segments without payload, one word each
    wait_cycles(CLEAR_CYCLES);
    new_stream();
    in_order = 1'b1;
    append_word(1'b1, config_word(segment_levels[shortest], segment_planes[shortest], LANE_MASK));
    for (int i = 0; i <= LANES; i++) begin
      append_word(1'b1, {4'd1, spread_tag(LANES + i + 2), 12'd0});
      expect_block_as(spread_tag(LANES + i + 2), ZERO_BLOCK);
    end
    $display("%0d segments without payload back to back", LANES + 1);
    send_limit = send_count;
    case_flags = 5'b10100;
    check_case_end();
  endtask

  // Reset while a word and a beat are both being transferred, once before and
  // once after the rising edge of that cycle, each time sending the case again.
  // The last pass sends one segment at a time, so that one lane decodes into
  // each of its banks after the reset.
  task automatic test_reset();
    for (int pass = 0; pass < 2; pass++) begin
      while (received_total == 0 && !in_block) @(posedge clk);
      send_limit = send_count;
      begin_reset_in_traffic(pass == 0 ? 0.05 + 0.4 * real'(next_random() % 1000) / 1000.0
                                       : 0.55 + 0.4 * real'(next_random() % 1000) / 1000.0);
      stream_whole_case();
      send_limit = pass == 0 ? reset_pause() : (segment_count > 1 ? segment_first[1] : send_count);
      set_watchdog(case_budget());
      end_reset();
    end

    set_watchdog(case_budget() + longint'(case_blocks) * CLEAR_CYCLES);
    for (int s = 0; s < segment_count; s++) begin
      send_limit = (s + 1 < segment_count) ? segment_first[s + 1] : send_count;
      while (received_total < s + 1) @(posedge clk);
    end
    check_case_end();
  endtask

  // The stream stops a few words into the packet after the first segment
  // until a block has started on the output.
  function automatic int reset_pause();
    return (segment_last[0] + 3 < case_words) ? segment_last[0] + 3 : case_words;
  endfunction

  // MAIN

  // case named at position start of the list, which then moves past it
  task automatic load_next_case(inout int start);
    int stop;
    stop = start;
    while (stop < case_list.len() && case_list[stop] != ",") stop++;
    load_case(case_list.substr(start, stop - 1));
    start = stop + 1;
  endtask

  initial begin
    rst_n = 1'b1;
    s_axis_tdata = 32'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    cycle = 0;
    watchdog_cycle = 0;
    reset_acted = 1'b0;
    edges_since_release = 0;
    reset_armed = 1'b0;
    reset_trigger = 1'b0;
    first_after_reset = 1'b0;
    driver_restart = 1'b0;
    in_block = 1'b0;
    in_order = 1'b0;
    order_next = 0;
    block_tag = 16'd0;
    next_beat = 0;
    stall_seen = 1'b0;
    stall_tdata = 64'd0;
    stall_tuser = 24'd0;
    stall_tlast = 1'b0;
    beat_follows = 1'b0;
    last_irq = 1'b0;
    last_flags = 4'd0;
    ready_burst = 0;
    pause_cycles = 0;
    case_name = "";
    new_stream();

    period_ns = 9.615;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    random_traffic = $value$plusargs("seed=%d", seed);
    if (!random_traffic) seed = 1;
    random_state = 32'h9e3779b9 ^ 32'(seed);
    ready_mode = random_traffic ? 2 : 1;

    if (test_name == "workload") case_list = "workload";
    else if (test_name == "stalls") case_list = "small";
    else if (test_name == "config") case_list = "config_change";
    else if (test_name == "errors") case_list = "errors";
    else if (test_name == "long") case_list = "long";
    else if (test_name == "single_root") case_list = "single_root";
    else if (test_name == "first_packet") case_list = "first_packet,first_rejected";
    else if (test_name == "lane_pairs") case_list = "lane_pairs";
    else if (test_name == "reset") case_list = "reset";
    else if (test_name == "short_payload") case_list = "short_payload";
    else if (test_name == "long_payload") case_list = "long_payload";
    else case_list = "";
    void'($value$plusargs("case=%s", case_list));
    if (case_list == "") fail($sformatf("unknown test %s", test_name));
    if (random_traffic) begin
      $display("test %s, cases %s, LANES %0d, period %0.3f ns, random traffic from seed %0d",
               test_name, case_list, LANES, period_ns, seed);
    end else begin
      $display("test %s, cases %s, LANES %0d, period %0.3f ns", test_name, case_list, LANES, period_ns);
    end

    // first case, with its first word waiting through the reset
    next_case_start = 0;
    load_next_case(next_case_start);
    stream_whole_case();
    send_limit = test_name == "reset" ? reset_pause() : send_count;
    set_watchdog(case_budget());

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    clk = 1'b0;
    #(period_ns / 4.0);
    begin_reset();
    end_reset();

    if (test_name == "workload") test_workload();
    else if (test_name == "lane_pairs") test_lane_pairs();
    else if (test_name == "reset") test_reset();
    else if (test_name == "short_payload") test_short_segments();
    else test_cases();

    $display("BENCH PASS");
    $finish;
  end

endmodule
