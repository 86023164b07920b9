// ============================================================================
// ffe_csr.sv : core-domain registers, table access and update counter
// ============================================================================

module ffe_csr
  import ffe_pkg::*;
#(
  localparam int GROUP_W = $clog2(GROUPS)
)
(
  input  logic                        clk_core,
  input  logic                        core_reset_n,

  input  logic                        write_request,
  input  logic [AXI_ADDR_W-1:0]       write_address,
  input  logic [MASTER_W-1:0]         write_data,
  input  logic                        write_strobes_full,
  output logic                        write_error,
  input  logic                        read_request,
  input  logic [AXI_ADDR_W-1:0]       read_address,
  output logic                        read_error,
  output logic [AXI_DATA_W-1:0]       read_data,

  output logic                        adapt_enable,
  output logic                        freeze,
  output logic [STEP_W-1:0]           step,
  output logic [SOFT_W-1:0]           error_threshold,
  output logic [THR_BITS-1:0]         thresholds,
  output logic [REF_COUNT*SOFT_W-1:0] references,
  input  logic                        update_applied,

  output logic                        master_write,
  output logic [GROUP_W-1:0]          master_write_group,
  output logic [2:0]                  master_write_entry,
  output logic [MASTER_W-1:0]         master_write_data,
  output logic                        master_read,
  output logic [GROUP_W-1:0]          master_read_group,
  output logic [2:0]                  master_read_entry,
  input  logic [MASTER_W-1:0]         master_read_data,

  output logic                        capture_arm,
  input  logic                        capture_busy,
  input  logic                        capture_done,
  output logic                        valid_read,
  output logic [3:0]                  valid_word,
  input  logic [AXI_DATA_W-1:0]       valid_read_data,
  output logic                        ram_read,
  output logic [2:0]                  ram_index,
  output logic [CAP_ADDR_W-1:0]       ram_word,
  output logic                        ram_half,
  input  logic [AXI_DATA_W-1:0]       ram_read_data
);

  localparam int VALID_WORDS = (CAP_VALID_BITS + AXI_DATA_W - 1) / AXI_DATA_W;

  typedef enum logic [1:0] {
    SOURCE_LOCAL  = 2'd0,
    SOURCE_VALID  = 2'd1,
    SOURCE_MASTER = 2'd2,
    SOURCE_RAM    = 2'd3
  } source_t;

  logic                                 write_seen;
  logic                                 read_seen;
  logic                                 write_fire;
  logic                                 read_fire;
  logic                                 read_stage1;
  logic                                 read_stage2;
  logic [31:0]                          updates;

  logic                                 write_ctrl;
  logic                                 write_te;
  logic [THR_COUNT-1:0]                 write_thr;
  logic [REF_COUNT-1:0]                 write_ref;
  logic                                 write_cap;
  logic                                 write_master_hit;
  logic                                 adapting;
  logic                                 write_allowed;

  logic                                 read_id;
  logic                                 read_ctrl;
  logic                                 read_te;
  logic [THR_COUNT-1:0]                 read_thr;
  logic [REF_COUNT-1:0]                 read_ref;
  logic                                 read_updates;
  logic                                 read_cap;
  logic                                 read_valid_hit;
  logic                                 read_master_hit;
  logic                                 read_ram_hit;
  logic                                 read_refused;
  logic [AXI_ADDR_W-1:0]                valid_offset;
  logic [AXI_DATA_W-1:0]                local_value;
  logic [AXI_DATA_W-1:0]                local_data;
  source_t                              read_source;

  // ---------------------------------------------------------------- requests
  // Each request flag stays high for two clk_core cycles and acts in the first.
  always_ff @(posedge clk_core) begin
    write_seen <= write_request;
    read_seen <= read_request;
  end

  assign write_fire = write_request && !write_seen;
  assign read_fire = read_request && !read_seen;

  // ---------------------------------------------------------------- write decode
  function automatic logic master_hit(input logic [AXI_ADDR_W-1:0] address);
    return (address[AXI_ADDR_W-1:5] >= ADDR_MASTER[AXI_ADDR_W-1:5])
        && (address[AXI_ADDR_W-1:5] < ADDR_MASTER[AXI_ADDR_W-1:5] + (AXI_ADDR_W-5)'(GROUPS))
        && (address[4:2] != 3'd0)
        && (address[1:0] == 2'd0);
  endfunction

  always_comb begin
    write_ctrl = (write_address == ADDR_CTRL);
    write_te = (write_address == ADDR_TE);
    write_cap = (write_address == ADDR_CAP_CTRL);
    for (int k = 0; k < THR_COUNT; k++) begin
      write_thr[k] = (write_address == ADDR_THR0 + AXI_ADDR_W'(4*k));
    end
    for (int k = 0; k < REF_COUNT; k++) begin
      write_ref[k] = (write_address == ADDR_REF0 + AXI_ADDR_W'(4*k));
    end
  end

  assign write_master_hit = master_hit(write_address);
  assign adapting = adapt_enable && !freeze;

  assign write_allowed = core_reset_n
                      && write_strobes_full
                      && (write_ctrl
                          || write_te
                          || (|write_thr)
                          || (|write_ref)
                          || (write_cap && !(write_data[0] && capture_busy))
                          || (write_master_hit && !adapting));

  always_ff @(posedge clk_core) begin
    if (write_fire) begin
      write_error <= !write_allowed;
    end
  end

  // ---------------------------------------------------------------- registers
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      adapt_enable <= 1'b0;
      freeze <= 1'b0;
      step <= '0;
      error_threshold <= '0;
      thresholds <= '0;
      references <= '0;
    end else if (write_fire && write_strobes_full) begin
      if (write_ctrl) begin
        adapt_enable <= write_data[0];
        freeze <= write_data[1];
        step <= write_data[4 +: STEP_W];
      end
      if (write_te) begin
        error_threshold <= write_data[SOFT_W-1:0];
      end
      for (int k = 0; k < THR_COUNT; k++) begin
        if (write_thr[k]) begin
          thresholds[k*SOFT_W +: SOFT_W] <= write_data[SOFT_W-1:0];
        end
      end
      for (int k = 0; k < REF_COUNT; k++) begin
        if (write_ref[k]) begin
          references[k*SOFT_W +: SOFT_W] <= write_data[SOFT_W-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      updates <= '0;
    end else if (update_applied) begin
      updates <= updates + 1'b1;
    end
  end

  // ---------------------------------------------------------------- table and capture writes
  assign master_write = write_fire && write_strobes_full && write_master_hit && !adapting;
  assign master_write_group = write_address[5 +: GROUP_W];
  assign master_write_entry = write_address[4:2];
  assign master_write_data = write_data;

  assign capture_arm = write_fire && write_strobes_full && write_cap && write_data[0] && !capture_busy;

  // ---------------------------------------------------------------- read decode
  assign valid_offset = read_address - ADDR_CAP_VALID;

  always_comb begin
    read_id = (read_address == ADDR_ID);
    read_ctrl = (read_address == ADDR_CTRL);
    read_te = (read_address == ADDR_TE);
    read_updates = (read_address == ADDR_UPDATES);
    read_cap = (read_address == ADDR_CAP_CTRL);
    for (int k = 0; k < THR_COUNT; k++) begin
      read_thr[k] = (read_address == ADDR_THR0 + AXI_ADDR_W'(4*k));
    end
    for (int k = 0; k < REF_COUNT; k++) begin
      read_ref[k] = (read_address == ADDR_REF0 + AXI_ADDR_W'(4*k));
    end
  end

  assign read_valid_hit = (valid_offset < AXI_ADDR_W'(4*VALID_WORDS)) && (read_address[1:0] == 2'd0);
  assign read_master_hit = master_hit(read_address);
  assign read_ram_hit = (read_address >= ADDR_RAM) && (read_address < ADDR_RAM_END) && (read_address[1:0] == 2'd0);

  assign read_refused = !core_reset_n
                     || (capture_busy && (read_valid_hit || read_ram_hit))
                     || !(read_id
                          || read_ctrl
                          || read_te
                          || (|read_thr)
                          || (|read_ref)
                          || read_updates
                          || read_cap
                          || read_valid_hit
                          || read_master_hit
                          || read_ram_hit);

  // ---------------------------------------------------------------- local read multiplexer
  always_comb begin
    local_value = '0;
    if (read_id) begin
      local_value = ID_VALUE;
    end
    if (read_ctrl) begin
      local_value[0] = adapt_enable;
      local_value[1] = freeze;
      local_value[4 +: STEP_W] = step;
    end
    if (read_te) begin
      local_value[SOFT_W-1:0] = error_threshold;
    end
    for (int k = 0; k < THR_COUNT; k++) begin
      if (read_thr[k]) begin
        local_value[SOFT_W-1:0] = thresholds[k*SOFT_W +: SOFT_W];
      end
    end
    for (int k = 0; k < REF_COUNT; k++) begin
      if (read_ref[k]) begin
        local_value[SOFT_W-1:0] = references[k*SOFT_W +: SOFT_W];
      end
    end
    if (read_updates) begin
      local_value = updates;
    end
    if (read_cap) begin
      local_value[0] = capture_busy;
      local_value[1] = capture_done;
    end
  end

  // ---------------------------------------------------------------- remote reads
  assign master_read = read_fire && read_master_hit;
  assign master_read_group = read_address[5 +: GROUP_W];
  assign master_read_entry = read_address[4:2];

  assign valid_read = read_fire && read_valid_hit;
  assign valid_word = valid_offset[5:2];

  assign ram_read = read_fire && read_ram_hit && !capture_busy;
  // RAM word addresses are 0x2000 + 8(256m + i) + 4h.
  assign {ram_index, ram_word, ram_half} = read_address[13:2] - ADDR_RAM[13:2];

  // ---------------------------------------------------------------- read pipeline
  // Registers are sampled at A+1, the memory is read at A+2 and its word
  // taken at A+3, when every source is merged.
  always_ff @(posedge clk_core) begin
    read_stage1 <= read_fire;
    read_stage2 <= read_stage1;
  end

  always_ff @(posedge clk_core) begin
    if (read_fire) begin
      read_error <= read_refused;
      local_data <= core_reset_n ? local_value : '0;
      if (read_refused) begin
        read_source <= SOURCE_LOCAL;
      end else if (read_ram_hit) begin
        read_source <= SOURCE_RAM;
      end else if (read_master_hit) begin
        read_source <= SOURCE_MASTER;
      end else if (read_valid_hit) begin
        read_source <= SOURCE_VALID;
      end else begin
        read_source <= SOURCE_LOCAL;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_stage2) begin
      case (read_source)
        SOURCE_LOCAL:  read_data <= local_data;
        SOURCE_VALID:  read_data <= valid_read_data;
        SOURCE_MASTER: read_data <= {{(AXI_DATA_W-MASTER_W){master_read_data[MASTER_W-1]}}, master_read_data};
        SOURCE_RAM:    read_data <= ram_read_data;
      endcase
    end
  end

endmodule
