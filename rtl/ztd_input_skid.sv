// Two-entry skid buffer that registers the compressed input stream at the pins.
module ztd_input_skid (
  input  logic        clk,
  input  logic        rst_n,

  // STREAM FROM THE PINS
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // WORD TO THE PARSER
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  logic        ready_q;
  logic        main_valid_q;
  logic [31:0] main_data_q;
  logic        main_last_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        skid_last_q;

  logic accept;
  logic pop;
  logic main_free;
  logic load_main_from_pins;
  logic load_main_from_skid;
  logic load_skid;
  logic load_skid_data;
  logic main_valid_d;
  logic skid_valid_d;

  // HANDSHAKE
  assign accept = s_axis_tvalid & ready_q;
  assign pop = main_valid_q & out_ready;
  assign main_free = ~main_valid_q | pop;

  // The data registers load from the pins whenever they could take a word, valid or not, so
  // that s_axis_tvalid reaches only the three control flops.
  assign load_main_from_skid = skid_valid_q & main_free;
  assign load_main_from_pins = ~skid_valid_q & main_free;
  assign load_skid = accept & ~main_free;
  assign load_skid_data = ~skid_valid_q & ~main_free;

  assign main_valid_d = skid_valid_q | accept | (main_valid_q & ~pop);
  assign skid_valid_d = (skid_valid_q & ~main_free) | load_skid;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_d;
      main_valid_q <= main_valid_d;
      skid_valid_q <= skid_valid_d;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (load_main_from_skid) begin
      main_data_q <= skid_data_q;
      main_last_q <= skid_last_q;
    end else if (load_main_from_pins) begin
      main_data_q <= s_axis_tdata;
      main_last_q <= s_axis_tlast;
    end
    if (load_skid_data) begin
      skid_data_q <= s_axis_tdata;
      skid_last_q <= s_axis_tlast;
    end
  end

  assign s_axis_tready = ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_data_q;
  assign out_last = main_last_q;

endmodule
