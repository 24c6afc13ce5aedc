// Scan shift testbench that drives the chains from vector files and checks scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;         // 25 MHz shift clock
  localparam int  CHAINS = 16;
  localparam int  MAX_CYCLES = 65536;

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [63:0] m_axis_tdata;
  logic [23:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        s_axis_tready;
  logic        irq;
  logic [3:0]  err_flags;

  // VECTORS
  logic [CHAINS:0]     stimulus [MAX_CYCLES];   // {scan_en, scan_in}
  logic [2*CHAINS-1:0] expected [MAX_CYCLES];   // {mask, scan_out}
  int                  cycles;
  string               stimulus_file;
  string               expected_file;
  int                  mismatches = 0;

  // Reset stays released and test_mode high, so that the chains shift and hold their data.
  zerotree_decoder dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (32'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .irq           (irq),
    .err_flags     (err_flags),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("expected=%s", expected_file))
      $fatal(1, "SCAN SHIFT FAIL: +cycles, +stimulus and +expected are needed");
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN SHIFT FAIL: %0d cycles, more than %0d", cycles, MAX_CYCLES);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);

    // Inputs change a quarter period after each rising edge. Outputs are checked a quarter
    // period before the next, after the edges of all earlier rows.
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      {scan_en, scan_in} = stimulus[cycle];
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][CHAINS + chain] && scan_out[chain] !== expected[cycle][chain]) begin
          mismatches++;
          if (mismatches <= 20)
            $display("mismatch in cycle %0d, chain %0d: scan_out %b, expected %b", cycle, chain,
                     scan_out[chain], expected[cycle][chain]);
        end
      end
      @(posedge clk);
    end

    if (mismatches == 0)
      $display("SCAN SHIFT PASS %0d cycles", cycles);
    else
      $error("SCAN SHIFT FAIL %0d mismatches", mismatches);
    $finish;
  end

endmodule
