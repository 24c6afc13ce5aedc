// Stand-in lane for the top-level tests: it takes segments, waits, and returns fixed beat data.
module ztd_lane
  import ztd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  cfg_levels,
  input  logic [3:0]  cfg_planes,
  input  logic        disp_valid,
  input  logic [31:0] disp_data,
  input  logic        disp_last,
  output logic        seg_ready,
  output logic        lane_free,
  output logic        lane_idle,
  output logic        done_valid,
  output logic [15:0] done_tag,
  input  logic        drain_issue,
  input  logic [7:0]  drain_beat,
  output logic        drain_valid,
  output logic [63:0] drain_data,
  input  logic        drain_done
);

  localparam int FIFO_WORDS = 8;
  localparam int CLEAR_CYCLES = 40;

  typedef enum logic [1:0] {
    CLEARING = 2'd0,
    EMPTY    = 2'd1,
    DECODING = 2'd2,
    FINISHED = 2'd3
  } bank_t;

  bank_t       bank_q [2];
  logic [15:0] bank_tag_q [2];
  int          clear_count_q [2];
  logic        holding_q;          // a segment is held, from its first word
  logic        all_words_q;        // its last word has arrived
  logic        active_bank_q;
  int          fifo_count_q;
  int          consume_phase_q;
  int          decode_wait_q;
  logic        oldest_q;           // finished bank the merger drains first
  logic [2:0]  levels_held_q;
  logic [3:0]  planes_held_q;
  logic        seg_ready_q;
  logic        lane_free_q;
  logic        lane_idle_q;
  logic        done_valid_q;
  logic [15:0] done_tag_q;
  logic [DRAIN_LATENCY-1:0] drain_pipe_valid_q;
  logic [7:0]  drain_pipe_beat_q [DRAIN_LATENCY];
  logic [15:0] drain_pipe_tag_q [DRAIN_LATENCY];
  int          next_beat_q;
  logic [15:0] word_tag_q;
  int          word_index_q;
  int          word_count_q;

  function automatic logic [31:0] payload_word(input logic [15:0] tag, input int index);
    return {tag ^ 16'(index), 16'(index * 40503)};
  endfunction

  function automatic logic [63:0] beat_data(input logic [15:0] tag, input logic [7:0] beat);
    return {tag, ~tag, 8'hA5, beat, tag ^ {beat, beat}};
  endfunction

  logic consume;
  logic word_in;
  logic finish;
  logic other_empty;

  assign word_in = disp_valid;
  assign consume = (fifo_count_q > 0) && (consume_phase_q == 0);
  assign other_empty = bank_q[~active_bank_q] == EMPTY;
  // Blocks finish only on a common tick, so that lanes often finish in the same cycle.
  logic [4:0] tick_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= '0;
    end else begin
      tick_q <= tick_q + 5'd1;
    end
  end

  assign finish = holding_q && all_words_q && fifo_count_q == 0 && decode_wait_q == 0 && tick_q == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_q[b] <= CLEARING;
        clear_count_q[b] <= CLEAR_CYCLES;
      end
      holding_q <= 1'b0;
      all_words_q <= 1'b0;
      active_bank_q <= 1'b0;
      fifo_count_q <= 0;
      consume_phase_q <= 0;
      decode_wait_q <= 0;
      oldest_q <= 1'b0;
      seg_ready_q <= 1'b0;
      lane_free_q <= 1'b0;
      lane_idle_q <= 1'b0;
      done_valid_q <= 1'b0;
      drain_pipe_valid_q <= '0;
      next_beat_q <= 0;
    end else begin
      // clearing
      for (int b = 0; b < 2; b++) begin
        if (bank_q[b] == CLEARING) begin
          if (clear_count_q[b] == 0) begin
            bank_q[b] <= EMPTY;
          end else begin
            clear_count_q[b] <= clear_count_q[b] - 1;
          end
        end
      end

      // segment words
      fifo_count_q <= fifo_count_q + int'(word_in) - int'(consume);
      consume_phase_q <= (consume_phase_q + 1) % (2 + LANE % 3);
      if (word_in && !holding_q) begin
        holding_q <= 1'b1;
        all_words_q <= disp_last;
        decode_wait_q <= 20 + 13 * LANE + int'(disp_data[15:12]) * 7 + int'(cfg_planes);
        levels_held_q <= cfg_levels;
        planes_held_q <= cfg_planes;
        if (bank_q[active_bank_q] == EMPTY) begin
          bank_q[active_bank_q] <= DECODING;
          bank_tag_q[active_bank_q] <= disp_data[TAG_MSB:TAG_LSB];
        end else begin
          bank_q[~active_bank_q] <= DECODING;
          bank_tag_q[~active_bank_q] <= disp_data[TAG_MSB:TAG_LSB];
          active_bank_q <= ~active_bank_q;
        end
      end else if (word_in && disp_last) begin
        all_words_q <= 1'b1;
      end
      if (holding_q && decode_wait_q > 0) begin
        decode_wait_q <= decode_wait_q - 1;
      end

      // finish
      done_valid_q <= finish;
      if (finish) begin
        holding_q <= 1'b0;
        bank_q[active_bank_q] <= FINISHED;
        done_tag_q <= bank_tag_q[active_bank_q];
        if (bank_q[~active_bank_q] != FINISHED) begin
          oldest_q <= active_bank_q;
        end
      end

      // drain
      drain_pipe_valid_q[0] <= drain_issue;
      drain_pipe_beat_q[0] <= drain_beat;
      drain_pipe_tag_q[0] <= bank_tag_q[oldest_q];
      for (int j = 1; j < DRAIN_LATENCY; j++) begin
        drain_pipe_valid_q[j] <= drain_pipe_valid_q[j - 1];
        drain_pipe_beat_q[j] <= drain_pipe_beat_q[j - 1];
        drain_pipe_tag_q[j] <= drain_pipe_tag_q[j - 1];
      end
      if (drain_issue) begin
        next_beat_q <= (next_beat_q + 1) % BEATS;
      end
      if (drain_done) begin
        bank_q[oldest_q] <= CLEARING;
        clear_count_q[oldest_q] <= CLEAR_CYCLES;
        oldest_q <= ~oldest_q;
      end

      // status, registered
      seg_ready_q <= (fifo_count_q + int'(word_in) - int'(consume)) <= FIFO_WORDS - 2;
      lane_free_q <= !(holding_q || (word_in && !holding_q)) && !finish && (bank_q[~active_bank_q] == EMPTY || bank_q[active_bank_q] == EMPTY);
      lane_idle_q <= !(holding_q || word_in) && bank_q[0] != FINISHED && bank_q[1] != FINISHED && !finish;
    end
  end

  // PAYLOAD CHECK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index_q <= 0;
    end else if (word_in) begin
      if (word_index_q == 0) begin
        word_tag_q <= disp_data[TAG_MSB:TAG_LSB];
        word_count_q <= int'(disp_data[11:0]);
      end
      word_index_q <= disp_last ? 0 : word_index_q + 1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && word_in && word_index_q == 0) begin
      assert (disp_data[TYPE_MSB:TYPE_LSB] == PKT_SEGMENT) else $error("lane %0d: segment without its header", LANE);
      assert (disp_last == (disp_data[11:0] == 12'd0)) else $error("lane %0d: header last flag", LANE);
    end
    if (rst_n && word_in && word_index_q != 0) begin
      assert (disp_data == payload_word(word_tag_q, word_index_q)) else $error("lane %0d: payload word %0d of %04h is %08h", LANE, word_index_q, word_tag_q, disp_data);
      assert (disp_last == (word_index_q == word_count_q)) else $error("lane %0d: last flag on word %0d of %04h", LANE, word_index_q, word_tag_q);
    end
    if (rst_n) begin
      assert (!word_in || fifo_count_q < FIFO_WORDS) else $error("lane %0d: segment FIFO overflow", LANE);
      assert (!drain_issue || bank_q[oldest_q] == FINISHED) else $error("lane %0d: drain of no finished bank", LANE);
      assert (!drain_issue || int'(drain_beat) == next_beat_q) else $error("lane %0d: beat %0d out of order", LANE, drain_beat);
      assert (!drain_done || (drain_issue && drain_beat == 8'd255)) else $error("lane %0d: drain_done without the last issue", LANE);
      assert (!holding_q || (cfg_levels == levels_held_q && cfg_planes == planes_held_q)) else $error("lane %0d: configuration changed while busy", LANE);
      assert (!(word_in && !holding_q && !lane_free_q)) else $error("lane %0d: segment sent to a lane that is not free", LANE);
      assert (!(word_in && !holding_q && !other_empty && bank_q[active_bank_q] != EMPTY)) else $error("lane %0d: no empty bank", LANE);
    end
  end

  assign seg_ready = seg_ready_q;
  assign lane_free = lane_free_q;
  assign lane_idle = lane_idle_q;
  assign done_valid = done_valid_q;
  assign done_tag = done_tag_q;
  assign drain_valid = drain_pipe_valid_q[DRAIN_LATENCY - 1];
  assign drain_data = beat_data(drain_pipe_tag_q[DRAIN_LATENCY - 1], drain_pipe_beat_q[DRAIN_LATENCY - 1]);

endmodule
