// ============================================================================
// ffe_capture.sv : 256-cycle capture of samples and decisions
// ============================================================================

module ffe_capture
  import ffe_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset_n,
  input  logic                  scan_en,
  input  logic [BEAT_W-1:0]     r1_data,
  input  logic                  r1_valid,
  input  logic [DEC_BITS-1:0]   dec_data,
  input  logic                  arm,
  output logic                  busy,
  output logic                  done,
  input  logic                  valid_read,
  input  logic [3:0]            valid_word,
  output logic [AXI_DATA_W-1:0] valid_read_data,
  input  logic                  ram_read,
  input  logic [2:0]            ram_index,
  input  logic [CAP_ADDR_W-1:0] ram_word,
  input  logic                  ram_half,
  output logic [AXI_DATA_W-1:0] ram_read_data
);

  localparam int SMP_PART    = CAP_SYMBOLS * SMP_W;
  localparam int DEC_PART    = CAP_SYMBOLS * DEC_W;
  localparam int VALID_WORDS = (CAP_VALID_BITS + AXI_DATA_W - 1) / AXI_DATA_W;
  localparam int EARLY_BITS  = 5;
  localparam int LATER_BITS  = CAP_VALID_BITS - EARLY_BITS;
  localparam int ENTRY_LAG   = 2;
  localparam int LAST_COUNT  = CAP_DEPTH + ENTRY_LAG;
  localparam int COUNT_W     = $clog2(LAST_COUNT + 1);

  logic [COUNT_W-1:0]                    count;
  logic [CAP_ADDR_W-1:0]                 entry;
  logic                                  write_now;
  logic                                  record_shift;
  logic                                  stage_clk;
  logic                                  record_clk;
  logic [CAP_RAMS-1:0][CAP_WORD_W-1:0]   stage;
  logic [CAP_RAMS-1:0][CAP_WORD_W-1:0]   ram_out;
  logic [CAP_RAMS*CAP_WORD_W-1:0]        ram_bits;
  logic [CAP_RAMS-1:0]                   ram_enable;
  logic                                  ram_write;
  logic [CAP_ADDR_W-1:0]                 ram_address;
  logic [2:0]                            read_index;
  logic                                  read_half;
  logic [EARLY_BITS-2:0]                 history;
  logic [EARLY_BITS-1:0]                 early;
  logic [LATER_BITS-1:0]                 later;
  logic [VALID_WORDS*AXI_DATA_W-1:0]     record;

  // ---------------------------------------------------------------- sequence
  // The count is j after edge W+j. Entry i is staged at the edge where the
  // count reads i+2 (edge C0+i+1) and written to the memories one edge later.
  assign entry = CAP_ADDR_W'(count - COUNT_W'(ENTRY_LAG));
  assign write_now = busy && (count >= COUNT_W'(ENTRY_LAG)) && (count < COUNT_W'(LAST_COUNT));
  assign record_shift = busy && (count < COUNT_W'(LAST_COUNT));

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (arm) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && (count == COUNT_W'(LAST_COUNT))) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (arm) begin
      count <= '0;
    end else if (busy) begin
      count <= count + 1'b1;
    end
  end

  // ---------------------------------------------------------------- staging
  ffe_clock_gate u_stage_gate (
    .clk       (clk_core),
    .enable    (write_now || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int m = 0; m < CAP_RAMS; m++) begin
      stage[m] <= {dec_data[m*DEC_PART +: DEC_PART], r1_data[m*SMP_PART +: SMP_PART]};
    end
  end

  // ---------------------------------------------------------------- memory port
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
    end else begin
      ram_write <= write_now;
      if (write_now) begin
        ram_enable <= '1;
      end else begin
        for (int m = 0; m < CAP_RAMS; m++) begin
          ram_enable[m] <= ram_read && (ram_index == 3'(m));
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_now) begin
      ram_address <= entry;
    end else if (ram_read) begin
      ram_address <= ram_word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (ram_read) begin
      read_index <= ram_index;
      read_half <= ram_half;
    end
  end

  ffe_capture_ram u_ram0 (
    .clk        (clk_core),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (stage[0]),
    .read_data  (ram_out[0])
  );

  ffe_capture_ram u_ram1 (
    .clk        (clk_core),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (stage[1]),
    .read_data  (ram_out[1])
  );

  ffe_capture_ram u_ram2 (
    .clk        (clk_core),
    .enable     (ram_enable[2]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (stage[2]),
    .read_data  (ram_out[2])
  );

  ffe_capture_ram u_ram3 (
    .clk        (clk_core),
    .enable     (ram_enable[3]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (stage[3]),
    .read_data  (ram_out[3])
  );

  ffe_capture_ram u_ram4 (
    .clk        (clk_core),
    .enable     (ram_enable[4]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (stage[4]),
    .read_data  (ram_out[4])
  );

  ffe_capture_ram u_ram5 (
    .clk        (clk_core),
    .enable     (ram_enable[5]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (stage[5]),
    .read_data  (ram_out[5])
  );

  // Read data is valid only in the cycle after a read, when it is taken.
  assign ram_bits = ram_out;

  always_comb begin
    ram_read_data = '0;
    for (int m = 0; m < CAP_RAMS; m++) begin
      if (read_index == 3'(m)) begin
        ram_read_data = ram_bits[m*CAP_WORD_W + read_half*AXI_DATA_W +: AXI_DATA_W];
      end
    end
  end

  // ---------------------------------------------------------------- valid record
  // Record bits 0 to 4 (R1 valid after W-5 to W-1) are taken at the ARM
  // edge W, and the shift register fills the rest from W on.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      history <= '0;
    end else begin
      history <= {r1_valid, history[EARLY_BITS-2:1]};
    end
  end

  ffe_clock_gate u_record_gate (
    .clk       (clk_core),
    .enable    (arm || record_shift || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!core_reset_n) begin
      early <= '0;
      later <= '0;
    end else begin
      later <= {r1_valid, later[LATER_BITS-1:1]};
      if (arm) begin
        early <= {r1_valid, history};
      end
    end
  end

  assign record = {{(VALID_WORDS*AXI_DATA_W - CAP_VALID_BITS){1'b0}}, later, early};

  always_ff @(posedge clk_core) begin
    if (valid_read) begin
      valid_read_data <= '0;
      for (int k = 0; k < VALID_WORDS; k++) begin
        if (valid_word == 4'(k)) begin
          valid_read_data <= record[k*AXI_DATA_W +: AXI_DATA_W];
        end
      end
    end
  end

endmodule
