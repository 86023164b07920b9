// ============================================================================
// ffe_tile_compress.sv : carry-save reduction of sum vectors
// ============================================================================

module ffe_tile_compress
  import ffe_pkg::*;
#(
  parameter int INPUTS  = 3,
  parameter int OUTPUTS = 2
)(
  input  logic [INPUTS-1:0][SUM_W-1:0]  vectors_in,
  output logic [OUTPUTS-1:0][SUM_W-1:0] vectors_out
);

  localparam int TRIPLES = INPUTS / 3;
  localparam int SPARE   = INPUTS % 3;
  localparam int REDUCED = 2 * TRIPLES + SPARE;

  // Each instance adds one 3:2 level and instantiates the next, so OUTPUTS
  // must be a count that the reduction passes through. Carries out of bit
  // SUM_W-1 are dropped, because the sum is exact modulo 2^SUM_W.
  if (INPUTS <= OUTPUTS) begin : done
    assign vectors_out = vectors_in;
  end else begin : level
    logic [REDUCED-1:0][SUM_W-1:0] vectors;

    // ---------------------------------------------------------------- full adders
    for (genvar t = 0; t < TRIPLES; t++) begin : adder
      logic [SUM_W-1:0] a;
      logic [SUM_W-1:0] b;
      logic [SUM_W-1:0] c;

      assign a = vectors_in[3*t];
      assign b = vectors_in[3*t+1];
      assign c = vectors_in[3*t+2];

      assign vectors[2*t] = a ^ b ^ c;
      assign vectors[2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // ---------------------------------------------------------------- pass through
    for (genvar s = 0; s < SPARE; s++) begin : spare
      assign vectors[2*TRIPLES+s] = vectors_in[3*TRIPLES+s];
    end

    ffe_tile_compress #(
      .INPUTS  (REDUCED),
      .OUTPUTS (OUTPUTS)
    ) u_next (
      .vectors_in  (vectors),
      .vectors_out (vectors_out)
    );
  end

endmodule
