// ============================================================================
// ffe_tile.sv : equalizer tile with six outputs and slicers
// ============================================================================

module ffe_tile
  import ffe_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic [TILE_SMP_W-1:0]  smp_data,
  input  logic                   smp_valid,
  input  logic [TBL_BITS-1:0]    tbl_data,
  input  logic                   tbl_load,
  input  logic [LANE_SEL_W-1:0]  slot_sel,
  input  logic                   soft_load,
  input  logic [THR_BITS-1:0]    thr_data,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_DEC_W-1:0]  dec_data,
  output logic                   dec_valid,
  output logic [SOFT_W-1:0]      soft_data,
  output logic [DEC_W-1:0]       soft_dec,
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int LAST_LANE = TILE_LANES - 1;

  logic [TILE_SMP_W-1:0]                 samples;
  logic [THR_BITS-1:0]                   thresholds;
  logic [LANE_SEL_W-1:0]                 lane_select;
  logic                                  soft_enable;
  logic                                  valid_r3;
  logic                                  valid_r4;
  logic                                  valid_r5;
  logic                                  valid_r6;
  logic [TBL_BITS-1:0]                   entries;
  logic [TILE_LANES-1:0][SOFT_W-1:0]     softs;
  logic [TILE_LANES-1:0][DEC_W-1:0]      decisions;
  logic [LANE_SEL_W-1:0]                 lane;

  // ---------------------------------------------------------------- input registers
  always_ff @(posedge clk_core) begin
    samples <= smp_data;
    thresholds <= thr_data;
    lane_select <= slot_sel;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      soft_enable <= 1'b0;
    end else begin
      soft_enable <= soft_load;
    end
  end

  // ---------------------------------------------------------------- valid pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_r3 <= 1'b0;
      valid_r4 <= 1'b0;
      valid_r5 <= 1'b0;
      valid_r6 <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      valid_r3 <= smp_valid;
      valid_r4 <= valid_r3;
      valid_r5 <= valid_r4;
      valid_r6 <= valid_r5;
      dec_valid <= valid_r6;
    end
  end

  // ---------------------------------------------------------------- group tables
  ffe_tile_table u_table (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .tbl_load   (tbl_load),
    .tbl_data   (tbl_data),
    .entries    (entries)
  );

  // ---------------------------------------------------------------- lanes and slicers
  for (genvar l = 0; l < TILE_LANES; l++) begin : lane_gen
    ffe_tile_lane u_lane (
      .clk_core   (clk_core),
      .window     (samples[l*SMP_W +: TAPS*SMP_W]),
      .entries    (entries),
      .soft_value (softs[l])
    );

    ffe_tile_slicer u_slicer (
      .soft_value (softs[l]),
      .thresholds (thresholds),
      .decision   (decisions[l])
    );
  end

  // ---------------------------------------------------------------- R7 outputs
  // Lane numbers above the last lane do not exist. They select the last lane
  // so that the output stays defined.
  assign lane = (lane_select > LANE_SEL_W'(LAST_LANE)) ? LANE_SEL_W'(LAST_LANE) : lane_select;

  always_ff @(posedge clk_core) begin
    dec_data <= decisions;
  end

  // The soft output is held between loads, so that the top can take it
  // over two cycles.
  always_ff @(posedge clk_core) begin
    if (soft_enable) begin
      soft_data <= softs[lane];
      soft_dec <= decisions[lane];
    end
  end

  // Chains are stitched by the back end.
  assign scan_out = '0;

endmodule
