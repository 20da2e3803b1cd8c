// ============================================================================
// occ_xcheck_tb.sv
// Four-state reset check of the top-level control outputs
// ============================================================================

`timescale 1ns/1ps

module occ_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         alloc_valid = 1'b0;
  logic [15:0]  alloc_tag = '0;
  logic [4:0]   alloc_count = '0;
  logic         alloc_ready;
  logic [8:0]   alloc_slot;
  logic [3:0]   res_valid = '0;
  logic [63:0]  res_data [4];
  logic [3:0]   res_ready;
  logic         rel_valid;
  logic [143:0] rel_data;
  logic         axi_phase;
  logic         awready;
  logic         wready;
  logic         bvalid;
  logic [1:0]   bresp;
  logic         arready;
  logic         rvalid;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic [19:0]  scan_out;
  int           errors = 0;

  always #0.5 clk = ~clk;

  initial begin
    for (int port = 0; port < 4; port++) begin
      res_data[port] = '0;
    end
  end

  occ_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_count   (alloc_count),
    .alloc_ready   (alloc_ready),
    .alloc_slot    (alloc_slot),
    .res0_valid    (res_valid[0]),
    .res0_data     (res_data[0]),
    .res0_ready    (res_ready[0]),
    .res1_valid    (res_valid[1]),
    .res1_data     (res_data[1]),
    .res1_ready    (res_ready[1]),
    .res2_valid    (res_valid[2]),
    .res2_data     (res_data[2]),
    .res2_ready    (res_ready[2]),
    .res3_valid    (res_valid[3]),
    .res3_data     (res_data[3]),
    .res3_ready    (res_ready[3]),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .axi_phase     (axi_phase),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (awready),
    .s_axi_awaddr  (12'h000),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_araddr  (12'h000),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // Reset at the minimum lengths, then idle
  initial begin
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    @(posedge clk);
    #0.1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      check("alloc_ready", alloc_ready);
      check("res0_ready", res_ready[0]);
      check("res1_ready", res_ready[1]);
      check("res2_ready", res_ready[2]);
      check("res3_ready", res_ready[3]);
      check("rel_valid", rel_valid);
      check("axi_phase", axi_phase);
      check("alloc_slot", ^alloc_slot);
      check("rel_data", ^rel_data);
      check("s_axi_awready", awready);
      check("s_axi_wready", wready);
      check("s_axi_bvalid", bvalid);
      check("s_axi_arready", arready);
      check("s_axi_rvalid", rvalid);
      check("s_axi_bresp", ^bresp);
      check("s_axi_rresp", ^rresp);
      check("s_axi_rdata", ^rdata);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      if (errors < 20) begin
        $display("unknown %s at %0t", name, $time);
      end
      errors++;
    end
  endtask

endmodule
