// ============================================================================
// ffe_reset_values_tb.sv : register values of ffe_top after each reset
// ============================================================================

`timescale 1ps / 1ps

module ffe_reset_values_tb;

  localparam int          GROUPS         = ffe_pkg::TAPS / 3;
  localparam int          REGISTERS      = 21 + 7 * GROUPS;
  localparam logic [31:0] ID_VALUE       = 32'h4646_4500 + ffe_pkg::TAPS;
  localparam logic [31:0] CTRL_ADAPT     = 32'h0000_0001;
  localparam logic [31:0] CTRL_FROZEN    = 32'h0000_0073;
  localparam logic [31:0] CAP_ARM        = 32'h0000_0001;
  localparam logic [31:0] CAP_DONE       = 32'h0000_0002;
  localparam logic [1:0]  OKAY           = 2'b00;

  localparam int          NO_PATTERN     = 0;
  localparam int          EARLY          = 1;
  localparam int          FROZEN         = 2;

  localparam int          CORE_PERIOD_PS = 889;
  localparam int          WATCHDOG_PS    = 60_000_000;
  localparam int          AXI_LIMIT      = 64;
  localparam int          POLL_LIMIT     = 100;

  typedef struct packed {
    bit          answered;
    logic [1:0]  response;
    logic [31:0] data;
  } reply_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk_core, clk_cfg, rst_core_n, s_axi_aresetn;
  logic [287:0] smp_data;
  logic [95:0]  dec_data;
  logic         smp_valid, dec_valid;
  logic         scan_en, test_mode;
  logic [23:0]  scan_in, scan_out;

  // ---------------------------------------------------------------- AXI4-Lite
  logic [15:0]  s_axi_awaddr, s_axi_araddr;
  logic [31:0]  s_axi_wdata, s_axi_rdata;
  logic [3:0]   s_axi_wstrb;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic         s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready;
  logic         s_axi_bvalid, s_axi_bready;
  logic         s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready;

  ffe_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one statement group, so every clk_cfg rising edge
  // falls in the same delta as a clk_core rising edge and the domains never race.
  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    forever begin
      #(CORE_PERIOD_PS - CORE_PERIOD_PS / 2);
      clk_core = 1'b1;
      clk_cfg  = !clk_cfg;
      #(CORE_PERIOD_PS / 2);
      clk_core = 1'b0;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Falling edge of clk_core just before a clk_cfg rising edge
  task automatic cfg_slot();
    @(negedge clk_core);
    if (clk_cfg)
      @(negedge clk_core);
  endtask

  // ==========================================================================
  // Sample beats
  // ==========================================================================

  // Every beat is valid, so the capture valid record is all ones.
  bit traffic_on;

  initial begin
    traffic_on = 1'b0;
    smp_valid  = 1'b0;
    smp_data   = '0;
    forever begin
      @(negedge clk_core);
      smp_valid = traffic_on;
      for (int word = 0; word < 9; word++)
        smp_data[32*word +: 32] = traffic_on ? $urandom : 32'h0;
    end
  end

  // ==========================================================================
  // Register table
  // ==========================================================================

  int          wrong;
  int          reads_checked;
  int          writes_checked;

  string       register_name    [REGISTERS];
  logic [15:0] register_address [REGISTERS];
  logic [31:0] reset_value      [REGISTERS];
  logic [31:0] loaded_value     [REGISTERS];
  bit          loaded_known     [REGISTERS];
  int          load_step        [REGISTERS];
  int          register_count;

  task automatic add_register(input string name, input logic [15:0] address,
                              input logic [31:0] loaded, input bit known, input int step);
    register_name[register_count]    = name;
    register_address[register_count] = address;
    reset_value[register_count]      = (address == 16'h0000) ? ID_VALUE : 32'h0;
    loaded_value[register_count]     = loaded;
    loaded_known[register_count]     = known;
    load_step[register_count]        = step;
    register_count++;
  endtask

  // Odd entries are negative, so that the sign extension shows. The value is
  // also written sign-extended, since bits 31:16 are ignored on write.
  function automatic logic [31:0] master_value(input int g, input int a);
    logic [15:0] index;
    logic [15:0] entry;
    index = 16'(8 * g + a);
    entry = (a % 2 == 1) ? 16'hFFFF - index : 16'h7FFF - 16'h0100 * index;
    return {{16{entry[15]}}, entry};
  endfunction

  task automatic build_table();
    register_count = 0;

    // ------------------------------------------------------------ control and slicer
    //           name         address   loaded         known  step
    add_register("ID",        16'h0000, ID_VALUE,      1'b1,  NO_PATTERN);
    add_register("CTRL",      16'h0004, CTRL_FROZEN,   1'b1,  NO_PATTERN);
    add_register("TE",        16'h0008, 32'h0000_3FFF, 1'b1,  FROZEN);
    add_register("THR0",      16'h0010, 32'h0000_3FFF, 1'b1,  EARLY);
    add_register("THR1",      16'h0014, 32'h0000_2AAA, 1'b1,  EARLY);
    add_register("THR2",      16'h0018, 32'h0000_1555, 1'b1,  EARLY);
    add_register("REF0",      16'h0020, 32'h0000_3FFE, 1'b1,  EARLY);
    add_register("REF1",      16'h0024, 32'h0000_3333, 1'b1,  EARLY);
    add_register("REF2",      16'h0028, 32'h0000_0CCC, 1'b1,  EARLY);
    add_register("REF3",      16'h002C, 32'h0000_2D2D, 1'b1,  EARLY);
    add_register("UPDATES",   16'h0030, 32'h0000_0000, 1'b0,  NO_PATTERN);
    add_register("CAP_CTRL",  16'h0040, CAP_DONE,      1'b1,  NO_PATTERN);

    // ------------------------------------------------------------ capture valid record
    // 263 bits, so word 8 holds bits 256 to 262 only.
    for (int k = 0; k < 9; k++)
      add_register($sformatf("CAP_VALID%0d", k), 16'h0100 + 16'(4 * k),
                   (k == 8) ? 32'h0000_007F : 32'hFFFF_FFFF, 1'b1, NO_PATTERN);

    // ------------------------------------------------------------ master tables
    for (int g = 0; g < GROUPS; g++)
      for (int a = 1; a < 8; a++)
        add_register($sformatf("MASTER%0d_%0d", g, a), 16'h1000 + 16'(32 * g + 4 * a),
                     master_value(g, a), 1'b1, FROZEN);
  endtask

  function automatic int find_register(input string name);
    for (int index = 0; index < register_count; index++)
      if (register_name[index] == name)
        return index;
    wrong++;
    $display("no register named %s in the table", name);
    return 0;
  endfunction

  // ==========================================================================
  // Control port
  // ==========================================================================

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      2'b11:   return "DECERR";
      default: return "UNKNOWN";
    endcase
  endfunction

  // Handshakes are decided at the falling edge before each clk_cfg rising
  // edge, where every output of the port is stable.
  task automatic axi_access(input bit is_write, input logic [15:0] address,
                            input logic [31:0] write_data, output reply_t reply);
    bit aw_taken;
    bit w_taken;
    bit ar_taken;

    cfg_slot();
    s_axi_awaddr = address;
    s_axi_araddr = address;
    s_axi_wdata  = write_data;
    s_axi_wstrb  = 4'hF;
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready} = {3{is_write}};
    {s_axi_arvalid, s_axi_rready}               = {2{!is_write}};
    reply.answered = 1'b0;

    for (int cycle = 0; cycle < AXI_LIMIT && !reply.answered; cycle++) begin
      aw_taken       = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken        = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_taken       = s_axi_arvalid && s_axi_arready === 1'b1;
      reply.answered = is_write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
      reply.response = is_write ? s_axi_bresp : s_axi_rresp;
      reply.data     = is_write ? 32'h0 : s_axi_rdata;
      cfg_slot();
      if (aw_taken)
        s_axi_awvalid = 1'b0;
      if (w_taken)
        s_axi_wvalid = 1'b0;
      if (ar_taken)
        s_axi_arvalid = 1'b0;
    end

    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
  endtask

  task automatic wait_port_ready(input string phase);
    bit ready;

    ready = 1'b0;
    for (int cycle = 0; cycle < AXI_LIMIT && !ready; cycle++) begin
      cfg_slot();
      ready = s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1;
    end
    if (!ready) begin
      wrong++;
      $display("WRONG %s: READY not back within %0d clk_cfg cycles", phase, AXI_LIMIT);
    end
  endtask

  // ==========================================================================
  // Checked accesses
  // ==========================================================================

  function automatic string place(input int index);
    return $sformatf("%s (0x%04h)", register_name[index], register_address[index]);
  endfunction

  task automatic write_checked(input string phase, input int index, input logic [31:0] data);
    reply_t reply;

    axi_access(1'b1, register_address[index], data, reply);
    writes_checked++;
    if (!reply.answered) begin
      wrong++;
      $display("WRONG %s: write of %s has no response within %0d clk_cfg cycles",
               phase, place(index), AXI_LIMIT);
    end else if (reply.response !== OKAY) begin
      wrong++;
      $display("WRONG %s: write of %s answered %s, expected OKAY",
               phase, place(index), response_name(reply.response));
    end
  endtask

  // With exact = 0 any known value other than zero is accepted.
  task automatic read_checked(input string phase, input int index,
                              input logic [31:0] expected, input bit exact);
    reply_t reply;
    bit     matched;
    string  wanted;

    axi_access(1'b0, register_address[index], 32'h0, reply);
    reads_checked++;
    if (exact) begin
      wanted  = $sformatf("0x%08h OKAY", expected);
      matched = reply.data === expected;
    end else begin
      wanted  = "non-zero OKAY";
      matched = (^reply.data !== 1'bx) && reply.data != 32'h0;
    end

    if (!reply.answered) begin
      wrong++;
      $display("WRONG %s: %s has no response within %0d clk_cfg cycles, expected %s",
               phase, place(index), AXI_LIMIT, wanted);
    end else if (reply.response !== OKAY || !matched) begin
      wrong++;
      $display("WRONG %s: %s read 0x%08h %s, expected %s", phase, place(index),
               reply.data, response_name(reply.response), wanted);
    end
  endtask

  task automatic check_reset_values(input string phase);
    for (int index = 0; index < register_count; index++)
      read_checked(phase, index, reset_value[index], 1'b1);
  endtask

  task automatic write_step(input string phase, input int step);
    for (int index = 0; index < register_count; index++)
      if (load_step[index] == step)
        write_checked(phase, index, loaded_value[index]);
  endtask

  task automatic check_loaded_values(input string phase);
    for (int index = 0; index < register_count; index++)
      read_checked(phase, index, loaded_value[index], loaded_known[index]);
  endtask

  // Polling reads are not counted. With until_equal = 0 the poll waits for a
  // change from the given value, and a poll that never ends is wrong.
  task automatic poll_register(input string phase, input int index,
                               input logic [31:0] value, input bit until_equal);
    reply_t reply;
    bit     seen;

    seen = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT && !seen; poll++) begin
      axi_access(1'b0, register_address[index], 32'h0, reply);
      seen = reply.answered && reply.response === OKAY && (^reply.data !== 1'bx)
             && ((reply.data == value) == until_equal);
    end
    if (!seen) begin
      wrong++;
      $display("WRONG %s: %s still reads 0x%08h %s after %0d polls", phase, place(index),
               reply.data, response_name(reply.response), POLL_LIMIT);
    end
  endtask

  task automatic read_value(input int index, output logic [31:0] data);
    reply_t reply;

    axi_access(1'b0, register_address[index], 32'h0, reply);
    data = reply.data;
  endtask

  // ==========================================================================
  // Result
  // ==========================================================================

  task automatic finish_run();
    $display("%0d reads checked, %0d writes checked, %0d wrong", reads_checked,
             writes_checked, wrong);
    if (wrong == 0 && reads_checked == 3 * register_count)
      $display("RESET VALUES PASS");
    else
      $display("RESET VALUES FAIL");
    $finish(0);
  endtask

  initial begin
    #(WATCHDOG_PS);
    $display("no end within %0d ns", WATCHDOG_PS / 1000);
    wrong++;
    finish_run();
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] updates_before;

  initial begin
    {rst_core_n, s_axi_aresetn, scan_en, test_mode, scan_in} = '0;
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
    {s_axi_awaddr, s_axi_araddr, s_axi_wdata, s_axi_wstrb} = '0;
    wrong          = 0;
    reads_checked  = 0;
    writes_checked = 0;
    build_table();

    // ------------------------------------------------------------ power-up
    core_cycles(12);
    rst_core_n    = 1'b1;
    s_axi_aresetn = 1'b1;
    core_cycles(4);
    wait_port_ready("after power-up");
    check_reset_values("after power-up");

    // ------------------------------------------------------------ thresholds and references
    traffic_on = 1'b1;
    write_step("before core reset", EARLY);

    // ------------------------------------------------------------ capture
    write_checked("before core reset", find_register("CAP_CTRL"), CAP_ARM);
    poll_register("before core reset", find_register("CAP_CTRL"), CAP_DONE, 1'b1);

    // ------------------------------------------------------------ adaptation
    // TE = 0 lets every fresh tick apply, so UPDATES counts within a few ticks.
    read_value(find_register("UPDATES"), updates_before);
    write_checked("before core reset", find_register("TE"), 32'h0);
    write_checked("before core reset", find_register("CTRL"), CTRL_ADAPT);
    poll_register("before core reset", find_register("UPDATES"), updates_before, 1'b0);

    // ------------------------------------------------------------ frozen tables
    // The master writes follow the freeze, because an update would change
    // them and a write with FREEZE = 0 is refused.
    write_checked("before core reset", find_register("CTRL"), CTRL_FROZEN);
    write_step("before core reset", FROZEN);
    check_loaded_values("before core reset");

    // ------------------------------------------------------------ core reset alone
    rst_core_n = 1'b0;
    core_cycles(8);
    rst_core_n = 1'b1;
    core_cycles(4);
    wait_port_ready("after core reset");
    check_reset_values("after core reset");

    finish_run();
  end

endmodule
