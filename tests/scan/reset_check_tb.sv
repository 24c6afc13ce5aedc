// Four-state testbench that looks for unknown control outputs after the shortest legal reset.
`timescale 1ns / 1ps

module reset_check_tb;

  localparam real PERIOD = 9.615;        // 104 MHz
  localparam int  RESET_CYCLES = 4;      // shortest reset of the interface
  localparam int  IDLE_CYCLES = 300;
  localparam int  WORD_TIMEOUT = 2000;
  localparam int  BLOCK_TIMEOUT = 20000;
  localparam int  BEATS_PER_BLOCK = 256;
  localparam int  WORDS = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [23:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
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
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // PACKETS
  // An unknown packet sets flag 0, the configuration clears it, the segment carries a short
  // payload and the scene end raises irq once the block has left.
  logic [32:0] packet [WORDS] = '{
    {1'b1, 32'hf000_0000},               // unknown type
    {1'b1, 32'h247f_0000},               // configuration: L = 2, P = 3, lanes 0 to 4
    {1'b0, 32'h1004_2000},               // segment, tag 0x0042
    {1'b0, 32'hb5c3_9e21},
    {1'b1, 32'h4d70_a6f8},
    {1'b1, 32'h3000_0000}                // scene end
  };

  // CHECKS
  // Outputs are sampled three quarters into each cycle, from the release of reset on.
  bit checking = 1'b0;
  int cycle = 0;
  int unknown = 0;
  int failures = 0;
  int beats = 0;
  int lasts = 0;

  task automatic report_unknown(string name, string value);
    unknown++;
    if (unknown <= 20)
      $display("unknown %s = %s in cycle %0d after the release", name, value, cycle);
  endtask

  always @(posedge clk) begin
    #(PERIOD * 3 / 4);
    if (checking) begin
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq));
      if ($isunknown(err_flags)) report_unknown("err_flags", $sformatf("%b", err_flags));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tuser))
        report_unknown("m_axis_tuser with m_axis_tvalid", $sformatf("%b", m_axis_tuser));
      if (scan_out !== 16'h0 && !$isunknown(scan_out)) begin
        failures++;
        $display("scan_out = %h with scan_en low in cycle %0d", scan_out, cycle);
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        beats++;
        if (m_axis_tlast === 1'b1)
          lasts++;
      end
      cycle++;
    end
  end

  initial begin
    // RESET
    // Every register starts unknown. Reset falls before the first rising edge and is held for
    // exactly its shortest length.
    #(PERIOD / 8);
    rst_n = 1'b0;
    #(RESET_CYCLES * PERIOD);
    rst_n = 1'b1;
    checking = 1'b1;

    // IDLE
    repeat (IDLE_CYCLES) @(posedge clk);

    // SHORT PACKETS
    // A word is driven a quarter into the cycle and held until ready is seen high three
    // quarters into one, so that the transfer takes place on the next rising edge.
    #(PERIOD / 4);
    for (int word = 0; word < WORDS; word++) begin
      int waited = 0;
      {s_axis_tlast, s_axis_tdata} = packet[word];
      s_axis_tvalid = 1'b1;
      #(PERIOD / 2);
      while (s_axis_tready !== 1'b1) begin
        if (++waited > WORD_TIMEOUT)
          $fatal(1, "RESET CHECK FAIL: word %0d not taken after %0d cycles", word, WORD_TIMEOUT);
        @(posedge clk);
        #(PERIOD * 3 / 4);
      end
      @(posedge clk);
      #(PERIOD / 4);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;

    // BLOCK OUT AND SCENE END
    for (int waited = 0; waited < BLOCK_TIMEOUT && irq !== 1'b1; waited++)
      @(posedge clk);
    repeat (IDLE_CYCLES) @(posedge clk);

    if (beats != BEATS_PER_BLOCK || lasts != 1) begin
      failures++;
      $display("%0d beats with %0d last flags, expected %0d with one", beats, lasts, BEATS_PER_BLOCK);
    end
    if (irq !== 1'b1 || err_flags !== 4'h0) begin
      failures++;
      $display("irq %b and err_flags %b at the end, expected 1 and 0000", irq, err_flags);
    end
    if (unknown == 0 && failures == 0)
      $display("RESET CHECK PASS %0d cycles from the release", cycle);
    else
      $error("RESET CHECK FAIL %0d unknown outputs, %0d other failures", unknown, failures);
    $finish;
  end

endmodule
