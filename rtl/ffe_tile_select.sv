// ============================================================================
// ffe_tile_select.sv : bit-plane select from one group table
// ============================================================================

module ffe_tile_select
  import ffe_pkg::*;
#(
  parameter bit SIGN_PLANE = 1'b0
)(
  input  logic [ENTRIES*TBL_W-1:0] entries,
  input  logic [2:0]               address,
  output logic [TBL_W-1:0]         operand
);

  localparam int ADDRESSES = ENTRIES + 1;

  logic [TBL_W-1:0] entry;

  // ---------------------------------------------------------------- table read
  // A one-hot decode keeps the fanout of each sample bit low, and address 0
  // reads zero.
  always_comb begin
    entry = '0;
    for (int a = 1; a < ADDRESSES; a++)
      entry = entry | ({TBL_W{address == 3'(a)}} & entries[(a-1)*TBL_W +: TBL_W]);
  end

  // ---------------------------------------------------------------- offset binary form
  // The sign bit is inverted so that the operand is unsigned, which adds 2^11.
  // The sign plane also takes the one's complement to subtract, which needs a
  // further +1. The lane adds one constant that removes both.
  if (SIGN_PLANE) begin : subtract
    assign operand = {entry[TBL_W-1], ~entry[TBL_W-2:0]};
  end else begin : add
    assign operand = {~entry[TBL_W-1], entry[TBL_W-2:0]};
  end

endmodule
