// ============================================================================
// ffe_axi_port.sv : AXI4-Lite subordinate front end on clk_cfg
// ============================================================================

module ffe_axi_port
  import ffe_pkg::*;
(
  input  logic                    clk_cfg,
  input  logic                    cfg_reset_n,
  input  logic                    core_reset_early_n,

  input  logic [AXI_ADDR_W-1:0]   s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [MASTER_W-1:0]     s_axi_wdata,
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

  output logic                    write_request,
  output logic [AXI_ADDR_W-1:0]   write_address,
  output logic [MASTER_W-1:0]     write_data,
  output logic                    write_strobes_full,
  input  logic                    write_error,
  output logic                    read_request,
  output logic [AXI_ADDR_W-1:0]   read_address,
  input  logic                    read_error,
  input  logic [AXI_DATA_W-1:0]   read_data
);

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;
  logic aw_held;
  logic w_held;
  logic read_held;
  logic aw_next;
  logic w_next;
  logic read_next;
  logic write_accept;
  logic ready_block;
  logic read_wait;

  // ---------------------------------------------------------------- handshakes
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_take = s_axi_bvalid && s_axi_bready;
  assign r_take = s_axi_rvalid && s_axi_rready;

  assign aw_next = (aw_held || aw_take) && !b_take;
  assign w_next = (w_held || w_take) && !b_take;
  assign read_next = (read_held || ar_take) && !r_take;
  assign write_accept = (aw_take || w_take) && (aw_held || aw_take) && (w_held || w_take);

  // READY stays low for the cycle after a response handshake, and at every
  // clk_cfg edge at which the core logic will be in reset.
  assign ready_block = b_take || r_take || !core_reset_early_n;

  // ---------------------------------------------------------------- state
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      read_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      write_request <= 1'b0;
      read_request <= 1'b0;
      read_wait <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      aw_held <= aw_next;
      w_held <= w_next;
      read_held <= read_next;
      s_axi_awready <= !(aw_next || read_next || ready_block);
      s_axi_wready <= !(w_next || read_next || ready_block);
      s_axi_arready <= !(read_next || (aw_next && w_next) || ready_block);
      write_request <= write_accept;
      read_request <= ar_take;
      read_wait <= read_request;
      s_axi_bvalid <= (s_axi_bvalid && !s_axi_bready) || write_request;
      s_axi_rvalid <= (s_axi_rvalid && !s_axi_rready) || read_wait;
    end
  end

  // ---------------------------------------------------------------- request data
  always_ff @(posedge clk_cfg) begin
    if (aw_take) begin
      write_address <= s_axi_awaddr;
    end
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strobes_full <= &s_axi_wstrb;
    end
    if (ar_take) begin
      read_address <= s_axi_araddr;
    end
  end

  // ---------------------------------------------------------------- responses
  // The core side answers a write at A+1 and a read at A+3. The response
  // fields hold their last value, and are cleared by the port's reset so
  // that no output of the port is unknown after it.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      if (write_request) begin
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (read_wait) begin
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= read_data;
      end
    end
  end

endmodule
