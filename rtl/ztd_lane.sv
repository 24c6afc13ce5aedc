// Decode lane: segment FIFO, arithmetic decoder, tree walker, refinement unit and bank control.
module ztd_lane #(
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

  import ztd_pkg::*;

  typedef enum logic [1:0] {
    LANE_IDLE    = 2'd0,
    LANE_FILL    = 2'd1,
    LANE_RUN     = 2'd2,
    LANE_DISCARD = 2'd3
  } lane_state_t;

  // CLOCK GATE
  logic gclk;
  logic gate_enable;
  logic busy;
  logic busy_q;

  ztd_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // SEGMENT FIFO
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_last;
  logic        fifo_empty;
  logic        fifo_pop;
  logic        bitbuf_pop;

  ztd_lane_fifo u_fifo (
    .clk       (gclk),
    .rst_n     (rst_n),
    .wr_valid  (disp_valid),
    .wr_data   (disp_data),
    .wr_last   (disp_last),
    .rd_pop    (fifo_pop),
    .rd_valid  (fifo_valid),
    .rd_data   (fifo_data),
    .rd_last   (fifo_last),
    .empty     (fifo_empty),
    .seg_ready (seg_ready)
  );

  // SEGMENT CONTROL
  lane_state_t state_q;
  logic [2:0]  levels_q;
  logic [3:0]  planes_q;
  logic [4:0]  ll_size;
  logic [8:0]  roots;
  logic [15:0] tag_q;
  logic        header_take;
  logic        decoder_start;
  logic        walker_finished;
  logic        block_done;
  logic        ended;
  logic        window_ok;
  logic [8:0]  window;
  logic        free_bank;
  logic        full_bank;
  logic        banks_busy;

  assign ll_size = 5'd1 << (3'd5 - levels_q);
  assign roots = 9'd1 << (4'd10 - {cfg_levels, 1'b0});
  assign header_take = (state_q == LANE_IDLE) && fifo_valid && free_bank;
  assign decoder_start = (state_q == LANE_FILL) && window_ok;
  assign block_done = (state_q == LANE_RUN) && walker_finished;

  always_comb begin
    fifo_pop = 1'b0;
    case (state_q)
      LANE_IDLE: fifo_pop = header_take;
      LANE_DISCARD: fifo_pop = !ended && fifo_valid;
      default: fifo_pop = bitbuf_pop;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= LANE_IDLE;
      levels_q <= RESET_LEVELS;
      planes_q <= RESET_PLANES;
      tag_q <= '0;
      done_valid <= 1'b0;
      done_tag <= '0;
      lane_free <= 1'b0;
      lane_idle <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      done_valid <= block_done;
      if (block_done) begin
        done_tag <= tag_q;
      end
      case (state_q)
        LANE_IDLE: begin
          if (header_take) begin
            state_q <= LANE_FILL;
            tag_q <= fifo_data[TAG_MSB:TAG_LSB];
            levels_q <= cfg_levels;
            planes_q <= cfg_planes;
          end
        end
        LANE_FILL: begin
          if (decoder_start) begin
            state_q <= LANE_RUN;
          end
        end
        LANE_RUN: begin
          if (walker_finished) begin
            state_q <= LANE_DISCARD;
          end
        end
        default: begin
          if (ended || (fifo_valid && fifo_last)) begin
            state_q <= LANE_IDLE;
          end
        end
      endcase
      lane_free <= (state_q == LANE_IDLE) && !header_take && free_bank && fifo_empty && !disp_valid;
      lane_idle <= (state_q == LANE_IDLE) && fifo_empty && !disp_valid && !full_bank;
      busy_q <= busy;
    end
  end

  // Registers only change while the lane works, or for one edge after, when the output flags
  // take their idle values. The clock also runs in reset, so that a simulator that sees no
  // reset edge at time zero still clears the lane.
  assign busy = (state_q != LANE_IDLE) || !fifo_empty || disp_valid || banks_busy || drain_issue
                || drain_done || done_valid;
  assign gate_enable = busy || busy_q || !rst_n;

  // BIT BUFFER
  logic       consume;
  logic       decide;
  logic       lps;
  logic [2:0] lps_consumed;
  logic [2:0] mps_consumed;

  assign consume = decoder_start || decide;

  ztd_lane_bitbuf u_bitbuf (
    .clk           (gclk),
    .rst_n         (rst_n),
    .begin_segment (header_take),
    .header_last   (fifo_last),
    .fill_enable   ((state_q == LANE_FILL) || (state_q == LANE_RUN)),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_last     (fifo_last),
    .fifo_pop      (bitbuf_pop),
    .consume       (consume),
    .consume_lps   (lps),
    .lps_count     (decoder_start ? 4'd9 : {1'b0, lps_consumed}),
    .mps_count     (decoder_start ? 4'd9 : {1'b0, mps_consumed}),
    .window        (window),
    .window_ok     (window_ok),
    .ended         (ended)
  );

  // ARITHMETIC DECODER
  logic       load;
  logic [4:0] cand0;
  logic [4:0] cand1;
  logic [20:0] cand0_hot;
  logic [20:0] cand1_hot;
  logic       bin;
  logic [4:0] cur_ctx;

  ztd_arith_decoder u_decoder (
    .clk       (gclk),
    .rst_n     (rst_n),
    .start     (decoder_start),
    .init_bits (window),
    .decide    (decide),
    .load      (load),
    .cand0     (cand0),
    .cand1     (cand1),
    .cand0_hot (cand0_hot),
    .cand1_hot (cand1_hot),
    .window    (window[8:3]),
    .bin       (bin),
    .lps       (lps),
    .lps_consumed (lps_consumed),
    .mps_consumed (mps_consumed),
    .cur_ctx   (cur_ctx)
  );

  // COEFFICIENT PASS ORDER
  logic             item_pop;
  logic [1:0]       item_taken;
  logic [1:0]       item_ready;
  logic [1:0]       item_parity;
  logic [1:0][9:0]  item_position;
  logic [1:0][2:0]  item_level;
  logic [1:0][15:0] item_value;
  logic [3:0]       gen_plane;
  logic             gen_done;
  logic [3:0]       walker_plane;
  logic             split_set;
  logic [7:0]       split_node;
  logic             rd_valid;
  logic [8:0]       rd_addr;
  logic [31:0]      rd_data;
  logic             commit_valid;
  logic [9:0]       commit_position;
  logic [15:0]      commit_value;
  logic             write_valid;
  logic [9:0]       write_position;
  logic [8:0]       write_addr;
  logic [3:0]       write_mask;
  logic [31:0]      write_data;

  ztd_lane_coefgen u_coefgen (
    .clk                    (gclk),
    .rst_n                  (rst_n),
    .start                  (header_take),
    .stop                   (block_done),
    .top_plane              (cfg_planes - 1'b1),
    .levels                 (levels_q),
    .ll_size                (ll_size),
    .walker_plane           (walker_plane),
    .split_set              (split_set),
    .split_node             (split_node),
    .rd_valid               (rd_valid),
    .rd_addr                (rd_addr),
    .rd_data                (rd_data),
    .write_pending          (write_valid),
    .write_pending_position (write_position),
    .commit_valid           (commit_valid),
    .commit_position        (commit_position),
    .commit_value           (commit_value),
    .pop                    (item_pop),
    .item_taken             (item_taken),
    .item_ready             (item_ready),
    .item_parity            (item_parity),
    .item_position          (item_position),
    .item_level             (item_level),
    .item_value             (item_value),
    .gen_plane              (gen_plane),
    .gen_done               (gen_done)
  );

  // LIST OF INSIGNIFICANT SETS
  logic             list_pop;
  logic             head_valid;
  logic [12:0]      head_entry;
  logic             second_valid;
  logic [12:0]      second_entry;
  logic [8:0]       list_length;
  logic             push_room;
  logic [2:0]       push_count;
  logic [5:0][12:0] push_entry;

  ztd_lane_list u_list (
    .clk          (gclk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (header_take || block_done),
    .roots        (header_take ? roots : 9'd0),
    .ll_size      (ll_size),
    .push_count   (push_count),
    .push_entry   (push_entry),
    .pop          (list_pop),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .second_valid (second_valid),
    .second_entry (second_entry),
    .length       (list_length),
    .push_room    (push_room)
  );

  // TREE WALKER
  logic        is_sign;
  logic        is_refine;
  logic [9:0]  cur_position;
  logic [15:0] cur_value;

  ztd_lane_walker u_walker (
    .clk             (gclk),
    .rst_n           (rst_n),
    .start           (decoder_start),
    .levels          (levels_q),
    .planes          (planes_q),
    .ll_size         (ll_size),
    .bin             (bin),
    .bits_ok         (window_ok),
    .decide          (decide),
    .load            (load),
    .cand0           (cand0),
    .cand1           (cand1),
    .cand0_hot       (cand0_hot),
    .cand1_hot       (cand1_hot),
    .item_taken      (item_taken),
    .item_ready      (item_ready),
    .item_parity     (item_parity),
    .item_position   (item_position),
    .item_level      (item_level),
    .item_value      (item_value),
    .gen_plane       (gen_plane),
    .gen_done        (gen_done),
    .item_pop        (item_pop),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .second_valid    (second_valid),
    .second_entry    (second_entry),
    .list_length     (list_length),
    .push_room       (push_room),
    .list_pop        (list_pop),
    .push_count      (push_count),
    .push_entry      (push_entry),
    .split_set       (split_set),
    .split_node      (split_node),
    .is_sign         (is_sign),
    .is_refine       (is_refine),
    .position        (cur_position),
    .value           (cur_value),
    .plane           (walker_plane),
    .commit_valid    (commit_valid),
    .commit_position (commit_position),
    .commit_value    (commit_value),
    .finished        (walker_finished)
  );

  // REFINEMENT UNIT
  ztd_lane_refine u_refine (
    .clk             (gclk),
    .rst_n           (rst_n),
    .clear           (header_take),
    .decide          (decide),
    .bin             (bin),
    .is_sign         (is_sign),
    .is_refine       (is_refine),
    .position        (cur_position),
    .value           (cur_value),
    .plane           (walker_plane),
    .commit_valid    (commit_valid),
    .commit_position (commit_position),
    .commit_value    (commit_value),
    .write_valid     (write_valid),
    .write_position  (write_position),
    .write_addr      (write_addr),
    .write_mask      (write_mask),
    .write_data      (write_data)
  );

  // BANK CONTROL
  ztd_lane_banks u_banks (
    .clk         (gclk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .block_start (header_take),
    .block_done  (block_done),
    .free_bank   (free_bank),
    .full_bank   (full_bank),
    .busy        (banks_busy),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .wr_valid    (write_valid),
    .wr_addr     (write_addr),
    .wr_mask     (write_mask),
    .wr_data     (write_data),
    .drain_issue (drain_issue),
    .drain_beat  (drain_beat),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_done  (drain_done)
  );

endmodule
