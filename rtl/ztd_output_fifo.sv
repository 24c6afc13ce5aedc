// Output FIFO of finished beats with the registers that drive the coefficient stream.
module ztd_output_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 89
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // WRITE SIDE, FROM THE GATHER CHAIN
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_last,

  // READ SIDE, TO THE PINS
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_last,
  input  logic             out_ready,

  output logic             pop,          // one entry moved into the output registers
  output logic             empty
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam logic [PTR_BITS-1:0] LAST_ENTRY = PTR_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]    store_q [DEPTH];
  logic [DEPTH-1:0]    store_last_q;
  logic [PTR_BITS-1:0] wr_ptr_q;
  logic [PTR_BITS-1:0] rd_ptr_q;
  logic [PTR_BITS:0]   count_q;
  logic                out_valid_q;
  logic [WIDTH-1:0]    out_data_q;
  logic                out_last_q;

  logic load_out;

  assign load_out = ~out_valid_q | out_ready;
  assign pop = load_out & (count_q != '0);

  // STORAGE
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      store_q[wr_ptr_q] <= wr_data;
      store_last_q[wr_ptr_q] <= wr_last;
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (wr_valid) begin
        wr_ptr_q <= (wr_ptr_q == LAST_ENTRY) ? '0 : wr_ptr_q + PTR_BITS'(1);
      end
      if (pop) begin
        rd_ptr_q <= (rd_ptr_q == LAST_ENTRY) ? '0 : rd_ptr_q + PTR_BITS'(1);
      end
      count_q <= count_q + (PTR_BITS + 1)'(wr_valid) - (PTR_BITS + 1)'(pop);
    end
  end

  // OUTPUT REGISTERS
  // The last flag is reset with the valid, so the stream shows no unknown control after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (load_out) begin
      out_valid_q <= count_q != '0;
      out_last_q <= (count_q != '0) & store_last_q[rd_ptr_q];
    end
  end

  // The data registers take their own clock gate, so that m_axis_tready drives one enable pin
  // and not the select of every bit, which would not fit the east input budget.
  logic out_clk;

  ztd_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= store_q[rd_ptr_q];
  end

  // The credit count bounds the writes, so a full FIFO is never written.
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid && count_q == (PTR_BITS + 1)'(DEPTH)))
    else $error("output FIFO overflow");

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_last = out_last_q;
  assign empty = (count_q == '0) & ~out_valid_q;

endmodule
