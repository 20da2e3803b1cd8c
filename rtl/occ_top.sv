// ============================================================================
// occ_top.sv
// Occlusion collector top level with spine and four banks
// ============================================================================

module occ_top
  import occ_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      alloc_valid,
  input  logic [TAG_WIDTH-1:0]      alloc_tag,
  input  logic [SAMPLE_WIDTH-1:0]   alloc_count,
  output logic                      alloc_ready,
  output logic [SLOT_WIDTH-1:0]     alloc_slot,

  input  logic                      res0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RESULT_WIDTH-1:0]   res0_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      res0_ready,

  input  logic                      res1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RESULT_WIDTH-1:0]   res1_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      res1_ready,

  input  logic                      res2_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RESULT_WIDTH-1:0]   res2_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      res2_ready,

  input  logic                      res3_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RESULT_WIDTH-1:0]   res3_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      res3_ready,

  output logic                      rel_valid,
  output logic [RELEASE_WIDTH-1:0]  rel_data,
  output logic                      axi_phase,

  input  logic                      s_axi_aresetn,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  input  logic                      test_mode,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]               scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                                                 core_reset_n;
  logic                                                 axi_clk;
  logic                                                 axi_reset_n;
  logic                                                 axi_hold;

  logic [RESULT_PORTS-1:0]                              port_valid;
  logic [RESULT_PORTS-1:0][RESULT_SLOT_MSB:0]           port_data;
  logic [RESULT_PORTS-1:0]                              port_ready;
  logic [RESULT_PORTS-1:0]                              head_valid;
  logic [RESULT_PORTS-1:0][RESULT_SLOT_MSB:0]           head_data;
  logic [RESULT_PORTS-1:0]                              head_pop;
  logic [RESULT_PORTS-1:0]                              accepted;
  logic [RESULT_PORTS-1:0][BANK_WIDTH-1:0]              accepted_bank;

  logic [BANKS-1:0][RESULT_PORTS-1:0]                   link_valid;
  logic [BANKS-1:0][RESULT_PORTS-1:0]                   bank_result_credit;
  logic [BANKS-1:0][RESULT_PORTS-1:0]                   credit_return;

  // Banks 2 and 3 share one data register per port
  logic [BANKS/2-1:0][RESULT_PORTS-1:0][ENTRY_WIDTH-1:0]     north_data;
  logic [RESULT_PORTS-1:0][ENTRY_WIDTH-1:0]                  south_data;

  logic [BANKS-1:0]                                     init_valid;
  logic [BANKS-1:0][INDEX_WIDTH-1:0]                    init_index;
  logic [BANKS-1:0][TAG_WIDTH-1:0]                      init_tag;
  logic [BANKS-1:0][SAMPLE_WIDTH-1:0]                   init_count;
  logic [BANKS-1:0]                                     bank_init_credit;

  logic [BANKS-1:0]                                     bank_release_valid;
  logic [BANKS-1:0][INDEX_WIDTH-1:0]                    bank_release_index;
  logic [BANKS-1:0][RELEASE_WIDTH-1:0]                  bank_release_data;
  logic [BANKS-1:0]                                     release_credit;
  logic [SLOT_WIDTH-1:0]                                released_slot;

  logic [BANKS-1:0]                                     merge_valid;
  logic [BANKS-1:0][POINTS-1:0]                         merge_set;
  logic [BANKS-1:0][INDEX_WIDTH:0]                      merge_count;

  logic [BANKS-1:0][ERROR_KINDS-1:0]                    bank_error;
  logic [ERROR_KINDS-1:0][31:0]                         error_total;
  logic [SLOT_WIDTH:0]                                  status_free;
  logic                                                 ctrl_enable;
  logic                                                 clear_request;

  logic [BANKS-1:0][3:0]                                bank_scan_out;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Every unit and every bank registers core_reset_n again, so all of them
  // reset at the same edges.
  occ_clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .test_mode     (test_mode),
    .core_reset_n  (core_reset_n),
    .axi_clk       (axi_clk),
    .axi_reset_n   (axi_reset_n),
    .axi_hold      (axi_hold),
    .axi_phase     (axi_phase)
  );

  // ==========================================================================
  // Result ports and crossbar
  // ==========================================================================

  assign port_valid = {res3_valid, res2_valid, res1_valid, res0_valid};
  assign port_data  = {res3_data[RESULT_SLOT_MSB:0], res2_data[RESULT_SLOT_MSB:0],
                       res1_data[RESULT_SLOT_MSB:0], res0_data[RESULT_SLOT_MSB:0]};
  assign res0_ready = port_ready[0];
  assign res1_ready = port_ready[1];
  assign res2_ready = port_ready[2];
  assign res3_ready = port_ready[3];

  for (genvar port = 0; port < RESULT_PORTS; port++) begin : g_result_port
    occ_result_port u_result_port (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .reset_input_n (rst_n),
      .scan_en       (scan_en),
      .res_valid     (port_valid[port]),
      .res_data      (port_data[port]),
      .res_ready     (port_ready[port]),
      .head_valid    (head_valid[port]),
      .head_data     (head_data[port]),
      .head_pop      (head_pop[port]),
      .accepted      (accepted[port]),
      .accepted_bank (accepted_bank[port])
    );
  end

  occ_result_xbar u_result_xbar (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .link_valid    (link_valid),
    .north_data    (north_data),
    .south_data    (south_data),
    .bank_credit   (bank_result_credit),
    .credit_return (credit_return)
  );

  // ==========================================================================
  // Allocation and slot reuse
  // ==========================================================================

  occ_alloc u_alloc (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .reset_input_n    (rst_n),
    .scan_en          (scan_en),
    .axi_phase        (axi_phase),
    .axi_hold         (axi_hold),
    .ctrl_enable      (ctrl_enable),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_count      (alloc_count),
    .alloc_ready      (alloc_ready),
    .alloc_slot       (alloc_slot),
    .merge_valid      (merge_valid),
    .merge_set        (merge_set),
    .merge_count      (merge_count),
    .init_valid       (init_valid),
    .init_index       (init_index),
    .init_tag         (init_tag),
    .init_count       (init_count),
    .bank_init_credit (bank_init_credit),
    .status_free      (status_free)
  );

  occ_slot_reclaim u_slot_reclaim (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .released      (rel_valid),
    .released_slot (released_slot),
    .accepted      (accepted),
    .accepted_bank (accepted_bank),
    .credit_return (credit_return),
    .merge_valid   (merge_valid),
    .merge_set     (merge_set),
    .merge_count   (merge_count)
  );

  // ==========================================================================
  // Release
  // ==========================================================================

  occ_release_arb u_release_arb (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .reset_input_n      (rst_n),
    .scan_en            (scan_en),
    .bank_release_valid (bank_release_valid),
    .bank_release_index (bank_release_index),
    .bank_release_data  (bank_release_data),
    .release_credit     (release_credit),
    .rel_valid          (rel_valid),
    .rel_data           (rel_data),
    .released_slot      (released_slot)
  );

  // ==========================================================================
  // Errors and control registers
  // ==========================================================================

  occ_error_count u_error_count (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .axi_phase     (axi_phase),
    .axi_hold      (axi_hold),
    .clear_request (clear_request),
    .bank_error    (bank_error),
    .error_total   (error_total)
  );

  occ_csr u_csr (
    .axi_clk       (axi_clk),
    .axi_reset_n   (axi_reset_n),
    .axi_hold      (axi_hold),
    .s_axi_aresetn (s_axi_aresetn),
    .reset_input_n (rst_n),
    .core_reset_n  (core_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .status_free   (status_free),
    .error_total   (error_total),
    .ctrl_enable   (ctrl_enable),
    .clear_request (clear_request)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  occ_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (bank_scan_out[0]),
    .result_valid   (link_valid[0]),
    .result_data    (north_data[0]),
    .result_credit  (bank_result_credit[0]),
    .init_valid     (init_valid[0]),
    .init_index     (init_index[0]),
    .init_tag       (init_tag[0]),
    .init_count     (init_count[0]),
    .init_credit    (bank_init_credit[0]),
    .release_valid  (bank_release_valid[0]),
    .release_index  (bank_release_index[0]),
    .release_data   (bank_release_data[0]),
    .release_credit (release_credit[0]),
    .error_event    (bank_error[0])
  );

  occ_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (bank_scan_out[1]),
    .result_valid   (link_valid[1]),
    .result_data    (north_data[1]),
    .result_credit  (bank_result_credit[1]),
    .init_valid     (init_valid[1]),
    .init_index     (init_index[1]),
    .init_tag       (init_tag[1]),
    .init_count     (init_count[1]),
    .init_credit    (bank_init_credit[1]),
    .release_valid  (bank_release_valid[1]),
    .release_index  (bank_release_index[1]),
    .release_data   (bank_release_data[1]),
    .release_credit (release_credit[1]),
    .error_event    (bank_error[1])
  );

  occ_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (bank_scan_out[2]),
    .result_valid   (link_valid[2]),
    .result_data    (south_data),
    .result_credit  (bank_result_credit[2]),
    .init_valid     (init_valid[2]),
    .init_index     (init_index[2]),
    .init_tag       (init_tag[2]),
    .init_count     (init_count[2]),
    .init_credit    (bank_init_credit[2]),
    .release_valid  (bank_release_valid[2]),
    .release_index  (bank_release_index[2]),
    .release_data   (bank_release_data[2]),
    .release_credit (release_credit[2]),
    .error_event    (bank_error[2])
  );

  occ_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (bank_scan_out[3]),
    .result_valid   (link_valid[3]),
    .result_data    (south_data),
    .result_credit  (bank_result_credit[3]),
    .init_valid     (init_valid[3]),
    .init_index     (init_index[3]),
    .init_tag       (init_tag[3]),
    .init_count     (init_count[3]),
    .init_credit    (bank_init_credit[3]),
    .release_valid  (bank_release_valid[3]),
    .release_index  (bank_release_index[3]),
    .release_data   (bank_release_data[3]),
    .release_credit (release_credit[3]),
    .error_event    (bank_error[3])
  );

  // Scan chains
  // The spine chains are stitched after synthesis and read 0 until then.
  assign scan_out = {4'd0, bank_scan_out[3], bank_scan_out[2], bank_scan_out[1], bank_scan_out[0]};

endmodule
