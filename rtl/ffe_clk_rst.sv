// ============================================================================
// ffe_clk_rst.sv : control clock selection and reset synchronizers
// ============================================================================

module ffe_clk_rst (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic s_axi_aresetn,
  output logic clk_cfg_int,
  output logic core_reset_n,
  output logic core_reset_early_n,
  output logic cfg_reset_n
);

  logic core_stage3;

  // ---------------------------------------------------------------- control clock
  ffe_clock_mux u_cfg_mux (
    .clk_func  (clk_cfg),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_cfg_int)
  );

  // ---------------------------------------------------------------- core reset
  ffe_reset_sync u_core_sync (
    .clk      (clk_core),
    .reset_n  (rst_core_n),
    .synced_n (core_reset_early_n)
  );

  // The control port reads the second stage, two edges ahead of the core
  // logic, so that its READY signals are low at every edge of a core reset.
  always_ff @(posedge clk_core) begin
    core_stage3 <= core_reset_early_n;
    core_reset_n <= core_stage3;
  end

  // ---------------------------------------------------------------- control port reset
  ffe_reset_sync u_cfg_sync (
    .clk      (clk_cfg_int),
    .reset_n  (s_axi_aresetn),
    .synced_n (cfg_reset_n)
  );

endmodule
