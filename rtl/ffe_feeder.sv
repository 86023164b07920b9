// ============================================================================
// ffe_feeder.sv : input register and sample window
// ============================================================================

module ffe_feeder
  import ffe_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    core_reset_n,
  input  logic [BEAT_W-1:0]       smp_data,
  input  logic                    smp_valid,
  output logic [BEAT_W-1:0]       r1_data,
  output logic                    r1_valid,
  output logic [WINDOW*SMP_W-1:0] window,
  output logic                    window_valid
);

  // ---------------------------------------------------------------- R1
  always_ff @(posedge clk_core) begin
    r1_data <= smp_data;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= smp_valid;
    end
  end

  // ---------------------------------------------------------------- R2
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      window <= '0;
      window_valid <= 1'b0;
    end else begin
      window_valid <= r1_valid;
      // history below, newest beat above
      if (r1_valid) begin
        window <= {r1_data, window[LANES*SMP_W +: HIST*SMP_W]};
      end
    end
  end

endmodule
