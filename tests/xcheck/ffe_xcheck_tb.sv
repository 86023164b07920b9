// ============================================================================
// ffe_xcheck_tb.sv : four-state check of ffe_top outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module ffe_xcheck_tb;

  import ffe_pkg::*;

  localparam int CORE_PERIOD_PS = 889;
  localparam int CORE_HIGH_PS   = CORE_PERIOD_PS / 2;
  localparam int CORE_LOW_PS    = CORE_PERIOD_PS - CORE_HIGH_PS;
  localparam int CORE_SYNC      = 4;
  localparam int CFG_SYNC       = 2;
  localparam int MAX_EDGES      = 2000;
  localparam int AXI_TIMEOUT    = 64;
  localparam int MAX_REPORTS    = 20;
  localparam int MAX_ERRORS     = 200;

  // Checked outputs
  localparam int PORTS        = 10;
  localparam int DEC_VALID    = 0;
  localparam int DEC_DATA     = 1;
  localparam int AWREADY      = 2;
  localparam int WREADY       = 3;
  localparam int ARREADY      = 4;
  localparam int BVALID       = 5;
  localparam int RVALID       = 6;
  localparam int BRESP        = 7;
  localparam int RRESP        = 8;
  localparam int RDATA        = 9;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                    clk_core;
  logic                    clk_cfg;
  logic                    rst_core_n;
  logic [BEAT_W-1:0]       smp_data;
  logic                    smp_valid;
  logic [DEC_BITS-1:0]     dec_data;
  logic                    dec_valid;
  logic                    s_axi_aresetn;
  logic [AXI_ADDR_W-1:0]   s_axi_awaddr;
  logic                    s_axi_awvalid;
  logic                    s_axi_awready;
  logic [AXI_DATA_W-1:0]   s_axi_wdata;
  logic [AXI_DATA_W/8-1:0] s_axi_wstrb;
  logic                    s_axi_wvalid;
  logic                    s_axi_wready;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_bvalid;
  logic                    s_axi_bready;
  logic [AXI_ADDR_W-1:0]   s_axi_araddr;
  logic                    s_axi_arvalid;
  logic                    s_axi_arready;
  logic [AXI_DATA_W-1:0]   s_axi_rdata;
  logic [1:0]              s_axi_rresp;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready;
  logic                    scan_en;
  logic                    test_mode;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

  ffe_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // State
  // ==========================================================================

  int   edge_index;
  int   errors;
  int   reports;
  int   checked_edges;
  int   first_core_edge;
  int   first_cfg_edge;
  int   unknown_edges [PORTS];
  int   first_unknown [PORTS];
  logic [CORE_SYNC:0] core_reset_history;
  logic [CFG_SYNC:0]  cfg_reset_history;
  logic core_checked;
  logic cfg_checked;
  logic traffic_on;
  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;
  int   gap_countdown;
  int   seed;

  // ==========================================================================
  // Known-value checks
  // ==========================================================================

  function automatic string port_name(input int port);
    case (port)
      DEC_VALID: return "dec_valid";
      DEC_DATA:  return "dec_data";
      AWREADY:   return "s_axi_awready";
      WREADY:    return "s_axi_wready";
      ARREADY:   return "s_axi_arready";
      BVALID:    return "s_axi_bvalid";
      RVALID:    return "s_axi_rvalid";
      BRESP:     return "s_axi_bresp";
      RRESP:     return "s_axi_rresp";
      default:   return "s_axi_rdata";
    endcase
  endfunction

  task automatic note_unknown(input int port);
    if (unknown_edges[port] == 0)
      first_unknown[port] = edge_index;
    unknown_edges[port]++;
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("UNKNOWN after edge %0d: %s", edge_index, port_name(port));
    end
  endtask

  // An output is known when every bit is 0 or 1. x ^ x and z ^ z give x, so
  // the exclusive-or of a value with itself is all zeros only when it is known.
  task automatic check_outputs();
    if (core_checked) begin
      if ((dec_valid ^ dec_valid) !== 1'b0) note_unknown(DEC_VALID);
      if ((dec_data ^ dec_data) !== '0) note_unknown(DEC_DATA);
    end
    if (cfg_checked) begin
      if ((s_axi_awready ^ s_axi_awready) !== 1'b0) note_unknown(AWREADY);
      if ((s_axi_wready ^ s_axi_wready) !== 1'b0) note_unknown(WREADY);
      if ((s_axi_arready ^ s_axi_arready) !== 1'b0) note_unknown(ARREADY);
      if ((s_axi_bvalid ^ s_axi_bvalid) !== 1'b0) note_unknown(BVALID);
      if ((s_axi_rvalid ^ s_axi_rvalid) !== 1'b0) note_unknown(RVALID);
      if ((s_axi_bresp ^ s_axi_bresp) !== '0) note_unknown(BRESP);
      if ((s_axi_rresp ^ s_axi_rresp) !== '0) note_unknown(RRESP);
      if ((s_axi_rdata ^ s_axi_rdata) !== '0) note_unknown(RDATA);
    end
    if (core_checked || cfg_checked)
      checked_edges++;
  endtask

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  // Inputs change at the falling edge of clk_core, and outputs are checked
  // at the falling edge after each rising edge. clk_cfg rises with every
  // even clk_core edge.
  task automatic next_edge();
    logic cfg_edge;
    cfg_edge = (edge_index % 2 == 0);

    aw_fire = cfg_edge && s_axi_awvalid && (s_axi_awready === 1'b1);
    w_fire  = cfg_edge && s_axi_wvalid && (s_axi_wready === 1'b1);
    b_fire  = cfg_edge && s_axi_bready && (s_axi_bvalid === 1'b1);
    ar_fire = cfg_edge && s_axi_arvalid && (s_axi_arready === 1'b1);
    r_fire  = cfg_edge && s_axi_rready && (s_axi_rvalid === 1'b1);

    // The core logic is reset at an edge when rst_core_n was low four edges
    // earlier, and the port at a clk_cfg edge when s_axi_aresetn was low two
    // clk_cfg edges earlier.
    core_reset_history = {core_reset_history[CORE_SYNC-1:0], !rst_core_n};
    if (core_reset_history[CORE_SYNC] && !core_checked) begin
      core_checked    = 1'b1;
      first_core_edge = edge_index;
    end
    if (cfg_edge) begin
      cfg_reset_history = {cfg_reset_history[CFG_SYNC-1:0], !s_axi_aresetn};
      if (cfg_reset_history[CFG_SYNC] && !cfg_checked) begin
        cfg_checked    = 1'b1;
        first_cfg_edge = edge_index;
      end
    end

    clk_core = 1'b1;
    clk_cfg  = cfg_edge;
    #(CORE_HIGH_PS);
    clk_core = 1'b0;

    check_outputs();
    if (errors >= MAX_ERRORS) begin
      $display("stopped after %0d unknown outputs", errors);
      finish_run();
    end
    traffic();
    edge_index++;
    if (edge_index >= MAX_EDGES) begin
      $display("no end after %0d clk_core edges", MAX_EDGES);
      finish_run();
    end
    #(CORE_LOW_PS);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) next_edge();
  endtask

  // ==========================================================================
  // Sample traffic
  // ==========================================================================

  // Random beats with a one-cycle gap every 13 to 40 beats
  task automatic traffic();
    if (!traffic_on) begin
      smp_valid = 1'b0;
      return;
    end
    for (int word = 0; word < BEAT_W / 32; word++)
      smp_data[word*32 +: 32] = $urandom(seed);
    if (gap_countdown == 0) begin
      smp_valid     = 1'b0;
      gap_countdown = 13 + $urandom(seed) % 28;
    end else begin
      smp_valid = 1'b1;
      gap_countdown--;
    end
  endtask

  // ==========================================================================
  // Control port
  // ==========================================================================

  // With take_response = 0 the task returns once the write is accepted and
  // leaves its response pending.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobes = 4'hF, input bit take_response = 1);
    int waited;
    logic address_done;
    logic data_done;

    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobes;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = take_response;
    address_done  = 1'b0;
    data_done     = 1'b0;

    for (waited = 0; waited < AXI_TIMEOUT; waited++) begin
      next_edge();
      if (aw_fire) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (b_fire || (!take_response && address_done && data_done)) break;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    if (waited == AXI_TIMEOUT) begin
      errors++;
      $display("write of 0x%04h: not done after %0d edges (address %0b, data %0b)",
               address, AXI_TIMEOUT, address_done, data_done);
    end
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited;

    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;

    for (waited = 0; waited < AXI_TIMEOUT; waited++) begin
      next_edge();
      if (ar_fire)
        s_axi_arvalid = 1'b0;
      if (r_fire) break;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    if (waited == AXI_TIMEOUT) begin
      errors++;
      $display("read of 0x%04h: no response after %0d edges", address, AXI_TIMEOUT);
    end
  endtask

  // ==========================================================================
  // Result
  // ==========================================================================

  task automatic finish_run();
    if (!core_checked) begin
      errors++;
      $display("the core reset never acted");
    end
    if (!cfg_checked) begin
      errors++;
      $display("the control port reset never acted");
    end
    for (int port = 0; port < PORTS; port++) begin
      if (unknown_edges[port] > 0)
        $display("%-14s unknown after %0d edges, first after edge %0d", port_name(port),
                 unknown_edges[port], first_unknown[port]);
    end
    $display("%0d edges, %0d checked, core reset acted at edge %0d, port reset at edge %0d",
             edge_index, checked_edges, first_core_edge, first_cfg_edge);
    if (errors == 0 && checked_edges > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    clk_core           = 1'b0;
    clk_cfg            = 1'b0;
    rst_core_n         = 1'b0;
    s_axi_aresetn      = 1'b0;
    smp_data           = '0;
    smp_valid          = 1'b0;
    s_axi_awaddr       = '0;
    s_axi_awvalid      = 1'b0;
    s_axi_wdata        = '0;
    s_axi_wstrb        = '0;
    s_axi_wvalid       = 1'b0;
    s_axi_bready       = 1'b0;
    s_axi_araddr       = '0;
    s_axi_arvalid      = 1'b0;
    s_axi_rready       = 1'b0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    edge_index         = 0;
    errors             = 0;
    reports            = 0;
    checked_edges      = 0;
    first_core_edge    = -1;
    first_cfg_edge     = -1;
    core_reset_history = '0;
    cfg_reset_history  = '0;
    core_checked       = 1'b0;
    cfg_checked        = 1'b0;
    traffic_on         = 1'b0;
    gap_countdown      = 20;
    seed               = 7;
    for (int port = 0; port < PORTS; port++) begin
      unknown_edges[port] = 0;
      first_unknown[port] = -1;
    end

    #(CORE_LOW_PS);

    // -------------------------------------------------------------- both resets from power-up
    wait_edges(10);
    rst_core_n    = 1'b1;
    s_axi_aresetn = 1'b1;
    traffic_on    = 1'b1;

    // -------------------------------------------------------------- first access and settings
    // The read is presented from the first cycle after the resets end.
    axi_read(ADDR_ID);
    axi_write(ADDR_THR0, 32'h0000_3F00);
    axi_write(ADDR_THR0 + 4, 32'h0000_0000);
    axi_write(ADDR_THR0 + 8, 32'h0000_0100);
    axi_write(ADDR_REF0 + 8, 32'h0000_0200);
    axi_write(ADDR_MASTER + 4, 32'h0000_4000);
    axi_read(ADDR_MASTER + 4);
    axi_write(ADDR_TE, 32'h0000_0000);
    axi_write(ADDR_CTRL, 32'h0000_0021);
    wait_edges(40);
    axi_read(ADDR_UPDATES);

    // -------------------------------------------------------------- error responses
    axi_write(ADDR_TE, 32'h0000_0001, 4'h3);
    axi_write(16'h0FF0, 32'h0000_0001);
    axi_read(16'h0FF0);

    // -------------------------------------------------------------- capture and readback
    axi_write(ADDR_CAP_CTRL, 32'h0000_0001);
    axi_read(ADDR_CAP_VALID);
    wait_edges(270);
    axi_read(ADDR_CAP_CTRL);
    axi_read(ADDR_CAP_VALID);
    axi_read(ADDR_RAM + 16'h0010);

    // -------------------------------------------------------------- core reset alone
    // Each access after a reset is presented in the first cycle after the
    // pin is released and is taken at the first clk_cfg edge with READY high.
    wait_edges(5);
    rst_core_n = 1'b0;
    wait_edges(6);
    rst_core_n = 1'b1;
    axi_read(ADDR_CTRL);
    axi_write(ADDR_CTRL, 32'h0000_0001);
    wait_edges(30);

    // -------------------------------------------------------------- port reset alone
    // The port reset drops the response of the write just taken.
    axi_write(ADDR_TE, 32'h0000_0010, 4'hF, 0);
    s_axi_aresetn = 1'b0;
    wait_edges(6);
    s_axi_aresetn = 1'b1;
    axi_read(ADDR_TE);
    axi_write(ADDR_CTRL, 32'h0000_0000);
    wait_edges(30);

    finish_run();
  end

endmodule
