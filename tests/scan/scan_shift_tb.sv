// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Shift driver and checker
// ============================================================================

module scan_shift #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS  = 10.0;
  localparam int  MAX_LENGTH = 4096;

  int          lengths     [CHAINS];
  logic        inverting   [CHAINS];
  logic        sent        [CHAINS][2*MAX_LENGTH];
  int          compared    [CHAINS];
  int          mismatches  [CHAINS];
  int          first_wrong [CHAINS];
  int          longest;
  int          errors;

  // ---------------------------------------------------------------- chain table
  // Written by tests/scan/trace_chains.py: the count, then one line for each
  // chain with its index, its flop count (0 if it did not trace) and 1 if it
  // inverts overall.
  task automatic read_table();
    string path;
    int    file;
    int    count;
    int    index;
    int    length;
    int    parity;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("chain table %s not found", path);
      $display("SCAN FAIL");
      $finish;
    end
    if ($fscanf(file, "%d", count) != 1 || count != CHAINS) begin
      $display("chain table %s lists %0d chains for %0d", path, count, CHAINS);
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, length, parity) != 3 || index != chain
          || length < 0 || length > MAX_LENGTH) begin
        $display("chain table %s: bad line for chain %0d", path, chain);
        $display("SCAN FAIL");
        $finish;
      end
      lengths[chain]   = length;
      inverting[chain] = parity[0];
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------- pattern
  // Runs of 1 to 64 equal bits from one 32-bit Galois LFSR per chain. Every
  // run boundary shows a lost or an extra flop, and the runs keep the
  // functional logic behind the flops from toggling on every edge, which is
  // what sets the run time of a gate-level shift.
  logic [31:0] lfsr      [CHAINS];
  logic        run_value [CHAINS];
  int          run_left  [CHAINS];

  function automatic logic [31:0] step_lfsr(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'hA300_0000 : 32'h0);
  endfunction

  function automatic logic next_bit(input int chain);
    if (run_left[chain] == 0) begin
      lfsr[chain]      = step_lfsr(lfsr[chain]);
      run_value[chain] = !run_value[chain];
      run_left[chain]  = 1 + int'(lfsr[chain][5:0]);
    end
    run_left[chain]--;
    return run_value[chain];
  endfunction

  // ---------------------------------------------------------------- shift
  // Bit k enters each chain at edge k, so after edge k the chain output
  // holds bit k - length + 1, inverted if the chain inverts. Every chain is
  // loaded and shifted out in one pass of twice the longest length.
  initial begin
    clk     = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    errors  = 0;
    longest = 0;
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]        = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      run_value[chain]   = 1'b0;
      run_left[chain]    = 0;
      compared[chain]    = 0;
      mismatches[chain]  = 0;
      first_wrong[chain] = -1;
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end

    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain]     = sent[chain][cycle];
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int   position;
        logic expected;
        position = cycle - lengths[chain] + 1;
        if (lengths[chain] > 0 && position >= 0) begin
          expected = sent[chain][position] ^ inverting[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
      end
    end

    // -------------------------------------------------------------- result
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || compared[chain] < lengths[chain] || mismatches[chain] > 0)
        errors++;
      if (lengths[chain] == 0)
        $display("chain %2d: not traced, not shifted", chain);
      else if (mismatches[chain] > 0)
        $display("chain %2d: %5d flops, %0d of %0d bits wrong, first after edge %0d",
                 chain, lengths[chain], mismatches[chain], compared[chain], first_wrong[chain]);
      else
        $display("chain %2d: %5d flops, %0d bits shifted out as loaded", chain, lengths[chain],
                 compared[chain]);
    end
    $display("%0d chains, %0d edges at %0.0f MHz", CHAINS, 2 * longest, 1000.0 / PERIOD_NS);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule

// ============================================================================
// Tile
// ============================================================================

module scan_tile_tb;

  localparam int CHAINS = 2;

  logic              clk_core;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs float. With scan_en at 1 every scan flop and clock
  // gate ignores them.
  ffe_tile dut (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// ============================================================================
// Top
// ============================================================================

module scan_top_tb;

  localparam int CHAINS = 24;

  logic              clk_core;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // test_mode puts the control port flops on clk_core.
  ffe_top dut (
    .clk_core  (clk_core),
    .clk_cfg   (1'b0),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
