// ============================================================================
// ffe_tb.sv : self-checking top-level testbench of ffe_top
// ============================================================================

module ffe_tb;

  // ==========================================================================
  // Case file layout
  // ==========================================================================

  // One line per clk_core edge, as written by tests/gen_cases.py
  localparam int LINE_W     = 532;
  localparam int MAX_EDGES  = 8192;
  localparam int MAX_ERRORS = 12;

  // expected outputs
  localparam int DEC_DATA   = 0;
  localparam int DEC_VALID  = 96;
  localparam int RDATA      = 100;
  localparam int RRESP      = 132;
  localparam int BRESP      = 134;
  localparam int RVALID     = 136;
  localparam int ARREADY    = 137;
  localparam int BVALID     = 138;
  localparam int WREADY     = 139;
  localparam int AWREADY    = 140;

  // inputs
  localparam int SMP_DATA   = 144;
  localparam int ARADDR     = 432;
  localparam int WSTRB      = 448;
  localparam int WDATA      = 452;
  localparam int AWADDR     = 484;
  localparam int RREADY     = 500;
  localparam int ARVALID    = 501;
  localparam int BREADY     = 502;
  localparam int WVALID     = 503;
  localparam int AWVALID    = 504;
  localparam int SMP_VALID  = 508;
  localparam int ARESETN    = 509;
  localparam int RST_CORE_N = 510;

  // known outputs and markers
  localparam int KNOWN      = 512;
  localparam int MARKERS    = 524;

  localparam int K_DEC_DATA  = 0;
  localparam int K_DEC_VALID = 1;
  localparam int K_AWREADY   = 2;
  localparam int K_WREADY    = 3;
  localparam int K_BVALID    = 4;
  localparam int K_BRESP     = 5;
  localparam int K_ARREADY   = 6;
  localparam int K_RVALID    = 7;
  localparam int K_RRESP     = 8;
  localparam int K_RDATA     = 9;

  localparam int M_PRESENT  = 0;
  localparam int M_LAST     = 1;
  localparam int M_WINDOW   = 2;
  localparam int M_LATENCY  = 3;
  localparam int M_UPDATES  = 4;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          clk_core;
  logic          clk_cfg;
  logic          rst_core_n;
  logic [287:0]  smp_data;
  logic          smp_valid;
  logic [95:0]   dec_data;
  logic          dec_valid;
  logic          s_axi_aresetn;
  logic [15:0]   s_axi_awaddr;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [15:0]   s_axi_araddr;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic          scan_en;
  logic          test_mode;
  logic [23:0]   scan_in;
  logic [23:0]   scan_out;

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

  logic [LINE_W-1:0] lines [MAX_EDGES];

  string   test_name;
  string   case_path;
  real     period_ns;
  int      period_ps;
  realtime high_time;
  realtime low_time;
  int      errors;

  int      window_cycles;
  int      window_beats;
  int      latency_start;
  int      latency_cycles;
  int      update_marks;
  int      update_edges  [2];
  longint  update_values [2];
  logic [23:0] scan_pattern;

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  task automatic apply(input logic [LINE_W-1:0] line);
    rst_core_n    = line[RST_CORE_N];
    s_axi_aresetn = line[ARESETN];
    smp_valid     = line[SMP_VALID];
    smp_data      = line[SMP_DATA +: 288];
    s_axi_awaddr  = line[AWADDR +: 16];
    s_axi_awvalid = line[AWVALID];
    s_axi_wdata   = line[WDATA +: 32];
    s_axi_wstrb   = line[WSTRB +: 4];
    s_axi_wvalid  = line[WVALID];
    s_axi_bready  = line[BREADY];
    s_axi_araddr  = line[ARADDR +: 16];
    s_axi_arvalid = line[ARVALID];
    s_axi_rready  = line[RREADY];

    // In functional mode the chain inputs carry a new pseudo-random pattern
    // at every edge, which must change nothing that is compared. The
    // functional SDC's exception on scan_in rests on this, in the runs on
    // the netlists, where the chains exist.
    scan_pattern  = {scan_pattern[22:0],
                     scan_pattern[23] ^ scan_pattern[22] ^ scan_pattern[21] ^ scan_pattern[16]};
    scan_in       = scan_pattern;
  endtask

  task automatic mismatch(input int edge_index, input string port, input logic [95:0] got,
                          input logic [95:0] expected);
    errors++;
    $display("MISMATCH edge %0d %s got %0h expected %0h", edge_index, port, got, expected);
  endtask

  // scan_out is not compared. In the netlist after scan insertion it is the
  // last flop of each chain, while the RTL ties it to 0.
  task automatic compare(input int edge_index, input logic [LINE_W-1:0] line);
    logic [11:0] known;
    known = line[KNOWN +: 12];

    if (known[K_DEC_VALID] && dec_valid !== line[DEC_VALID])
      mismatch(edge_index, "dec_valid", 96'(dec_valid), 96'(line[DEC_VALID]));
    if (known[K_DEC_DATA] && dec_data !== line[DEC_DATA +: 96])
      mismatch(edge_index, "dec_data", dec_data, line[DEC_DATA +: 96]);
    if (known[K_AWREADY] && s_axi_awready !== line[AWREADY])
      mismatch(edge_index, "s_axi_awready", 96'(s_axi_awready), 96'(line[AWREADY]));
    if (known[K_WREADY] && s_axi_wready !== line[WREADY])
      mismatch(edge_index, "s_axi_wready", 96'(s_axi_wready), 96'(line[WREADY]));
    if (known[K_ARREADY] && s_axi_arready !== line[ARREADY])
      mismatch(edge_index, "s_axi_arready", 96'(s_axi_arready), 96'(line[ARREADY]));
    if (known[K_BVALID] && s_axi_bvalid !== line[BVALID])
      mismatch(edge_index, "s_axi_bvalid", 96'(s_axi_bvalid), 96'(line[BVALID]));
    if (known[K_BRESP] && s_axi_bresp !== line[BRESP +: 2])
      mismatch(edge_index, "s_axi_bresp", 96'(s_axi_bresp), 96'(line[BRESP +: 2]));
    if (known[K_RVALID] && s_axi_rvalid !== line[RVALID])
      mismatch(edge_index, "s_axi_rvalid", 96'(s_axi_rvalid), 96'(line[RVALID]));
    if (known[K_RRESP] && s_axi_rresp !== line[RRESP +: 2])
      mismatch(edge_index, "s_axi_rresp", 96'(s_axi_rresp), 96'(line[RRESP +: 2]));
    if (known[K_RDATA] && s_axi_rdata !== line[RDATA +: 32])
      mismatch(edge_index, "s_axi_rdata", 96'(s_axi_rdata), 96'(line[RDATA +: 32]));
  endtask

  // Figures come from the outputs of the DUT, the markers only say where
  task automatic measure(input int edge_index, input logic [LINE_W-1:0] line);
    if (line[MARKERS + M_WINDOW]) begin
      window_cycles++;
      if (dec_valid === 1'b1)
        window_beats++;
    end

    if (line[MARKERS + M_LATENCY])
      latency_start = edge_index;
    if (latency_start >= 0 && latency_cycles < 0 && dec_valid === 1'b1)
      latency_cycles = edge_index + 1 - latency_start;

    if (line[MARKERS + M_UPDATES] && update_marks < 2) begin
      update_edges[update_marks]  = edge_index;
      update_values[update_marks] = longint'(s_axi_rdata);
      update_marks++;
    end
  endtask

  task automatic report_figures(input int edge_count);
    longint update_delta;

    $display("FIGURE cycles %0d", edge_count);
    if (window_cycles > 0)
      $display("FIGURE symbols_per_cycle %0.3f", 48.0 * window_beats / window_cycles);
    if (latency_start >= 0) begin
      if (latency_cycles < 0) begin
        errors++;
        $display("no dec_valid after the marked beat of edge %0d", latency_start);
      end else begin
        $display("FIGURE latency_cycles %0d", latency_cycles);
      end
    end
    if (update_marks == 2) begin
      update_delta = (update_values[1] - update_values[0]) & 64'hFFFF_FFFF;
      if (update_delta == 0) begin
        errors++;
        $display("UPDATES read %0d at edges %0d and %0d, no update between them",
                 update_values[0], update_edges[0], update_edges[1]);
      end else begin
        $display("FIGURE update_interval_cycles %0.3f",
                 real'(update_edges[1] - update_edges[0]) / real'(update_delta));
      end
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    int fd;
    int edge_index;
    logic [LINE_W-1:0] line;

    clk_core       = 1'b0;
    clk_cfg        = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    scan_pattern   = 24'h5A3C96;
    errors         = 0;
    window_cycles  = 0;
    window_beats   = 0;
    latency_start  = -1;
    latency_cycles = -1;
    update_marks   = 0;
    update_edges   = '{0, 0};
    update_values  = '{0, 0};
    edge_index     = 0;

    // run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
      disable main;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("no +period_ns given");
      $display("BENCH FAIL");
      $finish;
      disable main;
    end
    period_ps = int'(period_ns * 1000.0);
    high_time = (period_ps / 2) * 1ps;
    low_time  = (period_ps - period_ps / 2) * 1ps;

    // case file
    case_path = {"tests/cases/", test_name, ".hex"};
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      $display("case file %s not found", case_path);
      $display("BENCH FAIL");
      $finish;
      disable main;
    end
    $fclose(fd);
    $readmemh(case_path, lines);
    $display("run %s from %s, clk_core %0d ps, clk_cfg %0d ps", test_name, case_path, period_ps,
             2 * period_ps);

    // watchdog
    fork
      begin
        #(period_ns * 1ns * (MAX_EDGES + 64));
        $display("watchdog: no end after %0d clk_core cycles", MAX_EDGES + 64);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Inputs of edge n are applied at the falling edge before it, outputs
    // after edge n are compared at the falling edge after it. clk_cfg rises
    // with every even clk_core edge.
    line = lines[0];
    apply(line);
    forever begin
      if (line[MARKERS + M_PRESENT] !== 1'b1) begin
        errors++;
        $display("case file %s has no line for edge %0d", case_path, edge_index);
        break;
      end

      #(low_time);
      clk_core = 1'b1;
      clk_cfg  = (edge_index % 2 == 0);
      #(high_time);
      clk_core = 1'b0;

      compare(edge_index, line);
      measure(edge_index, line);
      if (errors >= MAX_ERRORS) begin
        $display("stopped after %0d mismatches", errors);
        break;
      end
      if (line[MARKERS + M_LAST])
        break;

      edge_index++;
      if (edge_index >= MAX_EDGES) begin
        errors++;
        $display("case file %s has more than %0d lines", case_path, MAX_EDGES);
        break;
      end
      line = lines[edge_index];
      apply(line);
    end

    report_figures(edge_index + 1);
    if (errors == 0) begin
      $display("%0d edges, no mismatch", edge_index + 1);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
