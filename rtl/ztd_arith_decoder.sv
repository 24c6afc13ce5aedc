// Adaptive binary arithmetic decoder of one lane, one decision per cycle.
module ztd_arith_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,          // block start: contexts, range and offset
  input  logic [8:0] init_bits,
  input  logic       decide,
  input  logic       load,           // take the context of cand0 without a decision
  input  logic [4:0] cand0,          // context of the next decision if bin is 0
  input  logic [4:0] cand1,          // context of the next decision if bin is 1
  input  logic [20:0] cand0_hot,     // the same, one bit per context
  input  logic [20:0] cand1_hot,
  input  logic [5:0] window,         // next payload bits, first in bit 5
  output logic       bin,
  output logic       lps,
  output logic [2:0] lps_consumed,
  output logic [2:0] mps_consumed,
  output logic [4:0] cur_ctx
);

  import ztd_pkg::*;

  // CONTEXT STATES
  logic [5:0] ctx_state [CONTEXTS];
  logic       ctx_mps   [CONTEXTS];

  // CURRENT DECISION
  logic [8:0]      range_q;
  logic [8:0]      offset_q;
  logic [4:0]      cur_idx_q;
  logic [5:0]      cur_state_q;
  logic            cur_mps_q;
  logic [3:0][7:0] cur_lps_q;
  logic [3:0][2:0] cur_shift_q;
  logic [5:0]      cur_after_mps_q;  // state of the current context after an MPS
  logic [5:0]      cur_after_lps_q;

  assign cur_ctx = cur_idx_q;

  // DECISION
  logic [1:0] quadrant;
  logic [7:0] lps_range;
  logic [2:0] lps_shift;
  logic [9:0] offset_sum;
  logic [8:0] mps_range;
  logic [2:0] mps_shift;

  assign quadrant = range_q[7:6];
  assign lps_range = cur_lps_q[quadrant];
  assign lps_shift = cur_shift_q[quadrant];

  // The offset is compared as the sign of offset - range + LPS range, which is also the
  // offset after an LPS.
  assign offset_sum = {1'b0, offset_q} - {1'b0, range_q} + {2'b00, lps_range};
  assign lps = ~offset_sum[9];
  assign bin = lps ^ cur_mps_q;

  assign mps_range = range_q - {1'b0, lps_range};
  assign mps_shift = mps_range[8] ? 3'd0 : (mps_range[7] ? 3'd1 : 3'd2);

  assign lps_consumed = lps_shift;
  assign mps_consumed = mps_shift;

  // RENORMALIZATION
  logic [14:0] lps_wide;
  logic [14:0] mps_wide;
  logic [8:0]  range_after_lps;
  logic [8:0]  range_after_mps;
  logic [8:0]  offset_after_lps;
  logic [8:0]  offset_after_mps;

  assign lps_wide = {offset_sum[8:0], window} << lps_shift;
  assign mps_wide = {offset_q, window} << mps_shift;
  assign offset_after_lps = lps_wide[14:6];
  assign offset_after_mps = mps_wide[14:6];
  assign range_after_lps = {1'b0, lps_range} << lps_shift;
  assign range_after_mps = mps_range << mps_shift;

  // STATE TRANSITION OF THE CURRENT CONTEXT
  // The next states of the current context are registered with it, so that the rows of a
  // next decision in the same context take one table lookup.
  logic [5:0]      state_after_mps;
  logic [5:0]      state_after_lps;
  logic            mps_after_lps;

  assign state_after_mps = cur_after_mps_q;
  assign state_after_lps = cur_after_lps_q;
  assign mps_after_lps = (cur_state_q == 6'd0) ? ~cur_mps_q : cur_mps_q;

  logic [3:0][7:0] bypass_mps_range;
  logic [3:0][2:0] bypass_mps_shift;
  logic [5:0]      bypass_mps_after_mps;
  logic [5:0]      bypass_mps_after_lps;
  logic [3:0][7:0] bypass_lps_range;
  logic [3:0][2:0] bypass_lps_shift;
  logic [5:0]      bypass_lps_after_mps;
  logic [5:0]      bypass_lps_after_lps;

  ztd_prob_table u_bypass_mps_table (
    .state     (cur_after_mps_q),
    .lps_range (bypass_mps_range),
    .lps_shift (bypass_mps_shift),
    .next_mps  (bypass_mps_after_mps),
    .next_lps  (bypass_mps_after_lps)
  );

  ztd_prob_table u_bypass_lps_table (
    .state     (cur_after_lps_q),
    .lps_range (bypass_lps_range),
    .lps_shift (bypass_lps_shift),
    .next_mps  (bypass_lps_after_mps),
    .next_lps  (bypass_lps_after_lps)
  );

  // CANDIDATES
  // The candidates are swapped by the current MPS first, so that the late select is by the
  // LPS flag alone.
  logic [4:0]      cand_lps;
  logic [4:0]      cand_mps;
  logic [20:0]     cand_lps_hot;
  logic [20:0]     cand_mps_hot;
  logic [5:0]      cand_lps_state;
  logic [5:0]      cand_mps_state;
  logic            cand_lps_mps;
  logic            cand_mps_mps;
  logic [3:0][7:0] cand_lps_range;
  logic [3:0][2:0] cand_lps_shift;
  logic [5:0]      cand_lps_after_mps;
  logic [5:0]      cand_lps_after_lps;
  logic [3:0][7:0] cand_mps_range;
  logic [3:0][2:0] cand_mps_shift;
  logic [5:0]      cand_mps_after_mps;
  logic [5:0]      cand_mps_after_lps;

  assign cand_lps = cur_mps_q ? cand0 : cand1;
  assign cand_mps = cur_mps_q ? cand1 : cand0;
  assign cand_lps_hot = cur_mps_q ? cand0_hot : cand1_hot;
  assign cand_mps_hot = cur_mps_q ? cand1_hot : cand0_hot;

  always_comb begin
    cand_lps_state = '0;
    cand_mps_state = '0;
    cand_lps_mps = 1'b0;
    cand_mps_mps = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      cand_lps_state = cand_lps_state | ({6{cand_lps_hot[i]}} & ctx_state[i]);
      cand_mps_state = cand_mps_state | ({6{cand_mps_hot[i]}} & ctx_state[i]);
      cand_lps_mps = cand_lps_mps | (cand_lps_hot[i] & ctx_mps[i]);
      cand_mps_mps = cand_mps_mps | (cand_mps_hot[i] & ctx_mps[i]);
    end
  end

  ztd_prob_table u_cand_lps_table (
    .state     (cand_lps_state),
    .lps_range (cand_lps_range),
    .lps_shift (cand_lps_shift),
    .next_mps  (cand_lps_after_mps),
    .next_lps  (cand_lps_after_lps)
  );

  ztd_prob_table u_cand_mps_table (
    .state     (cand_mps_state),
    .lps_range (cand_mps_range),
    .lps_shift (cand_mps_shift),
    .next_mps  (cand_mps_after_mps),
    .next_lps  (cand_mps_after_lps)
  );

  // NEXT CURRENT CONTEXT
  logic            same_lps;
  logic            same_mps;
  logic [4:0]      next_idx;
  logic [5:0]      next_state;
  logic            next_mps;
  logic [3:0][7:0] next_range;
  logic [3:0][2:0] next_shift;
  logic [5:0]      next_after_mps;
  logic [5:0]      next_after_lps;

  assign same_lps = (cand_lps == cur_idx_q);
  assign same_mps = (cand_mps == cur_idx_q);

  always_comb begin
    if (!decide) begin
      next_idx = cand0;
      next_state = cur_mps_q ? cand_lps_state : cand_mps_state;
      next_mps = cur_mps_q ? cand_lps_mps : cand_mps_mps;
      next_range = cur_mps_q ? cand_lps_range : cand_mps_range;
      next_shift = cur_mps_q ? cand_lps_shift : cand_mps_shift;
      next_after_mps = cur_mps_q ? cand_lps_after_mps : cand_mps_after_mps;
      next_after_lps = cur_mps_q ? cand_lps_after_lps : cand_mps_after_lps;
    end else if (lps) begin
      next_idx = cand_lps;
      next_state = same_lps ? state_after_lps : cand_lps_state;
      next_mps = same_lps ? mps_after_lps : cand_lps_mps;
      next_range = same_lps ? bypass_lps_range : cand_lps_range;
      next_shift = same_lps ? bypass_lps_shift : cand_lps_shift;
      next_after_mps = same_lps ? bypass_lps_after_mps : cand_lps_after_mps;
      next_after_lps = same_lps ? bypass_lps_after_lps : cand_lps_after_lps;
    end else begin
      next_idx = cand_mps;
      next_state = same_mps ? state_after_mps : cand_mps_state;
      next_mps = same_mps ? cur_mps_q : cand_mps_mps;
      next_range = same_mps ? bypass_mps_range : cand_mps_range;
      next_shift = same_mps ? bypass_mps_shift : cand_mps_shift;
      next_after_mps = same_mps ? bypass_mps_after_mps : cand_mps_after_mps;
      next_after_lps = same_mps ? bypass_mps_after_lps : cand_mps_after_lps;
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q <= 9'd510;
      offset_q <= '0;
      cur_idx_q <= '0;
      cur_state_q <= '0;
      cur_mps_q <= 1'b0;
      cur_lps_q <= '0;
      cur_shift_q <= '0;
      cur_after_mps_q <= '0;
      cur_after_lps_q <= '0;
    end else if (start) begin
      range_q <= 9'd510;
      offset_q <= init_bits;
    end else begin
      if (decide) begin
        range_q <= lps ? range_after_lps : range_after_mps;
        offset_q <= lps ? offset_after_lps : offset_after_mps;
      end
      if (decide || load) begin
        cur_idx_q <= next_idx;
        cur_state_q <= next_state;
        cur_mps_q <= next_mps;
        cur_lps_q <= next_range;
        cur_shift_q <= next_shift;
        cur_after_mps_q <= next_after_mps;
        cur_after_lps_q <= next_after_lps;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        ctx_state[i] <= '0;
        ctx_mps[i] <= 1'b0;
      end
    end else if (start) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        ctx_state[i] <= '0;
        ctx_mps[i] <= 1'b0;
      end
    end else if (decide) begin
      ctx_state[cur_idx_q] <= lps ? state_after_lps : state_after_mps;
      ctx_mps[cur_idx_q] <= lps ? mps_after_lps : cur_mps_q;
    end
  end

endmodule
