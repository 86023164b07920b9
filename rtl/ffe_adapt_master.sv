// ============================================================================
// ffe_adapt_master.sv : 16-bit master tables with group saturation
// ============================================================================

module ffe_adapt_master
  import ffe_pkg::*;
#(
  localparam int GROUP_W = $clog2(GROUPS)
)
(
  input  logic                                         clk_core,
  input  logic                                         core_reset_n,
  input  logic                                         scan_en,
  input  logic                                         update,
  input  logic                                         negative,
  input  logic [GROUPS-1:0][ENTRIES-1:0][DELTA_W-1:0]  deltas,
  input  logic                                         write,
  input  logic [GROUP_W-1:0]                           write_group,
  input  logic [2:0]                                   write_entry,
  input  logic [MASTER_W-1:0]                          write_data,
  input  logic                                         read,
  input  logic [GROUP_W-1:0]                           read_group,
  input  logic [2:0]                                   read_entry,
  output logic [MASTER_W-1:0]                          read_data,
  output logic [GROUPS-1:0][ENTRIES-1:0][MASTER_W-1:0] masters,
  output logic                                         changed
);

  logic [GROUPS-1:0][ENTRIES-1:0]                entry_clk;
  logic [GROUPS-1:0][ENTRIES-1:0]                entry_write;
  logic [GROUPS-1:0][ENTRIES-1:0][MASTER_W:0]    sums;
  logic [GROUPS-1:0]                             overflow;

  // ---------------------------------------------------------------- A3 sums
  // The sign is applied as an inversion with a carry-in. A group whose
  // update would take any entry out of range keeps all seven entries.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      overflow[g] = 1'b0;
      for (int a = 0; a < ENTRIES; a++) begin
        sums[g][a] = (MASTER_W+1)'($signed(masters[g][a]))
                   + ((MASTER_W+1)'($signed(deltas[g][a])) ^ {(MASTER_W+1){negative}})
                   + (MASTER_W+1)'(negative);
        overflow[g] = overflow[g] || (sums[g][a][MASTER_W] != sums[g][a][MASTER_W-1]);
      end
    end
  end

  // ---------------------------------------------------------------- tables
  // Each entry has its own clock gate. The overflow of a group then only
  // reaches seven gate enables and stays off the data inputs.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int a = 0; a < ENTRIES; a++) begin
        entry_write[g][a] = write && (write_group == GROUP_W'(g)) && (write_entry == 3'(a + 1));
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group_gen
    for (genvar a = 0; a < ENTRIES; a++) begin : entry_gen
      ffe_clock_gate u_entry_gate (
        .clk       (clk_core),
        .enable    (entry_write[g][a] || (update && !overflow[g]) || !core_reset_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[g][a])
      );

      logic [MASTER_W-1:0] value;

      always_ff @(posedge entry_clk[g][a]) begin
        if (!core_reset_n) begin
          value <= '0;
        end else if (write) begin
          value <= write_data;
        end else begin
          value <= sums[g][a][MASTER_W-1:0];
        end
      end

      assign masters[g][a] = value;
    end
  end

  always_ff @(posedge clk_core) begin
    changed <= update || write || !core_reset_n;
  end

  // ---------------------------------------------------------------- read port
  always_ff @(posedge clk_core) begin
    if (read) begin
      read_data <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int a = 0; a < ENTRIES; a++) begin
          if ((read_group == GROUP_W'(g)) && (read_entry == 3'(a + 1))) begin
            read_data <= masters[g][a];
          end
        end
      end
    end
  end

endmodule
