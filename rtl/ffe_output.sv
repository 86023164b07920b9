// ============================================================================
// ffe_output.sv : decision output register
// ============================================================================

module ffe_output
  import ffe_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             core_reset_n,
  input  logic [TILES-1:0][TILE_DEC_W-1:0] tile_dec_data,
  input  logic [TILES-1:0]                 tile_dec_valid,
  output logic [DEC_BITS-1:0]              dec_data,
  output logic                             dec_valid
);

  // ---------------------------------------------------------------- R8
  // Each tile's decisions are masked with that tile's valid.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      dec_data <= '0;
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= tile_dec_valid[0];
      for (int t = 0; t < TILES; t++) begin
        dec_data[t*TILE_DEC_W +: TILE_DEC_W] <= tile_dec_valid[t] ? tile_dec_data[t] : '0;
      end
    end
  end

endmodule
