// ============================================================================
// ffe_tile_slicer.sv : PAM4 slicer with Gray-coded decision
// ============================================================================

module ffe_tile_slicer
  import ffe_pkg::*;
(
  input  logic [SOFT_W-1:0]   soft_value,
  input  logic [THR_BITS-1:0] thresholds,
  output logic [DEC_W-1:0]    decision
);

  logic [THR_COUNT-1:0] above;

  // ---------------------------------------------------------------- threshold compares
  for (genvar k = 0; k < THR_COUNT; k++) begin : compare
    assign above[k] = $signed(soft_value) >= $signed(thresholds[k*SOFT_W +: SOFT_W]);
  end

  // ---------------------------------------------------------------- Gray code
  // The thresholds may come in any order, so the level is the count of
  // compares met. Bit 1 is set for two or three, bit 0 for one or two.
  assign decision[1] = (above[0] & above[1]) | (above[0] & above[2]) | (above[1] & above[2]);
  assign decision[0] = (|above) & ~(&above);

endmodule
