// ============================================================================
// occ_csr.sv
// AXI4-Lite slave and control registers
// ============================================================================

module occ_csr
  import occ_pkg::*;
(
  input  logic                           axi_clk,
  input  logic                           axi_reset_n,
  input  logic                           axi_hold,
  input  logic                           s_axi_aresetn,
  input  logic                           reset_input_n,
  input  logic                           core_reset_n,
  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [11:0]                    s_axi_awaddr,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  output logic [1:0]                     s_axi_bresp,
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  input  logic [11:0]                    s_axi_araddr,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,
  input  logic [SLOT_WIDTH:0]            status_free,
  input  logic [ERROR_KINDS-1:0][31:0]   error_total,
  output logic                           ctrl_enable,
  output logic                           clear_request
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL          = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h008;
  localparam logic [11:0] ADDRESS_ERR_STRAY     = 12'h010;
  localparam logic [11:0] ADDRESS_ERR_RANGE     = 12'h014;
  localparam logic [11:0] ADDRESS_ERR_DUPLICATE = 12'h018;
  localparam logic [11:0] ADDRESS_ERR_WEIGHT    = 12'h01C;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  logic        port_open;
  logic        live;
  logic        write_ready;
  logic        write_accept;
  logic        write_effect;
  logic        write_ctrl;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        read_ready;
  logic        read_accept;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [31:0] read_value;
  logic        read_hit;

  // ==========================================================================
  // Handshake outputs
  // ==========================================================================

  // axi_clk is stopped through the core reset, so these flops can keep their
  // power-up state until the AXI domain's first reset edge at R + 2. The
  // ports are held low while axi_hold is high to hide that state.
  assign port_open     = ~axi_hold;
  assign s_axi_awready = write_ready & port_open;
  assign s_axi_wready  = write_ready & port_open;
  assign s_axi_bvalid  = bvalid_q & port_open;
  assign s_axi_bresp   = bresp_q & {2{port_open}};
  assign s_axi_arready = read_ready & port_open;
  assign s_axi_rvalid  = rvalid_q & port_open;
  assign s_axi_rdata   = rdata_q & {32{port_open}};
  assign s_axi_rresp   = rresp_q & {2{port_open}};

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // Both reset inputs and the spine reset clear the handshake flops at the
  // next edge. A transfer at that edge completes the handshake but has no
  // effect.
  assign live         = s_axi_aresetn & reset_input_n & core_reset_n;
  assign write_accept = s_axi_awvalid & s_axi_wvalid & s_axi_awready;
  assign write_effect = write_accept & live;
  assign write_ctrl   = write_effect & (s_axi_awaddr == ADDRESS_CTRL) & s_axi_wstrb[0];

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_ready   <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
      ctrl_enable   <= 1'b1;
      clear_request <= 1'b0;
    end else begin
      write_ready   <= live & s_axi_awvalid & s_axi_wvalid & ~write_ready & ~bvalid_q;
      clear_request <= write_ctrl & s_axi_wdata[1];
      if (write_ctrl) begin
        ctrl_enable <= s_axi_wdata[0];
      end
      if (write_effect) begin
        bvalid_q <= 1'b1;
        bresp_q  <= (s_axi_awaddr == ADDRESS_CTRL) ? RESP_OKAY : RESP_SLVERR;
      end else if (!live || (bvalid_q && s_axi_bready)) begin
        bvalid_q <= 1'b0;
        bresp_q  <= RESP_OKAY;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    case (s_axi_araddr)
      ADDRESS_ID:            read_value = ID_VALUE;
      ADDRESS_CTRL:          read_value = {31'd0, ctrl_enable};
      ADDRESS_STATUS:        read_value = 32'(status_free);
      ADDRESS_ERR_STRAY:     read_value = error_total[ERROR_STRAY];
      ADDRESS_ERR_RANGE:     read_value = error_total[ERROR_RANGE];
      ADDRESS_ERR_DUPLICATE: read_value = error_total[ERROR_DUPLICATE];
      ADDRESS_ERR_WEIGHT:    read_value = error_total[ERROR_WEIGHT];
      default:               read_hit   = 1'b0;
    endcase
  end

  assign read_accept = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      read_ready <= 1'b0;
      rvalid_q   <= 1'b0;
      rdata_q    <= '0;
      rresp_q    <= RESP_OKAY;
    end else begin
      read_ready <= live & s_axi_arvalid & ~read_ready & ~rvalid_q;
      if (read_accept && live) begin
        rvalid_q <= 1'b1;
        rdata_q  <= read_value;
        rresp_q  <= read_hit ? RESP_OKAY : RESP_SLVERR;
      end else if (!live || (rvalid_q && s_axi_rready)) begin
        rvalid_q <= 1'b0;
        rdata_q  <= '0;
        rresp_q  <= RESP_OKAY;
      end
    end
  end

endmodule
