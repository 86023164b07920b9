// ============================================================================
// ffe_top.sv : Souris-FFE receive equalizer top level
// ============================================================================

module ffe_top
  import ffe_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_cfg,
  input  logic                    rst_core_n,
  input  logic [BEAT_W-1:0]       smp_data,
  input  logic                    smp_valid,
  output logic [DEC_BITS-1:0]     dec_data,
  output logic                    dec_valid,
  input  logic                    s_axi_aresetn,
  input  logic [AXI_ADDR_W-1:0]   s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_DATA_W-1:0]   s_axi_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [AXI_DATA_W/8-1:0] s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [AXI_ADDR_W-1:0]   s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [AXI_DATA_W-1:0]   s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  input  logic                    scan_en,
  input  logic                    test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int GROUP_W = $clog2(GROUPS);

  logic                                 clk_cfg_int;
  logic                                 core_reset_n;
  logic                                 core_reset_early_n;
  logic                                 cfg_reset_n;

  logic [BEAT_W-1:0]                    r1_data;
  logic                                 r1_valid;
  logic [WINDOW*SMP_W-1:0]              window;
  logic                                 window_valid;

  logic [TBL_BITS-1:0]                  tbl_data;
  logic                                 tbl_load;
  logic [LANE_SEL_W-1:0]                slot_sel;
  logic                                 soft_load;
  logic [THR_BITS-1:0]                  thresholds;
  logic [TILES-1:0][TILE_DEC_W-1:0]     tile_dec_data;
  logic [TILES-1:0]                     tile_dec_valid;
  logic [TILES-1:0][SOFT_W-1:0]         tile_soft;
  logic [TILES-1:0][DEC_W-1:0]          tile_soft_dec;

  logic                                 write_request;
  logic [AXI_ADDR_W-1:0]                write_address;
  logic [MASTER_W-1:0]                  write_data;
  logic                                 write_strobes_full;
  logic                                 write_error;
  logic                                 read_request;
  logic [AXI_ADDR_W-1:0]                read_address;
  logic                                 read_error;
  logic [AXI_DATA_W-1:0]                read_data;

  logic                                 adapt_enable;
  logic                                 freeze;
  logic [STEP_W-1:0]                    step;
  logic [SOFT_W-1:0]                    error_threshold;
  logic [REF_COUNT*SOFT_W-1:0]          references;
  logic                                 update_applied;
  logic                                 master_write;
  logic [GROUP_W-1:0]                   master_write_group;
  logic [2:0]                           master_write_entry;
  logic [MASTER_W-1:0]                  master_write_data;
  logic                                 master_read;
  logic [GROUP_W-1:0]                   master_read_group;
  logic [2:0]                           master_read_entry;
  logic [MASTER_W-1:0]                  master_read_data;

  logic                                 capture_arm;
  logic                                 capture_busy;
  logic                                 capture_done;
  logic                                 valid_read;
  logic [3:0]                           valid_word;
  logic [AXI_DATA_W-1:0]                valid_read_data;
  logic                                 ram_read;
  logic [2:0]                           ram_index;
  logic [CAP_ADDR_W-1:0]                ram_word;
  logic                                 ram_half;
  logic [AXI_DATA_W-1:0]                ram_read_data;

  // ---------------------------------------------------------------- clocks and resets
  ffe_clk_rst u_clk_rst (
    .clk_core           (clk_core),
    .clk_cfg            (clk_cfg),
    .test_mode          (test_mode),
    .rst_core_n         (rst_core_n),
    .s_axi_aresetn      (s_axi_aresetn),
    .clk_cfg_int        (clk_cfg_int),
    .core_reset_n       (core_reset_n),
    .core_reset_early_n (core_reset_early_n),
    .cfg_reset_n        (cfg_reset_n)
  );

  // ---------------------------------------------------------------- feeder
  ffe_feeder u_feeder (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .r1_data      (r1_data),
    .r1_valid     (r1_valid),
    .window       (window),
    .window_valid (window_valid)
  );

  // ---------------------------------------------------------------- equalizer tiles
  ffe_tile u_tile0 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .smp_data   (window[0*TILE_LANES*SMP_W +: TILE_SMP_W]),
    .smp_valid  (window_valid),
    .tbl_data   (tbl_data),
    .tbl_load   (tbl_load),
    .slot_sel   (slot_sel),
    .soft_load  (soft_load),
    .thr_data   (thresholds),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .dec_data   (tile_dec_data[0]),
    .dec_valid  (tile_dec_valid[0]),
    .soft_data  (tile_soft[0]),
    .soft_dec   (tile_soft_dec[0]),
    .scan_out   (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  ffe_tile u_tile1 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .smp_data   (window[1*TILE_LANES*SMP_W +: TILE_SMP_W]),
    .smp_valid  (window_valid),
    .tbl_data   (tbl_data),
    .tbl_load   (tbl_load),
    .slot_sel   (slot_sel),
    .soft_load  (soft_load),
    .thr_data   (thresholds),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .dec_data   (tile_dec_data[1]),
    .dec_valid  (tile_dec_valid[1]),
    .soft_data  (tile_soft[1]),
    .soft_dec   (tile_soft_dec[1]),
    .scan_out   (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  ffe_tile u_tile2 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .smp_data   (window[2*TILE_LANES*SMP_W +: TILE_SMP_W]),
    .smp_valid  (window_valid),
    .tbl_data   (tbl_data),
    .tbl_load   (tbl_load),
    .slot_sel   (slot_sel),
    .soft_load  (soft_load),
    .thr_data   (thresholds),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .dec_data   (tile_dec_data[2]),
    .dec_valid  (tile_dec_valid[2]),
    .soft_data  (tile_soft[2]),
    .soft_dec   (tile_soft_dec[2]),
    .scan_out   (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  ffe_tile u_tile3 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .smp_data   (window[3*TILE_LANES*SMP_W +: TILE_SMP_W]),
    .smp_valid  (window_valid),
    .tbl_data   (tbl_data),
    .tbl_load   (tbl_load),
    .slot_sel   (slot_sel),
    .soft_load  (soft_load),
    .thr_data   (thresholds),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .dec_data   (tile_dec_data[3]),
    .dec_valid  (tile_dec_valid[3]),
    .soft_data  (tile_soft[3]),
    .soft_dec   (tile_soft_dec[3]),
    .scan_out   (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  ffe_tile u_tile4 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .smp_data   (window[4*TILE_LANES*SMP_W +: TILE_SMP_W]),
    .smp_valid  (window_valid),
    .tbl_data   (tbl_data),
    .tbl_load   (tbl_load),
    .slot_sel   (slot_sel),
    .soft_load  (soft_load),
    .thr_data   (thresholds),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .dec_data   (tile_dec_data[4]),
    .dec_valid  (tile_dec_valid[4]),
    .soft_data  (tile_soft[4]),
    .soft_dec   (tile_soft_dec[4]),
    .scan_out   (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  ffe_tile u_tile5 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .smp_data   (window[5*TILE_LANES*SMP_W +: TILE_SMP_W]),
    .smp_valid  (window_valid),
    .tbl_data   (tbl_data),
    .tbl_load   (tbl_load),
    .slot_sel   (slot_sel),
    .soft_load  (soft_load),
    .thr_data   (thresholds),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .dec_data   (tile_dec_data[5]),
    .dec_valid  (tile_dec_valid[5]),
    .soft_data  (tile_soft[5]),
    .soft_dec   (tile_soft_dec[5]),
    .scan_out   (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  ffe_tile u_tile6 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .smp_data   (window[6*TILE_LANES*SMP_W +: TILE_SMP_W]),
    .smp_valid  (window_valid),
    .tbl_data   (tbl_data),
    .tbl_load   (tbl_load),
    .slot_sel   (slot_sel),
    .soft_load  (soft_load),
    .thr_data   (thresholds),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .dec_data   (tile_dec_data[6]),
    .dec_valid  (tile_dec_valid[6]),
    .soft_data  (tile_soft[6]),
    .soft_dec   (tile_soft_dec[6]),
    .scan_out   (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  ffe_tile u_tile7 (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .smp_data   (window[7*TILE_LANES*SMP_W +: TILE_SMP_W]),
    .smp_valid  (window_valid),
    .tbl_data   (tbl_data),
    .tbl_load   (tbl_load),
    .slot_sel   (slot_sel),
    .soft_load  (soft_load),
    .thr_data   (thresholds),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .dec_data   (tile_dec_data[7]),
    .dec_valid  (tile_dec_valid[7]),
    .soft_data  (tile_soft[7]),
    .soft_dec   (tile_soft_dec[7]),
    .scan_out   (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // Chains 16 to 23 run through the top's own flops once stitched.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // ---------------------------------------------------------------- output
  ffe_output u_output (
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .tile_dec_data  (tile_dec_data),
    .tile_dec_valid (tile_dec_valid),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid)
  );

  // ---------------------------------------------------------------- adaptation
  ffe_adapt u_adapt (
    .clk_core           (clk_core),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .window             (window),
    .window_load        (r1_valid),
    .tile_soft          (tile_soft),
    .tile_dec           (tile_soft_dec),
    .slot_sel           (slot_sel),
    .tbl_data           (tbl_data),
    .tbl_load           (tbl_load),
    .soft_load          (soft_load),
    .adapt_enable       (adapt_enable),
    .freeze             (freeze),
    .step               (step),
    .error_threshold    (error_threshold),
    .references         (references),
    .update_applied     (update_applied),
    .master_write       (master_write),
    .master_write_group (master_write_group),
    .master_write_entry (master_write_entry),
    .master_write_data  (master_write_data),
    .master_read        (master_read),
    .master_read_group  (master_read_group),
    .master_read_entry  (master_read_entry),
    .master_read_data   (master_read_data)
  );

  // ---------------------------------------------------------------- capture
  ffe_capture u_capture (
    .clk_core        (clk_core),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .r1_data         (r1_data),
    .r1_valid        (r1_valid),
    .dec_data        (dec_data),
    .arm             (capture_arm),
    .busy            (capture_busy),
    .done            (capture_done),
    .valid_read      (valid_read),
    .valid_word      (valid_word),
    .valid_read_data (valid_read_data),
    .ram_read        (ram_read),
    .ram_index       (ram_index),
    .ram_word        (ram_word),
    .ram_half        (ram_half),
    .ram_read_data   (ram_read_data)
  );

  // ---------------------------------------------------------------- control port
  // Register fields use write data bits 15:0 only.
  ffe_axi_port u_axi_port (
    .clk_cfg            (clk_cfg_int),
    .cfg_reset_n        (cfg_reset_n),
    .core_reset_early_n (core_reset_early_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata[MASTER_W-1:0]),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobes_full (write_strobes_full),
    .write_error        (write_error),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_error         (read_error),
    .read_data          (read_data)
  );

  ffe_csr u_csr (
    .clk_core           (clk_core),
    .core_reset_n       (core_reset_n),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobes_full (write_strobes_full),
    .write_error        (write_error),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_error         (read_error),
    .read_data          (read_data),
    .adapt_enable       (adapt_enable),
    .freeze             (freeze),
    .step               (step),
    .error_threshold    (error_threshold),
    .thresholds         (thresholds),
    .references         (references),
    .update_applied     (update_applied),
    .master_write       (master_write),
    .master_write_group (master_write_group),
    .master_write_entry (master_write_entry),
    .master_write_data  (master_write_data),
    .master_read        (master_read),
    .master_read_group  (master_read_group),
    .master_read_entry  (master_read_entry),
    .master_read_data   (master_read_data),
    .capture_arm        (capture_arm),
    .capture_busy       (capture_busy),
    .capture_done       (capture_done),
    .valid_read         (valid_read),
    .valid_word         (valid_word),
    .valid_read_data    (valid_read_data),
    .ram_read           (ram_read),
    .ram_index          (ram_index),
    .ram_word           (ram_word),
    .ram_half           (ram_half),
    .ram_read_data      (ram_read_data)
  );

endmodule
