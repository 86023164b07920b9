// ============================================================================
// ffe_adapt.sv : sign-error LMS adaptation and table broadcast
// ============================================================================

module ffe_adapt
  import ffe_pkg::*;
#(
  localparam int GROUP_W = $clog2(GROUPS)
)
(
  input  logic                         clk_core,
  input  logic                         core_reset_n,
  input  logic                         scan_en,
  input  logic [WINDOW*SMP_W-1:0]      window,
  input  logic                         window_load,
  input  logic [TILES-1:0][SOFT_W-1:0] tile_soft,
  input  logic [TILES-1:0][DEC_W-1:0]  tile_dec,
  output logic [LANE_SEL_W-1:0]        slot_sel,
  output logic [TBL_BITS-1:0]          tbl_data,
  output logic                         tbl_load,
  output logic                         soft_load,

  input  logic                         adapt_enable,
  input  logic                         freeze,
  input  logic [STEP_W-1:0]            step,
  input  logic [SOFT_W-1:0]            error_threshold,
  input  logic [REF_COUNT*SOFT_W-1:0]  references,
  output logic                         update_applied,

  input  logic                         master_write,
  input  logic [GROUP_W-1:0]           master_write_group,
  input  logic [2:0]                   master_write_entry,
  input  logic [MASTER_W-1:0]          master_write_data,
  input  logic                         master_read,
  input  logic [GROUP_W-1:0]           master_read_group,
  input  logic [2:0]                   master_read_entry,
  output logic [MASTER_W-1:0]          master_read_data
);

  localparam int                 CMP_W       = ERR_W + 1;
  localparam int                 PHASE_W     = $clog2(UPDATE_PERIOD);
  localparam logic [PHASE_W-1:0] TICK_PHASE  = PHASE_W'(UPDATE_PERIOD - 1);
  localparam logic [PHASE_W-1:0] SUM_PHASE     = PHASE_W'(1);
  localparam logic [PHASE_W-1:0] HOLD_PHASE    = PHASE_W'(1);
  localparam logic [PHASE_W-1:0] CAPTURE_PHASE = PHASE_W'(5);
  localparam logic [PHASE_W-1:0] STROBE_PHASE  = CAPTURE_PHASE - PHASE_W'(1);
  localparam logic [PHASE_W-1:0] ERROR_PHASE   = PHASE_W'(6);

  logic [PHASE_W-1:0]                            phase;
  logic                                          tick;
  logic [TILE_SEL_W-1:0]                         slot_tile;
  logic [LANE_SEL_W-1:0]                         slot_lane;
  logic                                          fresh;
  logic [TILE_SEL_W-1:0]                         tile_select;
  logic [TILE_SEL_W-1:0]                         capture_select;
  logic                                          capture;
  logic                                          slot_fresh;
  logic [GROUPS-1:0][ENTRIES-1:0][DELTA_W-1:0]   deltas;
  logic [SOFT_W-1:0]                             slot_soft;
  logic [DEC_W-1:0]                              slot_dec;
  logic [1:0]                                    level;
  logic [SOFT_W-1:0]                             reference;
  logic [ERR_W-1:0]                              error;
  logic [CMP_W-1:0]                              above;
  logic [CMP_W-1:0]                              below;
  logic                                          apply;
  logic                                          negative;
  logic [GROUPS-1:0][ENTRIES-1:0][MASTER_W-1:0]  masters;
  logic [GROUPS*ENTRIES*MASTER_W-1:0]            master_bits;
  logic                                          changed;
  logic                                          send;
  logic                                          sent;
  logic                                          pending;
  logic                                          broadcast_clk;

  // ---------------------------------------------------------------- tick and slot
  // The phase is 0 after the tick edge E and k after edge E+k.
  assign tick = (phase == TICK_PHASE);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      phase <= '0;
      slot_tile <= '0;
      slot_lane <= '0;
      fresh <= 1'b0;
    end else begin
      phase <= tick ? '0 : phase + 1'b1;
      fresh <= window_load || (fresh && !tick);
      if (tick) begin
        if (slot_lane == LANE_SEL_W'(TILE_LANES - 1)) begin
          slot_lane <= '0;
          slot_tile <= slot_tile + 1'b1;
        end else begin
          slot_lane <= slot_lane + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- E to E+2
  ffe_adapt_precompute u_precompute (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .window       (window),
    .tick         (tick),
    .sum_phase    (phase <= SUM_PHASE),
    .slot_tile    (slot_tile),
    .slot_lane    (slot_lane),
    .fresh        (fresh),
    .step         (step),
    .tile_select  (tile_select),
    .lane_select  (slot_sel),
    .slot_fresh   (slot_fresh),
    .deltas       (deltas)
  );

  // ---------------------------------------------------------------- soft return
  // The tiles register soft_load at E+3 and load their soft output at E+4,
  // then hold it to the next tick. A1 takes it at E+6, so the return
  // crossing is a two-cycle path (multicycle in the SDC).
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      soft_load <= 1'b0;
    end else begin
      soft_load <= (phase == HOLD_PHASE);
    end
  end

  // ---------------------------------------------------------------- A1
  // A1 selects with its own copy of the tile select, which the placer keeps
  // beside the select mux. Driven from the sample-sum logic in the west
  // strip, the select missed setup at global route by up to 190 ps. The copy
  // loads at E+1, one edge after the tile select, and holds to the next
  // E+1, so its path to slot_soft and slot_dec is a two-cycle path
  // (multicycle in the SDC). The capture strobe is a register of its own,
  // set after E+5 only, so that the phase decode stays out of the capture
  // path.
  always_ff @(posedge clk_core) begin
    capture_select <= tile_select;
    capture <= (phase == STROBE_PHASE);
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      slot_soft <= tile_soft[capture_select];
      slot_dec <= tile_dec[capture_select];
    end
  end

  // ---------------------------------------------------------------- A2
  // |e| >= Te is taken as (e - Te >= 0) or (e + Te - 1 < 0), two sums that
  // need no absolute value and no second adder in series. The apply flag is
  // set only at E+7, so A3 acts at E+8 alone.
  assign level = {slot_dec[1], slot_dec[1] ^ slot_dec[0]};
  assign reference = references[level*SOFT_W +: SOFT_W];
  assign error = ERR_W'($signed(reference)) - ERR_W'($signed(slot_soft));
  assign above = CMP_W'($signed(reference)) - CMP_W'($signed(slot_soft)) - CMP_W'(error_threshold);
  assign below = CMP_W'($signed(reference)) + CMP_W'($signed(~slot_soft)) + CMP_W'(error_threshold);

  always_ff @(posedge clk_core) begin
    negative <= error[ERR_W-1];
    apply <= (phase == ERROR_PHASE) && slot_fresh && (!above[CMP_W-1] || below[CMP_W-1]);
  end

  // ---------------------------------------------------------------- A3
  assign update_applied = apply && adapt_enable && !freeze;

  ffe_adapt_master u_master (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .update       (update_applied),
    .negative     (negative),
    .deltas       (deltas),
    .write        (master_write),
    .write_group  (master_write_group),
    .write_entry  (master_write_entry),
    .write_data   (master_write_data),
    .read         (master_read),
    .read_group   (master_read_group),
    .read_entry   (master_read_entry),
    .read_data    (master_read_data),
    .masters      (masters),
    .changed      (changed)
  );

  // ---------------------------------------------------------------- A4
  // A send loads the broadcast register, and tbl_load follows one edge
  // later, so the tiles take tbl_data two edges after it changed (multicycle
  // in the SDC). No send follows another directly: a change that meets a
  // send waits one edge in pending.
  assign master_bits = masters;
  assign send = (changed || pending) && !sent;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      sent <= 1'b0;
      pending <= 1'b0;
      tbl_load <= 1'b0;
    end else begin
      sent <= send;
      pending <= (changed || pending) && !send;
      tbl_load <= sent;
    end
  end

  ffe_clock_gate u_broadcast_gate (
    .clk       (clk_core),
    .enable    (send || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (!core_reset_n) begin
      tbl_data <= '0;
    end else begin
      for (int k = 0; k < GROUPS*ENTRIES; k++) begin
        tbl_data[k*TBL_W +: TBL_W] <= master_bits[k*MASTER_W + MASTER_W-TBL_W +: TBL_W];
      end
    end
  end

endmodule
