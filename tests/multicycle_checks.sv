// ============================================================================
// multicycle_checks.sv : update loop crossing checks bound into the RTL
// ============================================================================

// Both crossings of the update loop, and A1's select copy, are timed as
// two-cycle paths, so the data that a capture takes must not have changed at
// the edge before it.
// The checks are bound into the RTL and count into the testbench's errors.
// They are compiled only by tests/multicycle_fault.sh, because the sign-off
// bench may not reach inside the design.

// ============================================================================
// Soft return, at A1
// ============================================================================

module ffe_soft_return_check
  import ffe_pkg::*;
(
  input logic                         clk_core,
  input logic                         core_reset_n,
  input logic                         capture,
  input logic [TILE_SEL_W-1:0]        capture_select,
  input logic [TILES-1:0][SOFT_W-1:0] tile_soft,
  input logic [TILES-1:0][DEC_W-1:0]  tile_dec
);

  int                           edge_index  = -1;
  logic                         reset_seen  = 1'b0;
  logic [TILES-1:0][SOFT_W-1:0] soft_before = '0;
  logic [TILES-1:0][DEC_W-1:0]  dec_before  = '0;
  logic [TILE_SEL_W-1:0]        select_before = '0;

  // Every tile is checked, not only the selected one, because all tiles load
  // R7 on the same soft_load.
  always @(posedge clk_core) begin
    edge_index++;
    if (core_reset_n === 1'b0)
      reset_seen = 1'b1;

    if (reset_seen && core_reset_n === 1'b1 && capture === 1'b1) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_soft[tile] !== soft_before[tile] || tile_dec[tile] !== dec_before[tile]) begin
          ffe_tb.errors++;
          $display("MULTICYCLE soft return: tile %0d edge %0d, A1 captures soft_data %0h soft_dec %0h that changed at edge %0d",
                   tile, edge_index, tile_soft[tile], tile_dec[tile], edge_index - 1);
        end
      end
      // A1's select copy is a two-cycle path into slot_soft and slot_dec too.
      if (capture_select !== select_before) begin
        ffe_tb.errors++;
        $display("MULTICYCLE capture select: edge %0d, A1 captures with select %0d that changed at edge %0d",
                 edge_index, capture_select, edge_index - 1);
      end
    end

    soft_before = tile_soft;
    dec_before  = tile_dec;
    select_before = capture_select;
  end

endmodule

// ============================================================================
// Table broadcast, at the ports of each tile
// ============================================================================

module ffe_broadcast_check
  import ffe_pkg::*;
(
  input logic                clk_core,
  input logic                rst_core_n,
  input logic                tbl_load,
  input logic [TBL_BITS-1:0] tbl_data
);

  int                  edge_index  = -1;
  logic                reset_seen  = 1'b0;
  logic [TBL_BITS-1:0] data_before = '0;

  // The table flops also load during reset, where they clear and do not
  // take tbl_data.
  always @(posedge clk_core) begin
    edge_index++;
    if (rst_core_n === 1'b0)
      reset_seen = 1'b1;

    if (reset_seen && rst_core_n === 1'b1 && tbl_load === 1'b1 && tbl_data !== data_before) begin
      ffe_tb.errors++;
      $display("MULTICYCLE table broadcast: %m edge %0d, the tables load tbl_data that changed at edge %0d",
               edge_index, edge_index - 1);
    end

    data_before = tbl_data;
  end

endmodule

// ============================================================================
// Bindings
// ============================================================================

// A name that the RTL no longer has must stop the build. Verilator would
// otherwise make it an implicit net and the check would watch a constant.
`default_nettype none

bind ffe_adapt ffe_soft_return_check u_soft_return_check (
  .clk_core     (clk_core),
  .core_reset_n (core_reset_n),
  .capture      (capture),
  .capture_select (capture_select),
  .tile_soft    (tile_soft),
  .tile_dec     (tile_dec)
);

bind ffe_tile ffe_broadcast_check u_broadcast_check (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .tbl_load   (tbl_load),
  .tbl_data   (tbl_data)
);

`default_nettype wire
