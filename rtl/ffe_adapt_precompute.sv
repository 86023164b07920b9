// ============================================================================
// ffe_adapt_precompute.sv : slot samples, step shift and sample sums
// ============================================================================

module ffe_adapt_precompute
  import ffe_pkg::*;
(
  input  logic                                        clk_core,
  input  logic                                        core_reset_n,
  input  logic                                        scan_en,
  input  logic [WINDOW*SMP_W-1:0]                     window,
  input  logic                                        tick,
  input  logic                                        sum_phase,
  input  logic [TILE_SEL_W-1:0]                       slot_tile,
  input  logic [LANE_SEL_W-1:0]                       slot_lane,
  input  logic                                        fresh,
  input  logic [STEP_W-1:0]                           step,
  output logic [TILE_SEL_W-1:0]                       tile_select,
  output logic [LANE_SEL_W-1:0]                       lane_select,
  output logic                                        slot_fresh,
  output logic [GROUPS-1:0][ENTRIES-1:0][DELTA_W-1:0] deltas
);

  localparam int SHIFT_W = SMP_W + STEP_MAX;

  logic                                  slot_clk;
  logic                                  sum_clk;
  logic [TILE_SMP_W-1:0]                 tile_window;
  logic [TILE_SMP_W-1:0]                 slot_window;
  logic [STEP_W-1:0]                     slot_step;
  logic [TAPS-1:0][SMP_W-1:0]            taps_in;
  logic [TAPS-1:0][SHIFT_W-1:0]          shifted;

  // ---------------------------------------------------------------- tick edge E
  always_comb begin
    tile_window = '0;
    for (int t = 0; t < TILES; t++) begin
      if (slot_tile == TILE_SEL_W'(t)) begin
        tile_window = window[t*TILE_LANES*SMP_W +: TILE_SMP_W];
      end
    end
  end

  ffe_clock_gate u_slot_gate (
    .clk       (clk_core),
    .enable    (tick || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_window <= tile_window;
    tile_select <= slot_tile;
    lane_select <= slot_lane;
    slot_step <= step;
  end

  always_ff @(posedge slot_clk) begin
    if (!core_reset_n) begin
      slot_fresh <= 1'b0;
    end else begin
      slot_fresh <= fresh;
    end
  end

  // ---------------------------------------------------------------- E+1 and E+2
  // x_(j-m) is sample HIST+lane-m of the tile window.
  always_comb begin
    taps_in = '0;
    for (int m = 0; m < TAPS; m++) begin
      for (int l = 0; l < TILE_LANES; l++) begin
        if (lane_select == LANE_SEL_W'(l)) begin
          taps_in[m] = slot_window[(HIST+l-m)*SMP_W +: SMP_W];
        end
      end
    end
  end

  // The step shift is applied to the twelve samples ahead of the sums, which
  // gives the same sums with fewer shifters. Both stages load at E+1 and
  // E+2, the shift is right from E+1 and the sums from E+2.
  ffe_clock_gate u_sum_gate (
    .clk       (clk_core),
    .enable    (sum_phase || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int m = 0; m < TAPS; m++) begin
      shifted[m] <= SHIFT_W'($signed(taps_in[m])) << slot_step;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group_gen
    for (genvar a = 1; a <= ENTRIES; a++) begin : entry_gen
      logic [DELTA_W-1:0] sum;

      always_ff @(posedge sum_clk) begin
        sum <= (a[0] ? DELTA_W'($signed(shifted[3*g])) : '0)
             + (a[1] ? DELTA_W'($signed(shifted[3*g+1])) : '0)
             + (a[2] ? DELTA_W'($signed(shifted[3*g+2])) : '0);
      end

      assign deltas[g][a-1] = sum;
    end
  end

endmodule
