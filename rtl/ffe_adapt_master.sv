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

  logic [GROUPS*ENTRIES*MASTER_W-1:0] master_bits;

  // ---------------------------------------------------------------- A3 and tables
  // Both M + D and M - D are formed, and the sign of the error selects one at
  // the end, because it arrives late with a fanout of several hundred. A group
  // whose update would take any entry out of range keeps all seven entries, so
  // its overflow only drives the seven clock gate enables of the group.
  for (genvar g = 0; g < GROUPS; g++) begin : group_gen
    logic [ENTRIES-1:0]             raised_over;
    logic [ENTRIES-1:0]             lowered_over;
    logic                           overflow;
    logic [ENTRIES-1:0][MASTER_W:0] raised;
    logic [ENTRIES-1:0][MASTER_W:0] lowered;

    for (genvar a = 0; a < ENTRIES; a++) begin : sum_gen
      assign raised[a] = (MASTER_W+1)'($signed(masters[g][a])) + (MASTER_W+1)'($signed(deltas[g][a]));
      assign lowered[a] = (MASTER_W+1)'($signed(masters[g][a])) - (MASTER_W+1)'($signed(deltas[g][a]));
      assign raised_over[a] = raised[a][MASTER_W] ^ raised[a][MASTER_W-1];
      assign lowered_over[a] = lowered[a][MASTER_W] ^ lowered[a][MASTER_W-1];
    end

    assign overflow = negative ? (|lowered_over) : (|raised_over);

    for (genvar a = 0; a < ENTRIES; a++) begin : entry_gen
      logic                written;
      logic                entry_clk;
      logic [MASTER_W-1:0] value;

      assign written = write && (write_group == GROUP_W'(g)) && (write_entry == 3'(a + 1));

      ffe_clock_gate u_entry_gate (
        .clk       (clk_core),
        .enable    (written || (update && !overflow) || !core_reset_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!core_reset_n) begin
          value <= '0;
        end else if (write) begin
          value <= write_data;
        end else begin
          value <= negative ? lowered[a][MASTER_W-1:0] : raised[a][MASTER_W-1:0];
        end
      end

      assign masters[g][a] = value;
    end
  end

  always_ff @(posedge clk_core) begin
    changed <= update || write || !core_reset_n;
  end

  // ---------------------------------------------------------------- read port
  assign master_bits = masters;

  always_ff @(posedge clk_core) begin
    if (read) begin
      read_data <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int a = 0; a < ENTRIES; a++) begin
          if ((read_group == GROUP_W'(g)) && (read_entry == 3'(a + 1))) begin
            read_data <= master_bits[(g*ENTRIES+a)*MASTER_W +: MASTER_W];
          end
        end
      end
    end
  end

endmodule
