// ============================================================================
// ffe_tile_table.sv : gated flops holding the group tables
// ============================================================================

module ffe_tile_table
  import ffe_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                tbl_load,
  input  logic [TBL_BITS-1:0] tbl_data,
  output logic [TBL_BITS-1:0] entries
);

  logic load_enable;
  logic table_clk;

  // ---------------------------------------------------------------- clock gate
  // The gate is forced open during reset, so that the tables clear at every
  // reset edge without depending on tbl_data, which is a two-cycle path.
  assign load_enable = tbl_load | ~rst_core_n;

  ffe_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (load_enable),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  // ---------------------------------------------------------------- table flops
  always_ff @(posedge table_clk) begin
    if (!rst_core_n) begin
      entries <= '0;
    end else begin
      entries <= tbl_data;
    end
  end

endmodule
