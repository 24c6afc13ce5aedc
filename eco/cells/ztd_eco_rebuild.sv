// Half-step reconstruction of the four magnitudes of an output beat, at the data pins.
module ztd_eco_rebuild (
  input  logic [59:0] magnitude,         // output data registers, four magnitudes of 15 bits
  input  logic [59:0] pin_data,          // the same bits, at the input of each pin buffer
  input  logic [3:0]  truncation,
  output logic [59:0] rebuilt
);

  logic [14:0] half_step;

  assign half_step = (truncation == 4'd0) ? 15'd0 : 15'd1 << (truncation - 4'd1);

  // A magnitude of zero stays zero, and a nonzero one gets the bit of half a step.
  for (genvar c = 0; c < 4; c++) begin : g_coefficient
    logic nonzero;

    assign nonzero = magnitude[15 * c +: 15] != 15'd0;
    assign rebuilt[15 * c +: 15] = pin_data[15 * c +: 15] | (half_step & {15{nonzero}});
  end

endmodule
