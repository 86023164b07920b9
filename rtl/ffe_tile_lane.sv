// ============================================================================
// ffe_tile_lane.sv : one distributed-arithmetic equalizer output
// ============================================================================

module ffe_tile_lane
  import ffe_pkg::*;
(
  input  logic                   clk_core,
  input  logic [TAPS*SMP_W-1:0]  window,
  input  logic [TBL_BITS-1:0]    entries,
  output logic [SOFT_W-1:0]      soft_value
);

  // ---------------------------------------------------------------- sizes
  localparam int PLANES   = SMP_W;
  localparam int OPERANDS = GROUPS * PLANES + 1;
  localparam int GROUP_W  = ENTRIES * TBL_W;
  localparam int HIGH_W   = SUM_W - SOFT_SHIFT - SOFT_W + 1;

  // Two 3:2 levels follow the selects before R4. The rest of the tree goes
  // between R4 and R5, because that stage has no select or fanout delay.
  localparam int LEVEL1_VECTORS = 2 * (OPERANDS / 3) + OPERANDS % 3;
  localparam int R4_VECTORS     = 2 * (LEVEL1_VECTORS / 3) + LEVEL1_VECTORS % 3;

  // Each group gives -63 * 2^11 for its inverted sign bits and +32 for the
  // one's complement of its sign plane.
  localparam int OFFSET = GROUPS * (2**(PLANES-1) - (2**PLANES - 1) * 2**(TBL_W-1));

  logic [OPERANDS-1:0][SUM_W-1:0]   operands;
  logic [R4_VECTORS-1:0][SUM_W-1:0] front;
  logic [R4_VECTORS-1:0][SUM_W-1:0] r4_vectors;
  logic [1:0][SUM_W-1:0]            back;
  logic [1:0][SUM_W-1:0]            r5_vectors;
  logic [SUM_W-1:0]                 total;
  logic [HIGH_W-1:0]                high;
  logic                             in_range;
  logic [SOFT_W-1:0]                saturated;
  logic [SOFT_W-1:0]                limited;

  // ---------------------------------------------------------------- bit-plane selects
  // Window sample TAPS-1-m is x_(l-m), and group g takes taps 3g to 3g+2.
  for (genvar b = 0; b < PLANES; b++) begin : plane
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [2:0]       address;
      logic [TBL_W-1:0] operand;

      for (genvar i = 0; i < 3; i++) begin : tap
        assign address[i] = window[(TAPS-1-3*g-i)*SMP_W + b];
      end

      ffe_tile_select #(
        .SIGN_PLANE (b == PLANES - 1)
      ) u_select (
        .entries (entries[g*GROUP_W +: GROUP_W]),
        .address (address),
        .operand (operand)
      );

      assign operands[b*GROUPS+g] = SUM_W'(operand) << b;
    end
  end

  assign operands[OPERANDS-1] = SUM_W'(OFFSET);

  // ---------------------------------------------------------------- R4 first levels
  ffe_tile_compress #(
    .INPUTS  (OPERANDS),
    .OUTPUTS (R4_VECTORS)
  ) u_front (
    .vectors_in  (operands),
    .vectors_out (front)
  );

  always_ff @(posedge clk_core) begin
    r4_vectors <= front;
  end

  // ---------------------------------------------------------------- R5 two vectors
  ffe_tile_compress #(
    .INPUTS  (R4_VECTORS),
    .OUTPUTS (2)
  ) u_back (
    .vectors_in  (r4_vectors),
    .vectors_out (back)
  );

  always_ff @(posedge clk_core) begin
    r5_vectors <= back;
  end

  // ---------------------------------------------------------------- R6 add and saturate
  assign total = r5_vectors[0] + r5_vectors[1];
  assign high = total[SUM_W-1:SOFT_SHIFT+SOFT_W-1];
  assign in_range = (high == '0) || (high == '1);
  assign saturated = {total[SUM_W-1], {(SOFT_W-1){~total[SUM_W-1]}}};
  assign limited = in_range ? total[SOFT_SHIFT +: SOFT_W] : saturated;

  always_ff @(posedge clk_core) begin
    soft_value <= limited;
  end

endmodule
