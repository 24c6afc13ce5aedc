// Refinement unit: forms the coefficient write of each decision that changes a coefficient.
module ztd_lane_refine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,          // block start
  input  logic        decide,
  input  logic        bin,
  input  logic        is_sign,        // the decision is the sign of a new coefficient
  input  logic        is_refine,      // the decision is a refinement bit
  input  logic [9:0]  position,       // {row, column}
  input  logic [15:0] value,          // the coefficient before the decision
  input  logic [3:0]  plane,
  output logic        commit_valid,   // write committed at this edge, for forwarding
  output logic [9:0]  commit_position,
  output logic [15:0] commit_value,
  output logic        write_valid,
  output logic [9:0]  write_position,
  output logic [8:0]  write_addr,
  output logic [3:0]  write_mask,
  output logic [31:0] write_data
);

  logic [14:0] plane_bit;
  logic [15:0] new_value;

  assign plane_bit = 15'd1 << plane;

  always_comb begin
    if (is_sign) begin
      new_value = {bin, plane_bit};
    end else begin
      new_value = {value[15], value[14:0] | plane_bit};
    end
  end

  // A refinement bit of 0 leaves the coefficient as it is, so it is not written.
  assign commit_valid = decide && (is_sign || (is_refine && bin));
  assign commit_position = position;
  assign commit_value = new_value;

  // WRITE REGISTER
  logic [15:0] write_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      write_position <= position;
      write_value_q <= new_value;
    end
  end

  assign write_addr = write_position[9:1];
  assign write_mask = write_position[0] ? 4'b1100 : 4'b0011;
  assign write_data = {write_value_q, write_value_q};

endmodule
