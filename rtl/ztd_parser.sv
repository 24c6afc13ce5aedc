// Packet parser with the configuration registers, error flags and interrupt.
module ztd_parser #(
  parameter int LANES = ztd_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,

  // WORD FROM THE SKID BUFFER
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic             in_last,
  output logic             in_ready,

  // SEGMENT WORDS TO THE DISPATCHER
  output logic             seg_valid,
  output logic [31:0]      seg_data,
  output logic             seg_last,
  output logic             seg_first,
  input  logic             seg_take,

  // BARRIER
  input  logic             downstream_idle,   // dispatcher, lanes and merger

  // CONFIGURATION
  output logic [2:0]       cfg_levels,
  output logic [3:0]       cfg_planes,
  output logic [LANES-1:0] cfg_enables,

  // FLAGS
  output logic             irq,
  output logic [3:0]       err_flags
);

  import ztd_pkg::TYPE_MSB;
  import ztd_pkg::TYPE_LSB;
  import ztd_pkg::PKT_SEGMENT;
  import ztd_pkg::PKT_CONFIG;
  import ztd_pkg::PKT_SCENE_END;
  import ztd_pkg::CFG_LEVELS_MSB;
  import ztd_pkg::CFG_LEVELS_LSB;
  import ztd_pkg::CFG_PLANES_MSB;
  import ztd_pkg::CFG_PLANES_LSB;
  import ztd_pkg::CFG_ENABLES_LSB;
  import ztd_pkg::RESET_LEVELS;
  import ztd_pkg::RESET_PLANES;
  import ztd_pkg::FLAG_UNKNOWN;
  import ztd_pkg::FLAG_REJECTED;
  import ztd_pkg::FLAG_EMPTY_SEGMENT;
  import ztd_pkg::FLAG_LONG_PACKET;

  typedef enum logic [1:0] {
    HEAD    = 2'd0,
    SEGMENT = 2'd1,
    DROP    = 2'd2
  } state_t;

  localparam logic [LANES-1:0] ALL_LANES = {LANES{1'b1}};

  state_t           state_q;
  logic             seg_space_q;       // the spare entry is empty
  logic             seg_valid_q;
  logic [31:0]      seg_data_q;
  logic             seg_last_q;
  logic             seg_first_q;
  logic             spare_valid_q;
  logic [31:0]      spare_data_q;
  logic             spare_last_q;
  logic             spare_first_q;
  logic [2:0]       levels_q;
  logic [3:0]       planes_q;
  logic [LANES-1:0] enables_q;
  logic [3:0]       flags_q;
  logic             scene_done_q;
  logic             irq_q;
  logic             idle_q;

  // DECODE
  logic [3:0]       head_type;
  logic             is_segment;
  logic             is_config;
  logic             is_scene_end;
  logic             is_barrier;
  logic [2:0]       new_levels;
  logic [3:0]       new_planes;
  logic [LANES-1:0] new_enables;
  logic             config_good;

  assign head_type = in_data[TYPE_MSB:TYPE_LSB];
  assign is_segment = head_type == PKT_SEGMENT;
  assign is_config = head_type == PKT_CONFIG;
  assign is_scene_end = head_type == PKT_SCENE_END;
  assign is_barrier = is_config | is_scene_end;

  assign new_levels = in_data[CFG_LEVELS_MSB:CFG_LEVELS_LSB];
  assign new_planes = in_data[CFG_PLANES_MSB:CFG_PLANES_LSB];
  assign new_enables = in_data[CFG_ENABLES_LSB +: LANES];
  assign config_good = (new_levels >= 3'd1) & (new_levels <= 3'd5) & (new_planes != 4'd0) & (new_enables != '0);

  // TAKE
  logic seg_empty;
  logic barrier_ready;
  logic take;
  logic take_head;
  logic take_segment_word;
  logic apply_config;
  logic reject_config;
  logic finish_scene;

  assign seg_empty = ~seg_valid_q & ~spare_valid_q;
  assign barrier_ready = idle_q & seg_empty;

  always_comb begin
    case (state_q)
      HEAD:    in_ready = is_segment ? seg_space_q : (is_barrier ? barrier_ready : 1'b1);
      SEGMENT: in_ready = seg_space_q;
      default: in_ready = 1'b1;
    endcase
  end

  assign take = in_valid & in_ready;
  assign take_head = take & (state_q == HEAD);
  assign take_segment_word = take & ((state_q == SEGMENT) | (state_q == HEAD & is_segment));
  assign apply_config = take_head & is_config & config_good;
  assign reject_config = take_head & is_config & ~config_good;
  assign finish_scene = take_head & is_scene_end;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HEAD;
    end else if (take) begin
      if (in_last) begin
        state_q <= HEAD;
      end else if (state_q == HEAD) begin
        state_q <= is_segment ? SEGMENT : DROP;
      end
    end
  end

  // SEGMENT OUTPUT BUFFER
  // Two entries with a registered space flag, so that the lane status behind seg_take ends
  // here and never reaches the input skid buffer.
  logic seg_free;
  logic load_seg_from_spare;
  logic load_seg_from_input;
  logic load_spare;
  logic spare_valid_d;

  assign seg_free = ~seg_valid_q | seg_take;
  assign load_seg_from_spare = spare_valid_q & seg_free;
  assign load_seg_from_input = take_segment_word & seg_free & ~spare_valid_q;
  assign load_spare = take_segment_word & ~seg_free;
  assign spare_valid_d = (spare_valid_q & ~seg_free) | load_spare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      seg_space_q <= 1'b0;
    end else begin
      seg_valid_q <= spare_valid_q | take_segment_word | (seg_valid_q & ~seg_take);
      spare_valid_q <= spare_valid_d;
      seg_space_q <= ~spare_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (load_seg_from_spare) begin
      seg_data_q <= spare_data_q;
      seg_last_q <= spare_last_q;
      seg_first_q <= spare_first_q;
    end else if (load_seg_from_input) begin
      seg_data_q <= in_data;
      seg_last_q <= in_last;
      seg_first_q <= state_q == HEAD;
    end
    if (load_spare) begin
      spare_data_q <= in_data;
      spare_last_q <= in_last;
      spare_first_q <= state_q == HEAD;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      levels_q <= RESET_LEVELS;
      planes_q <= RESET_PLANES;
      enables_q <= ALL_LANES;
    end else if (apply_config) begin
      levels_q <= new_levels;
      planes_q <= new_planes;
      enables_q <= new_enables;
    end
  end

  // FLAGS AND INTERRUPT
  logic [3:0] flags_set;
  logic [3:0] flags_d;
  logic       scene_done_d;

  assign flags_set[FLAG_UNKNOWN] = take_head & ~is_segment & ~is_barrier;
  assign flags_set[FLAG_REJECTED] = reject_config;
  assign flags_set[FLAG_EMPTY_SEGMENT] = take_head & is_segment & in_last;
  assign flags_set[FLAG_LONG_PACKET] = take_head & is_barrier & ~in_last;

  // A flag raised by the packet that clears the flags survives the clear.
  assign flags_d = (apply_config ? 4'b0000 : flags_q) | flags_set;
  assign scene_done_d = finish_scene | (scene_done_q & ~apply_config);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= 4'b0000;
      scene_done_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      flags_q <= flags_d;
      scene_done_q <= scene_done_d;
      irq_q <= (flags_d != 4'b0000) | scene_done_d;
    end
  end

  // BARRIER IDLE
  // The idle register lags by one cycle, so it also takes the segment output buffer: a word
  // that leaves it is already on the dispatch bus when the register is next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= downstream_idle & seg_empty;
    end
  end

  // OUTPUTS
  assign seg_valid = seg_valid_q;
  assign seg_data = seg_data_q;
  assign seg_last = seg_last_q;
  assign seg_first = seg_first_q;
  assign cfg_levels = levels_q;
  assign cfg_planes = planes_q;
  assign cfg_enables = enables_q;
  assign irq = irq_q;
  assign err_flags = flags_q;

endmodule
