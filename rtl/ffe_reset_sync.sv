// ============================================================================
// ffe_reset_sync.sv : two-stage reset synchronizer
// ============================================================================

module ffe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic synced_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    synced_n <= first_stage;
  end

endmodule
