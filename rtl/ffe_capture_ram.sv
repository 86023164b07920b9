// ============================================================================
// ffe_capture_ram.sv : 256x64 capture memory wrapper
// ============================================================================

module ffe_capture_ram
  import ffe_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [CAP_ADDR_W-1:0] address,
  input  logic [CAP_WORD_W-1:0] write_data,
  output logic [CAP_WORD_W-1:0] read_data
);

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
