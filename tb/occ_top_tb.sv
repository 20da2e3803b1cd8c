// ============================================================================
// occ_top_tb.sv
// Self-checking testbench of the occlusion collector
// ============================================================================

module occ_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int     PORTS             = 4;
  localparam int     BANKS             = 4;
  localparam int     SLOTS             = 512;
  localparam int     MAX_SAMPLES       = 32;
  localparam int     CORE_RESET_CYCLES = 4;
  localparam int     AXI_RESET_CYCLES  = 4;
  localparam int     LATENCY_LIMIT     = 16;
  localparam int     LATENCY_IDLE      = 8;
  localparam int     CLEAR_CUT         = -6;
  localparam int     QUIET_CYCLES      = 48;
  localparam longint WATCHDOG_CYCLES   = 120000;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_ERR_STRAY = 12'h010;
  localparam logic [11:0] ADDR_ERR_RANGE = 12'h014;
  localparam logic [11:0] ADDR_ERR_DUP   = 12'h018;
  localparam logic [11:0] ADDR_ERR_WGT   = 12'h01c;

  localparam logic [31:0] ID_VALUE    = 32'h4f43_4301;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam int STRAY     = 0;
  localparam int RANGE     = 1;
  localparam int DUPLICATE = 2;
  localparam int WEIGHT    = 3;

  localparam int ROUTE_STREAM     = 0;
  localparam int ROUTE_INTERLEAVE = 1;
  localparam int ROUTE_RANDOM     = 2;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         alloc_valid;
  logic [15:0]  alloc_tag;
  logic [4:0]   alloc_count;
  logic         alloc_ready;
  logic [8:0]   alloc_slot;
  logic [3:0]   res_valid;
  logic [63:0]  res_data [PORTS];
  logic [3:0]   res_ready;
  logic         rel_valid;
  logic [143:0] rel_data;
  logic         axi_phase;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = 20'd0;
  logic [19:0]  scan_out;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  bit          verbose;
  longint      cycle;
  bit          checks_on;
  int          failures;

  // Reset history, one bit per clk edge, set when the edge sampled rst_n low
  logic [7:0]  core_history;
  logic [3:0]  axi_history;
  bit          axi_edge;
  logic        phase_last;
  bit          phase_running;
  int          axi_edges_since_core;
  longint      core_reset_end;
  bit          powered_up;
  bit          axi_cut_pending;
  bit          axi_core_hold;
  longint      core_first_transfer;
  longint      axi_first_transfer;

  // Point model
  bit          point_live      [SLOTS];
  bit          point_complete  [SLOTS];
  bit          point_exact     [SLOTS];
  logic [15:0] point_tag       [SLOTS];
  int          point_expected  [SLOTS];
  int          point_count     [SLOTS];
  logic [31:0] point_seen      [SLOTS];
  logic [31:0] point_mask      [SLOTS];
  logic [31:0] point_red       [SLOTS];
  logic [31:0] point_green     [SLOTS];
  logic [31:0] point_blue      [SLOTS];
  logic [3:0]  point_ports     [SLOTS];
  int          point_last_port [SLOTS];
  longint      point_last_edge [SLOTS];
  int          tag_slot        [65536];
  longint      slot_release    [SLOTS];
  logic [15:0] done_order      [BANKS][PORTS][$];

  int          live_count;
  int          complete_waiting;
  longint      error_model [4];
  logic [15:0] next_tag;
  int          last_bank;
  bit          check_rotation;

  // Statistics
  longint      last_activity;
  longint      results_accepted;
  longint      releases_seen;
  longint      window_start;
  longint      window_end;
  longint      window_results;
  int          latency_max;
  int          latency_last;
  int          reset_edge_transfers;
  longint      rel_cycles [$];
  logic [15:0] rel_tags [$];

  // Allocation requests
  typedef struct packed {
    logic [15:0] tag;
    logic [5:0]  samples;
    logic        automatic_results;
    logic        exact;
  } alloc_request_t;

  alloc_request_t alloc_queue [$];
  int             granted [$];
  bit             pend_alloc;
  bit             last_grant;
  bit             late_alloc;
  logic [8:0]     pend_alloc_slot;

  // Result traffic
  logic [63:0] port_queue [PORTS][$];
  logic [63:0] bank_work  [BANKS][$];
  bit          pend_result [PORTS];
  logic [63:0] pend_word   [PORTS];
  int          route_mode;
  int          port_turn [PORTS];
  int          stall_percent;
  bit          auto_on;
  int          auto_samples;
  bit          auto_exact;
  int          auto_occluded;
  int          auto_lookahead;
  int          auto_live_limit;

  // Results offered at a fixed cycle or at a watched release
  longint      scheduled_cycle [$];
  int          scheduled_port  [$];
  logic [63:0] scheduled_word  [$];
  logic [63:0] free_word;
  bit          free_pending;
  logic [15:0] watch_tag;
  bit          watch_on;
  int          watch_port;
  logic [63:0] watch_word;

  // AXI model and master
  bit          ctrl_enable;
  longint      enable_off_cycle;

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [3:0]  addr_delay;
    logic [3:0]  data_delay;
    logic [3:0]  resp_delay;
    logic        quiet;
    logic        unchecked;
  } axi_request_t;

  axi_request_t write_queue [$];
  axi_request_t read_queue  [$];
  axi_request_t write_now;
  axi_request_t read_now;
  bit          write_busy;
  bit          write_addr_done;
  bit          write_data_done;
  int          write_addr_wait;
  int          write_data_wait;
  int          write_resp_wait;
  logic [1:0]  write_expect_resp;
  bit          write_bvalid_seen;
  longint      write_accept_cycle;
  longint      write_bvalid_cycle;
  int          axi_together;
  bit          read_busy;
  bit          read_addr_done;
  int          read_addr_wait;
  int          read_resp_wait;
  logic [1:0]  read_expect_resp;
  logic [31:0] read_expect_data;
  bit          read_exact;
  longint      read_bound;
  logic [31:0] read_last_data;
  logic [1:0]  read_last_resp;
  longint      read_accept_cycle;
  bit          pend_aw;
  bit          pend_w;
  bit          pend_b;
  bit          pend_ar;
  bit          pend_r;
  logic [1:0]  pend_bresp;
  logic [31:0] pend_rdata;
  logic [1:0]  pend_rresp;
  bit          hold_b;
  bit          hold_r;
  logic [1:0]  hold_bresp;
  logic [31:0] hold_rdata;
  logic [1:0]  hold_rresp;
  logic [40:0] axi_outputs_last;
  bit          ready_early;

  // ==========================================================================
  // Failure report
  // ==========================================================================

  task automatic fail(input string what, input logic [143:0] expected, input logic [143:0] actual);
    $display("BENCH FAIL cycle %0d test %s: %s expected %0h actual %0h", cycle, test_name, what, expected, actual);
    failures++;
    $finish;
  endtask

  task automatic fail_text(input string what);
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, what);
    failures++;
    $finish;
  endtask

  // ==========================================================================
  // BF16 into FP32 arithmetic
  // ==========================================================================

  function automatic bit weight_invalid(input logic [15:0] weight);
    return weight[14:7] == 8'hff || (weight[15] && weight[14:0] != 15'd0);
  endfunction

  // Both operands are non-negative and the sum is never subnormal, because
  // weights with a zero exponent add nothing.
  function automatic logic [31:0] fp32_add(input logic [31:0] sum, input logic [31:0] addend);
    logic [31:0] larger;
    logic [31:0] smaller;
    int          shift;
    int          exponent;
    logic [63:0] larger_mantissa;
    logic [63:0] smaller_mantissa;
    logic [64:0] total;
    logic        sticky;
    logic [23:0] mantissa;
    logic [40:0] rest;
    logic        round_up;

    if (sum[30:23] == 8'hff) return sum;
    if (addend[30:23] == 8'h00) return sum;
    if (sum[30:23] == 8'h00) return addend;

    if (sum[30:0] >= addend[30:0]) begin
      larger  = sum;
      smaller = addend;
    end else begin
      larger  = addend;
      smaller = sum;
    end

    exponent         = int'(larger[30:23]);
    shift            = exponent - int'(smaller[30:23]);
    larger_mantissa  = {1'b1, larger[22:0], 40'd0};
    smaller_mantissa = {1'b1, smaller[22:0], 40'd0};
    if (shift > 63) begin
      sticky           = 1'b1;
      smaller_mantissa = 64'd0;
    end else begin
      sticky           = (smaller_mantissa & ((64'd1 << shift) - 64'd1)) != 64'd0;
      smaller_mantissa = smaller_mantissa >> shift;
    end

    total = {1'b0, larger_mantissa} + {1'b0, smaller_mantissa};
    if (total[64]) begin
      exponent = exponent + 1;
      mantissa = total[64:41];
      rest     = total[40:0];
    end else begin
      mantissa = total[63:40];
      rest     = {total[39:0], 1'b0};
    end

    round_up = rest > {1'b1, 40'd0} || (rest == {1'b1, 40'd0} && (sticky || mantissa[0]));
    if (round_up) begin
      if (mantissa == 24'hff_ffff) begin
        mantissa = 24'h80_0000;
        exponent = exponent + 1;
      end else begin
        mantissa = mantissa + 24'd1;
      end
    end

    if (exponent >= 255) return 32'h7f80_0000;
    return {1'b0, exponent[7:0], mantissa[22:0]};
  endfunction

  function automatic logic [31:0] add_weight(input logic [31:0] sum, input logic [15:0] weight);
    if (weight_invalid(weight)) return sum;
    return fp32_add(sum, {weight, 16'd0});
  endfunction

  // ==========================================================================
  // Words and weights
  // ==========================================================================

  function automatic logic [63:0] result_word(input int slot, input int sample, input bit occluded,
                                              input logic [15:0] red, input logic [15:0] green,
                                              input logic [15:0] blue);
    logic [63:0] word;
    word          = {1'($urandom), 9'(slot), 5'(sample), occluded, blue, green, red};
    return word;
  endfunction

  // Valid weight over the whole exponent range, with zero-exponent values
  function automatic logic [15:0] random_weight();
    int kind;
    kind = $urandom_range(0, 19);
    if (kind == 0) return 16'h0000;
    if (kind == 1) return {1'b0, 8'h00, 7'($urandom)};
    if (kind == 2) return 16'h8000;
    if (kind < 6) return {1'b0, 8'($urandom_range(1, 254)), 7'($urandom)};
    return {1'b0, 8'($urandom_range(112, 142)), 7'($urandom)};
  endfunction

  // Weights of one colour of a point lie on a grid of 2**(base - 134) and
  // stay below 2**11 grid steps, so 32 of them sum below 2**16 steps. Every
  // partial sum is then exact in FP32 and the sums do not depend on the
  // order in which the bank adds results from several ports.
  function automatic logic [15:0] exact_weight(input int base);
    int kind;
    kind = $urandom_range(0, 19);
    if (kind == 0) return 16'h0000;
    if (kind == 1) return {1'b0, 8'h00, 7'($urandom)};
    if (kind == 2) return 16'h8000;
    return {1'b0, 8'(base + $urandom_range(0, 3)), 7'($urandom)};
  endfunction

  // Queue the words of one point in random sample order
  task automatic point_words(input int slot, input int samples, input bit exact, input int occluded_percent,
                             inout logic [63:0] words [$]);
    int order [MAX_SAMPLES];
    int base [3];
    int pick;
    int swap;
    bit occluded;
    logic [15:0] weight [3];

    for (int i = 0; i < samples; i++) order[i] = i;
    for (int i = samples - 1; i > 0; i--) begin
      pick        = $urandom_range(0, i);
      swap        = order[i];
      order[i]    = order[pick];
      order[pick] = swap;
    end
    for (int colour = 0; colour < 3; colour++) base[colour] = $urandom_range(1, 230);

    for (int i = 0; i < samples; i++) begin
      occluded = $urandom_range(0, 99) < occluded_percent;
      for (int colour = 0; colour < 3; colour++) begin
        weight[colour] = exact ? exact_weight(base[colour]) : random_weight();
      end
      words.push_back(result_word(slot, order[i], occluded, weight[0], weight[1], weight[2]));
    end
  endtask

  // ==========================================================================
  // Core model
  // ==========================================================================

  task automatic model_core_reset();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (point_live[slot]) tag_slot[point_tag[slot]] = -1;
      point_live[slot]     = 1'b0;
      point_complete[slot] = 1'b0;
      slot_release[slot]   = -8;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_work[bank].delete();
      for (int port = 0; port < PORTS; port++) done_order[bank][port].delete();
    end
    for (int port = 0; port < PORTS; port++) begin
      port_queue[port].delete();
      port_turn[port] = 0;
    end
    for (int kind = 0; kind < 4; kind++) error_model[kind] = 0;
    live_count       = 0;
    complete_waiting = 0;
    last_bank        = BANKS - 1;
    scheduled_cycle.delete();
    scheduled_port.delete();
    scheduled_word.delete();
    watch_on = 1'b0;
    granted.delete();

    // Requests still waiting get fresh tags, so that a release of a tag
    // that was offered at the reset edge is caught.
    for (int i = 0; i < alloc_queue.size(); i++) begin
      alloc_queue[i].tag = fresh_tag();
    end
  endtask

  function automatic bit lowest_free(input int bank, input int slot);
    for (int index = 0; index < 128; index++) begin
      if (!point_live[index * 4 + bank]) return (index * 4 + bank) == slot;
    end
    return 1'b0;
  endfunction

  task automatic commit_alloc(input logic [8:0] slot);
    alloc_request_t request;
    int bank;
    int expected_bank;
    logic [63:0] words [$];

    request = alloc_queue.pop_front();
    bank    = int'(slot[1:0]);
    if (^slot === 1'bx) fail_text("alloc_slot unknown at a handshake");
    if (point_live[slot]) fail_text($sformatf("slot %0d granted while it holds a live point", slot));
    if (!ctrl_enable && cycle > enable_off_cycle + 2) begin
      fail("allocation completed after allocation enable was cleared", 144'(enable_off_cycle + 2), 144'(cycle));
    end

    if (check_rotation) begin
      expected_bank = -1;
      for (int step = 1; step <= BANKS; step++) begin
        int candidate;
        candidate = (last_bank + step) % BANKS;
        if (expected_bank < 0) begin
          for (int index = 0; index < 128; index++) begin
            if (!point_live[index * 4 + candidate]) begin
              expected_bank = candidate;
              break;
            end
          end
        end
      end
      if (bank != expected_bank) fail("slot not from the next bank in rotation", 144'(expected_bank), 144'(slot));
      if (!lowest_free(bank, slot)) fail_text($sformatf("slot %0d is not the lowest free index of its bank", slot));
    end
    last_bank = bank;
    if (verbose) $display("TRACE %0d grant slot %0d tag %h", cycle, slot, request.tag);

    point_live[slot]      = 1'b1;
    point_complete[slot]  = 1'b0;
    point_exact[slot]     = request.exact;
    point_tag[slot]       = request.tag;
    point_expected[slot]  = int'(request.samples);
    point_count[slot]     = 0;
    point_seen[slot]      = 32'd0;
    point_mask[slot]      = 32'd0;
    point_red[slot]       = 32'd0;
    point_green[slot]     = 32'd0;
    point_blue[slot]      = 32'd0;
    point_ports[slot]     = 4'd0;
    point_last_port[slot] = 0;
    if (tag_slot[request.tag] >= 0) fail_text("bench reused a live tag");
    tag_slot[request.tag] = int'(slot);
    live_count++;
    last_activity = cycle;

    if (request.automatic_results) begin
      point_words(int'(slot), int'(request.samples), request.exact, auto_occluded, words);
      foreach (words[i]) bank_work[bank].push_back(words[i]);
    end else begin
      granted.push_back(int'(slot));
    end
  endtask

  task automatic commit_result(input int port, input logic [63:0] word);
    int slot;
    int sample;
    bit occluded;
    bit invalid;
    logic [15:0] red;
    logic [15:0] green;
    logic [15:0] blue;

    slot     = int'(word[62:54]);
    sample   = int'(word[53:49]);
    if (verbose) $display("TRACE %0d accept port %0d slot %0d sample %0d", cycle, port, slot, sample);
    occluded = word[48];
    red      = word[15:0];
    green    = word[31:16];
    blue     = word[47:32];
    last_activity = cycle;
    results_accepted++;
    if (cycle > window_start && cycle <= window_end) window_results++;

    if (free_pending && word == free_word) begin
      free_pending = 1'b0;
      return;
    end
    if (!point_live[slot] || point_complete[slot]) begin
      error_model[STRAY]++;
      return;
    end
    if (sample >= point_expected[slot]) begin
      error_model[RANGE]++;
      return;
    end
    if (point_seen[slot][sample]) begin
      error_model[DUPLICATE]++;
      return;
    end

    point_seen[slot][sample] = 1'b1;
    point_mask[slot][sample] = occluded;
    point_count[slot]++;
    point_ports[slot][port]  = 1'b1;
    if (!point_exact[slot] && $countones(point_ports[slot]) > 1) begin
      fail_text($sformatf("bench sent rounding weights for slot %0d from two ports", slot));
    end

    invalid = weight_invalid(red) || weight_invalid(green) || weight_invalid(blue);
    if (invalid) error_model[WEIGHT]++;
    if (!occluded) begin
      point_red[slot]   = add_weight(point_red[slot], red);
      point_green[slot] = add_weight(point_green[slot], green);
      point_blue[slot]  = add_weight(point_blue[slot], blue);
    end

    if (point_count[slot] == point_expected[slot]) begin
      point_complete[slot]  = 1'b1;
      point_last_edge[slot] = cycle;
      point_last_port[slot] = port;
      if ($countones(point_ports[slot]) == 1) done_order[slot % BANKS][port].push_back(point_tag[slot]);
      complete_waiting++;
    end
  endtask

  // ==========================================================================
  // Release monitor
  // ==========================================================================

  task automatic monitor_release();
    logic [15:0]  tag;
    logic [143:0] expected;
    int           slot;
    int           bank;
    int           port;
    int           latency;

    if (!checks_on) return;
    if (rel_valid !== 1'b1) begin
      if (rel_valid !== 1'b0) fail_text("rel_valid unknown");
      if (rel_data !== 144'd0) fail("rel_data not zero while rel_valid is low", 144'd0, rel_data);
      return;
    end

    if (core_history[0]) fail_text("rel_valid high during core reset");

    tag = rel_data[143:128];
    if (verbose) $display("TRACE %0d release tag %h slot %0d", cycle, tag, tag_slot[tag]);
    if (tag_slot[tag] < 0) fail("release of a tag that is not live", 144'd0, rel_data);
    slot = tag_slot[tag];
    if (!point_complete[slot]) fail("release of a point that has not completed", 144'(slot), rel_data);

    expected = {tag, point_mask[slot], point_blue[slot], point_green[slot], point_red[slot]};
    if (rel_data !== expected) fail($sformatf("release word of slot %0d", slot), expected, rel_data);

    // Completion order is known for points that took all results from one port
    bank = slot % BANKS;
    port = point_last_port[slot];
    if ($countones(point_ports[slot]) == 1) begin
      if (done_order[bank][port].size() == 0 || done_order[bank][port][0] != tag) begin
        fail_text($sformatf("release of slot %0d out of completion order in bank %0d", slot, bank));
      end
      void'(done_order[bank][port].pop_front());
    end

    latency = int'(cycle - point_last_edge[slot]);
    latency_last = latency;
    if (latency > latency_max) latency_max = latency;

    tag_slot[tag]         = -1;
    slot_release[slot]    = cycle;
    point_live[slot]      = 1'b0;
    point_complete[slot]  = 1'b0;
    live_count--;
    complete_waiting--;
    releases_seen++;
    last_activity = cycle;
    rel_cycles.push_back(cycle);
    rel_tags.push_back(tag);

    if (watch_on && tag == watch_tag) begin
      watch_on = 1'b0;
      port_queue[watch_port].push_front(watch_word);
    end
  endtask

  // ==========================================================================
  // Core edge commit
  // ==========================================================================

  // The AXI port leaves with the core at the first axi_clk edge at or after
  // E0, which is E0 itself or the edge after it. At power-up nothing is in
  // flight and axi_clk may first run at edge R+2, so the AXI domain is taken
  // as held from E0 and no cut is waited for.
  task automatic commit_core_edge();
    if (core_history[0]) begin
      if (!core_history[1]) begin
        if (pend_alloc) reset_edge_transfers++;
        for (int port = 0; port < PORTS; port++) if (pend_result[port]) reset_edge_transfers++;
        if (powered_up) axi_cut_pending = 1'b1;
        else axi_core_hold = 1'b1;
      end
      model_core_reset();
      checks_on            = 1'b1;
      phase_running        = 1'b0;
      core_reset_end       = -1;
      axi_edges_since_core = 0;
    end else begin
      if (core_history[1]) begin
        core_reset_end     = cycle;
        powered_up         = 1'b1;
        core_first_transfer = cycle + 8;
      end
      if (pend_alloc) commit_alloc(pend_alloc_slot);
      for (int port = 0; port < PORTS; port++) begin
        if (pend_result[port]) begin
          commit_result(port, pend_word[port]);
          void'(port_queue[port].pop_front());
          res_valid[port] = 1'b0;
        end
      end
    end
    last_grant = pend_alloc;
    if (pend_alloc) alloc_valid = 1'b0;
    pend_alloc = 1'b0;
    for (int port = 0; port < PORTS; port++) pend_result[port] = 1'b0;
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  task automatic check_ports();
    logic [40:0] axi_outputs;

    if (!checks_on) return;

    // Core readies from E0 to R+1, and both high in cycle R+2
    if (core_history[0] || (core_reset_end >= 0 && cycle <= core_reset_end + 1)) begin
      if (alloc_ready !== 1'b0) fail("alloc_ready in core reset", 144'd0, 144'(alloc_ready));
      if (res_ready !== 4'd0) fail("result readies in core reset", 144'd0, 144'(res_ready));
    end else begin
      if (^{alloc_ready, res_ready, axi_phase, s_axi_awready, s_axi_wready, s_axi_arready,
            s_axi_bvalid, s_axi_rvalid} === 1'bx) begin
        fail_text("control output unknown after reset");
      end
    end
    if (core_reset_end >= 0 && cycle == core_reset_end + 2) begin
      if ({alloc_ready, res_ready} !== 5'h1f) fail("readies in cycle R+2", 144'h1f, 144'({alloc_ready, res_ready}));
    end

    // Allocation is open after rst_n whatever CTRL held before it
    if (core_reset_end >= 0 && cycle > core_reset_end + 2 && cycle <= core_reset_end + 7 && !last_grant) begin
      if (alloc_ready !== 1'b1) fail("alloc_ready after rst_n with no handshake before", 144'd1, 144'(alloc_ready));
    end

    // axi_phase may mark one more edge in cycle E0, is low from E0+1 to R
    // and marks the edge R+2
    if (core_history[0] && core_history[1] && axi_phase !== 1'b0) begin
      fail("axi_phase while rst_n holds axi_clk", 144'd0, 144'(axi_phase));
    end
    if (core_reset_end >= 0 && cycle == core_reset_end && axi_phase !== 1'b0) begin
      fail("axi_phase in cycle R", 144'd0, 144'(axi_phase));
    end
    if (core_reset_end >= 0 && cycle == core_reset_end + 1 && axi_phase !== 1'b1) begin
      fail("axi_phase in cycle R+1", 144'd1, 144'(axi_phase));
    end

    // AXI outputs low from the third edge of every core reset, the first one
    // after power-up included
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                   s_axi_rdata, s_axi_rresp};
    if (core_history[2:0] == 3'b111 && axi_outputs !== 41'd0) begin
      fail("AXI outputs in core reset", 144'd0, 144'(axi_outputs));
    end

    // Judged from the end of the first reset
    if (!powered_up) return;

    // AXI handshake outputs while the AXI domain is in reset
    if (axi_history[0] || axi_history[1] || axi_core_hold) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'd0) begin
        fail("AXI handshake outputs in AXI reset", 144'd0,
             144'({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
      end
    end

    // Data outputs are zero while their valid is low
    if (alloc_ready !== 1'b1 && alloc_slot !== 9'd0) fail("alloc_slot while alloc_ready is low", 144'd0, 144'(alloc_slot));
    if (s_axi_bvalid !== 1'b1 && s_axi_bresp !== 2'd0) fail("bresp while bvalid is low", 144'd0, 144'(s_axi_bresp));
    if (s_axi_rvalid !== 1'b1 && {s_axi_rdata, s_axi_rresp} !== 34'd0) begin
      fail("rdata, rresp while rvalid is low", 144'd0, 144'({s_axi_rdata, s_axi_rresp}));
    end

    // Offered slot is free, and a released slot waits three cycles
    if (alloc_ready === 1'b1 && !core_history[0]) begin
      if (point_live[alloc_slot]) fail("alloc_slot offers a live slot", 144'd0, 144'(alloc_slot));
      if (cycle < slot_release[alloc_slot] + 3) begin
        fail($sformatf("slot %0d offered after its release in cycle %0d", alloc_slot, slot_release[alloc_slot]),
             144'(slot_release[alloc_slot] + 3), 144'(cycle));
      end
      if (!ctrl_enable && cycle >= enable_off_cycle + 2) begin
        fail_text($sformatf("allocation offered after allocation enable was cleared at edge %0d", enable_off_cycle));
      end
    end

    // Write handshake rules
    if (s_axi_awready !== s_axi_wready) fail("awready and wready differ", 144'(s_axi_awready), 144'(s_axi_wready));
    if (s_axi_awready === 1'b1 && s_axi_bvalid === 1'b1) fail_text("awready raised while a write response is pending");
    if (s_axi_arready === 1'b1 && s_axi_rvalid === 1'b1) fail_text("arready raised while a read response is pending");

    // axi_phase alternates once axi_clk runs
    if (!core_history[0]) begin
      if (phase_running && axi_phase === phase_last) fail("axi_phase does not alternate", 144'(!phase_last), 144'(axi_phase));
      if (axi_phase === 1'b1) phase_running = 1'b1;
      if (!phase_running && core_reset_end >= 0 && cycle - core_reset_end > 16) fail_text("axi_clk does not restart after reset");
    end

    // AXI outputs change only at rising edges of axi_clk
    if (powered_up && !axi_edge && axi_outputs !== axi_outputs_last) begin
      fail("AXI outputs changed at an edge that axi_phase did not mark", 144'(axi_outputs_last), 144'(axi_outputs));
    end
    axi_outputs_last = axi_outputs;
  endtask

  // ==========================================================================
  // Allocation driver
  // ==========================================================================

  task automatic auto_allocate();
    int pending;
    if (!auto_on) return;
    pending = 0;
    for (int bank = 0; bank < BANKS; bank++) pending += bank_work[bank].size();
    pending += alloc_queue.size() * auto_samples;
    if (pending < auto_lookahead && alloc_queue.size() < 2 && live_count < auto_live_limit) begin
      request_alloc(auto_samples == 0 ? $urandom_range(1, MAX_SAMPLES) : auto_samples, 1'b1, auto_exact);
    end
  endtask

  // Tags run through every bit pattern, the counter times an odd constant
  function automatic logic [15:0] fresh_tag();
    logic [15:0] tag;
    tag = next_tag * 16'h9e37;
    next_tag++;
    return tag;
  endfunction

  task automatic request_alloc(input int samples, input bit automatic_results, input bit exact);
    alloc_request_t request;
    request.tag               = fresh_tag();
    request.samples           = 6'(samples);
    request.automatic_results = automatic_results;
    request.exact             = exact;
    alloc_queue.push_back(request);
  endtask

  task automatic drive_alloc();
    if (alloc_queue.size() > 0 && (alloc_valid || $urandom_range(0, 99) >= stall_percent)) begin
      alloc_valid = 1'b1;
      alloc_tag   = alloc_queue[0].tag;
      alloc_count = 5'(alloc_queue[0].samples - 1);
    end else begin
      alloc_valid = 1'b0;
      alloc_tag   = 16'($urandom);
      alloc_count = 5'($urandom);
    end
    if (alloc_valid && alloc_ready === 1'b1) begin
      pend_alloc      = 1'b1;
      pend_alloc_slot = alloc_slot;
    end
  endtask

  // ==========================================================================
  // Result drivers
  // ==========================================================================

  // A port of the interleave waits for its bank only while allocation can
  // still refill that bank, so the generator cannot lock up while draining.
  task automatic route_results();
    int bank;
    int pending;
    bit refill;
    pending = 0;
    for (int b = 0; b < BANKS; b++) pending += bank_work[b].size();
    refill = auto_on && pending < auto_lookahead;
    for (int port = 0; port < PORTS; port++) begin
      if (port_queue[port].size() != 0) continue;
      case (route_mode)
        ROUTE_INTERLEAVE: bank = (port + port_turn[port]) % BANKS;
        ROUTE_RANDOM:     bank = $urandom_range(0, BANKS - 1);
        default:          bank = port;
      endcase
      if ((route_mode == ROUTE_RANDOM || (route_mode == ROUTE_INTERLEAVE && !refill)) && bank_work[bank].size() == 0) begin
        for (int step = 1; step < BANKS; step++) begin
          if (bank_work[(bank + step) % BANKS].size() != 0) begin
            bank = (bank + step) % BANKS;
            break;
          end
        end
      end
      if (bank_work[bank].size() != 0) begin
        port_queue[port].push_back(bank_work[bank].pop_front());
        port_turn[port]++;
      end
    end
  endtask

  task automatic run_schedule();
    int i;
    i = 0;
    while (i < scheduled_cycle.size()) begin
      if (scheduled_cycle[i] <= cycle) begin
        port_queue[scheduled_port[i]].push_front(scheduled_word[i]);
        scheduled_cycle.delete(i);
        scheduled_port.delete(i);
        scheduled_word.delete(i);
      end else begin
        i++;
      end
    end
  endtask

  task automatic drive_results();
    for (int port = 0; port < PORTS; port++) begin
      if (port_queue[port].size() > 0 && (res_valid[port] || $urandom_range(0, 99) >= stall_percent)) begin
        res_valid[port] = 1'b1;
        res_data[port]  = port_queue[port][0];
      end else begin
        res_valid[port] = 1'b0;
        res_data[port]  = {$urandom, $urandom};
      end
      if (res_valid[port] && res_ready[port] === 1'b1) begin
        pend_result[port] = 1'b1;
        pend_word[port]   = res_data[port];
      end
    end
  endtask

  // ==========================================================================
  // AXI register model
  // ==========================================================================

  function automatic logic [1:0] register_write_resp(input logic [11:0] addr);
    return addr == ADDR_CTRL ? RESP_OKAY : RESP_SLVERR;
  endfunction

  function automatic bit register_mapped(input logic [11:0] addr);
    return addr == ADDR_ID || addr == ADDR_CTRL || addr == ADDR_STATUS || addr == ADDR_ERR_STRAY ||
           addr == ADDR_ERR_RANGE || addr == ADDR_ERR_DUP || addr == ADDR_ERR_WGT;
  endfunction

  function automatic int register_error_kind(input logic [11:0] addr);
    case (addr)
      ADDR_ERR_STRAY: return STRAY;
      ADDR_ERR_RANGE: return RANGE;
      ADDR_ERR_DUP:   return DUPLICATE;
      ADDR_ERR_WGT:   return WEIGHT;
      default:        return -1;
    endcase
  endfunction

  task automatic axi_reset_state();
    write_busy        = 1'b0;
    read_busy         = 1'b0;
    hold_b            = 1'b0;
    hold_r            = 1'b0;
    pend_aw           = 1'b0;
    pend_w            = 1'b0;
    pend_b            = 1'b0;
    pend_ar           = 1'b0;
    pend_r            = 1'b0;
    s_axi_awvalid     = 1'b0;
    s_axi_wvalid      = 1'b0;
    s_axi_bready      = 1'b0;
    s_axi_arvalid     = 1'b0;
    s_axi_rready      = 1'b0;
  endtask

  task automatic axi_start_write();
    write_now         = write_queue.pop_front();
    write_busy        = 1'b1;
    write_addr_done   = 1'b0;
    write_data_done   = 1'b0;
    write_bvalid_seen = 1'b0;
    write_addr_wait   = int'(write_now.addr_delay);
    write_data_wait   = int'(write_now.data_delay);
    write_resp_wait   = int'(write_now.resp_delay);
  endtask

  task automatic axi_start_read();
    read_now       = read_queue.pop_front();
    read_busy      = 1'b1;
    read_addr_done = 1'b0;
    read_addr_wait = int'(read_now.addr_delay);
    read_resp_wait = int'(read_now.resp_delay);
  endtask

  // Handshakes of the axi_clk edge just passed. The read is taken first so
  // that it returns the value from before a write at the same edge.
  task automatic commit_axi_edge();
    int kind;

    if (!axi_edge) return;
    axi_history = {axi_history[2:0], !s_axi_aresetn};
    if (core_reset_end >= 0 && !core_history[0]) axi_edges_since_core++;

    // Edge at which the core reset reaches the AXI port
    if (axi_cut_pending) begin
      if (pend_aw || pend_ar) reset_edge_transfers++;
      axi_reset_state();
      write_queue.delete();
      read_queue.delete();
      ctrl_enable     = 1'b1;
      axi_cut_pending = 1'b0;
      axi_core_hold   = 1'b1;
      return;
    end

    // The AXI domain is held for the axi_clk edges R+2 and R+4
    if (axi_core_hold) begin
      if (axi_edges_since_core == 1 && cycle != core_reset_end + 2) begin
        fail("first axi_clk edge after rst_n", 144'(core_reset_end + 2), 144'(cycle));
      end
      if (axi_edges_since_core >= 3) axi_core_hold = 1'b0;
    end

    if (!s_axi_aresetn) begin
      if (!axi_history[1] && (pend_aw || pend_ar)) reset_edge_transfers++;
      axi_reset_state();
      ctrl_enable        = 1'b1;
      axi_first_transfer = 64'h7fff_ffff_ffff_ffff;
      return;
    end
    if (axi_history[1]) axi_first_transfer = cycle + 4;
    if ((pend_aw || pend_ar) && (cycle < axi_first_transfer || cycle < core_first_transfer)) begin
      fail("AXI transfer before the AXI domain left reset", 144'(axi_first_transfer > core_first_transfer ?
           axi_first_transfer : core_first_transfer), 144'(cycle));
    end
    if (pend_ar && pend_aw) axi_together++;

    if (pend_ar) begin
      read_addr_done    = 1'b1;
      read_accept_cycle = cycle;
      read_expect_resp  = register_mapped(read_now.addr) ? RESP_OKAY : RESP_SLVERR;
      read_exact        = 1'b1;
      read_bound        = -1;
      read_expect_data  = 32'd0;
      kind              = register_error_kind(read_now.addr);
      case (read_now.addr)
        ADDR_ID:     read_expect_data = ID_VALUE;
        ADDR_CTRL:   read_expect_data = {31'd0, ctrl_enable};
        ADDR_STATUS: begin
          read_expect_data = 32'(SLOTS - live_count);
          read_exact       = read_now.quiet;
          read_bound       = SLOTS;
        end
        default: begin
          if (kind >= 0) begin
            read_expect_data = error_model[kind][31:0];
            read_exact       = read_now.quiet;
            read_bound       = read_now.unchecked ? 64'hffff_ffff : error_model[kind];
          end
        end
      endcase
    end

    if (pend_r) begin
      if (!read_busy || !read_addr_done) fail_text("read response without a read in flight");
      if (pend_rresp !== read_expect_resp) fail($sformatf("rresp of address %h", read_now.addr), 144'(read_expect_resp), 144'(pend_rresp));
      if (read_exact && pend_rdata !== read_expect_data) begin
        fail($sformatf("rdata of address %h", read_now.addr), 144'(read_expect_data), 144'(pend_rdata));
      end
      if (!read_exact && (^pend_rdata === 1'bx || longint'(pend_rdata) > read_bound)) begin
        fail($sformatf("rdata of address %h above its bound", read_now.addr), 144'(read_bound), 144'(pend_rdata));
      end
      read_last_data = pend_rdata;
      read_last_resp = pend_rresp;
      read_busy      = 1'b0;
    end

    if (pend_aw) write_addr_done = 1'b1;
    if (pend_w) write_data_done = 1'b1;
    if (pend_aw || pend_w) begin
      if (!(write_addr_done && write_data_done)) fail_text("write address and data accepted at different edges");
      write_accept_cycle = cycle;
      write_expect_resp  = register_write_resp(write_now.addr);
      if (write_expect_resp == RESP_OKAY && write_now.strb[0]) begin
        if (ctrl_enable && !write_now.data[0]) enable_off_cycle = cycle;
        ctrl_enable = write_now.data[0];
        if (write_now.data[1]) begin
          for (int i = 0; i < 4; i++) error_model[i] = 0;
        end
      end
    end

    if (pend_b) begin
      if (!write_busy || !write_data_done) fail_text("write response without a write in flight");
      if (pend_bresp !== write_expect_resp) fail($sformatf("bresp of address %h", write_now.addr), 144'(write_expect_resp), 144'(pend_bresp));
      write_busy = 1'b0;
    end

    pend_aw = 1'b0;
    pend_w  = 1'b0;
    pend_b  = 1'b0;
    pend_ar = 1'b0;
    pend_r  = 1'b0;
  endtask

  // Outputs for the next axi_clk edge, driven just after this one
  task automatic drive_axi();
    if (!axi_edge) return;

    if (!write_busy && write_queue.size() > 0) axi_start_write();
    if (write_busy && !write_addr_done) begin
      if (write_addr_wait > 0) write_addr_wait--;
      if (write_data_wait > 0) write_data_wait--;
      s_axi_awvalid = s_axi_awvalid || write_addr_wait == 0;
      s_axi_wvalid  = s_axi_wvalid || write_data_wait == 0;
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
    end
    s_axi_awaddr = s_axi_awvalid ? write_now.addr : 12'($urandom);
    s_axi_wdata  = s_axi_wvalid ? write_now.data : $urandom;
    s_axi_wstrb  = s_axi_wvalid ? write_now.strb : 4'($urandom);
    if (write_busy && write_addr_done) begin
      if (write_resp_wait > 0) write_resp_wait--;
      s_axi_bready = write_resp_wait == 0;
    end else begin
      s_axi_bready = ready_early;
    end

    if (!read_busy && read_queue.size() > 0) axi_start_read();
    if (read_busy && !read_addr_done) begin
      if (read_addr_wait > 0) read_addr_wait--;
      s_axi_arvalid = s_axi_arvalid || read_addr_wait == 0;
    end else begin
      s_axi_arvalid = 1'b0;
    end
    s_axi_araddr = s_axi_arvalid ? read_now.addr : 12'($urandom);
    if (read_busy && read_addr_done) begin
      if (read_resp_wait > 0) read_resp_wait--;
      s_axi_rready = read_resp_wait == 0;
    end else begin
      s_axi_rready = ready_early;
    end
  endtask

  // Handshakes that the coming axi_clk edge will complete
  task automatic sample_axi();
    if (axi_phase !== 1'b1) return;
    if (!powered_up) return;

    // Responses held until taken
    if (hold_b && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== hold_bresp)) fail_text("write response dropped before bready");
    if (hold_r && (s_axi_rvalid !== 1'b1 || {s_axi_rdata, s_axi_rresp} !== {hold_rdata, hold_rresp})) begin
      fail_text("read response changed before rready");
    end
    hold_b     = s_axi_bvalid === 1'b1 && !s_axi_bready;
    hold_r     = s_axi_rvalid === 1'b1 && !s_axi_rready;
    hold_bresp = s_axi_bresp;
    hold_rdata = s_axi_rdata;
    hold_rresp = s_axi_rresp;

    // Responses must follow their requests
    if (!core_history[0]) begin
      if (s_axi_bvalid === 1'b1 && !(write_busy && write_addr_done)) fail_text("bvalid with no write in flight");
      if (s_axi_rvalid === 1'b1 && !(read_busy && read_addr_done)) fail_text("rvalid with no read in flight");
      if (write_busy && write_addr_done && !write_bvalid_seen && s_axi_bvalid !== 1'b1 &&
          cycle > write_accept_cycle) begin
        fail_text("bvalid not in the axi_clk cycle after the write handshake");
      end
      if (read_busy && read_addr_done && s_axi_rvalid !== 1'b1 && cycle > read_accept_cycle) begin
        fail_text("rvalid not in the axi_clk cycle after the read handshake");
      end
    end

    pend_aw    = s_axi_awvalid && s_axi_awready === 1'b1;
    pend_w     = s_axi_wvalid && s_axi_wready === 1'b1;
    pend_b     = s_axi_bready && s_axi_bvalid === 1'b1;
    pend_ar    = s_axi_arvalid && s_axi_arready === 1'b1;
    pend_r     = s_axi_rready && s_axi_rvalid === 1'b1;
    pend_bresp = s_axi_bresp;
    pend_rdata = s_axi_rdata;
    pend_rresp = s_axi_rresp;
  endtask

  // First cycle of each write response
  task automatic watch_bvalid();
    if (write_busy && write_addr_done && !write_bvalid_seen && s_axi_bvalid === 1'b1) begin
      write_bvalid_seen  = 1'b1;
      write_bvalid_cycle = cycle;
    end
  endtask

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  // Every step of a cycle runs once here, just after the falling edge, and
  // the scenario resumes after it. Keeping this body out of the scenario
  // tasks stops it being inlined at every wait.
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) fail_text("watchdog expired");

    axi_edge     = phase_last === 1'b1;
    core_history = {core_history[6:0], !rst_n};

    monitor_release();
    commit_core_edge();
    commit_axi_edge();
    watch_bvalid();
    check_ports();

    run_schedule();
    route_results();
    auto_allocate();
    drive_alloc();
    drive_results();
    drive_axi();
    sample_axi();
    phase_last = axi_phase;
    if (verbose) $display("TRACE %0d rst %b phase %b aready %b rready %b axi %b%b%b b%b r%b", cycle, core_history[3:0], axi_phase,
                          alloc_ready, res_ready, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  function automatic bit core_idle();
    if (alloc_queue.size() != 0 || alloc_valid) return 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (port_queue[port].size() != 0 || res_valid[port]) return 1'b0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_work[bank].size() != 0) return 1'b0;
    end
    if (scheduled_cycle.size() != 0 || complete_waiting != 0) return 1'b0;
    return cycle - last_activity >= QUIET_CYCLES;
  endfunction

  task automatic wait_idle(input int limit);
    longint start;
    start = cycle;
    while (!core_idle() || write_busy || read_busy || write_queue.size() != 0 || read_queue.size() != 0) begin
      tick();
      if (cycle - start > limit) begin
        fail_text($sformatf("no idle after %0d cycles: %0d points complete and not released, %0d allocations waiting, %0d %0d %0d %0d results queued, CTRL enable %0d",
                            limit, complete_waiting, alloc_queue.size(), port_queue[0].size(), port_queue[1].size(),
                            port_queue[2].size(), port_queue[3].size(), ctrl_enable));
      end
    end
  endtask

  task automatic drain(input int limit);
    auto_on = 1'b0;
    wait_idle(limit);
  endtask

  // ==========================================================================
  // AXI access tasks
  // ==========================================================================

  task automatic post_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    axi_request_t request;
    request.addr       = addr;
    request.data       = data;
    request.strb       = strb;
    request.addr_delay = 4'($urandom_range(0, 1));
    request.data_delay = 4'($urandom_range(0, 1));
    request.resp_delay = 4'($urandom_range(0, 2));
    request.quiet      = 1'b0;
    request.unchecked  = 1'b0;
    write_queue.push_back(request);
  endtask

  task automatic post_read(input logic [11:0] addr, input bit quiet);
    axi_request_t request;
    request.addr       = addr;
    request.data       = 32'd0;
    request.strb       = 4'd0;
    request.addr_delay = 4'($urandom_range(0, 1));
    request.data_delay = 4'd0;
    request.resp_delay = 4'($urandom_range(0, 2));
    request.quiet      = quiet;
    request.unchecked  = 1'b0;
    read_queue.push_back(request);
  endtask

  task automatic wait_axi(input int limit);
    longint start;
    start = cycle;
    while (write_busy || read_busy || write_queue.size() != 0 || read_queue.size() != 0) begin
      tick();
      if (cycle - start > limit) fail_text("AXI access did not complete");
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    post_write(addr, data, strb);
    wait_axi(200);
  endtask

  task automatic axi_read(input logic [11:0] addr, input bit quiet, output logic [31:0] data);
    post_read(addr, quiet);
    wait_axi(200);
    data = read_last_data;
  endtask

  // Registers checked against the model on an idle block
  task automatic check_registers();
    logic [31:0] data;
    axi_read(ADDR_STATUS, 1'b1, data);
    axi_read(ADDR_ERR_STRAY, 1'b1, data);
    axi_read(ADDR_ERR_RANGE, 1'b1, data);
    axi_read(ADDR_ERR_DUP, 1'b1, data);
    axi_read(ADDR_ERR_WGT, 1'b1, data);
    axi_read(ADDR_CTRL, 1'b1, data);
    axi_read(ADDR_ID, 1'b1, data);
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  task automatic start_auto(input int route, input int samples, input bit exact, input int lookahead);
    route_mode      = route;
    auto_samples    = samples;
    auto_exact      = exact;
    auto_lookahead  = lookahead;
    auto_on         = 1'b1;
  endtask

  task automatic allocate(input int samples, input bit exact, output int slot);
    longint start;
    request_alloc(samples, 1'b0, exact);
    start = cycle;
    while (granted.size() == 0) begin
      tick();
      if (cycle - start > 400) fail_text("allocation not granted");
    end
    slot = granted.pop_front();
  endtask

  task automatic allocate_many(input int count, input int samples, input bit exact, inout int slots [$]);
    longint start;
    for (int i = 0; i < count; i++) request_alloc(samples, 1'b0, exact);
    start = cycle;
    while (granted.size() < count) begin
      tick();
      if (cycle - start > 40 * count + 400) fail_text("allocations not granted");
    end
    repeat (count) slots.push_back(granted.pop_front());
  endtask

  task automatic send(input int port, input logic [63:0] word);
    port_queue[port].push_back(word);
  endtask

  task automatic send_point(input int port, input int slot, input bit exact);
    logic [63:0] words [$];
    point_words(slot, point_expected[slot], exact, 25, words);
    foreach (words[i]) send(port, words[i]);
  endtask

  function automatic logic [63:0] plain_word(input int slot, input int sample);
    return result_word(slot, sample, 1'b0, 16'h3f80, 16'h4000, 16'h3e00);
  endfunction

  task automatic measure(input int warmup, input int length, output int rate);
    wait_cycles(warmup);
    window_results = 0;
    window_start   = cycle;
    window_end     = cycle + length;
    wait_cycles(length);
    rate = int'(window_results * 1000 / length);
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // Probes offered during reset use index 127, which the short runs never
  // allocate, so a probe accepted after the reset is always stray.
  task automatic queue_probes();
    for (int port = 0; port < PORTS; port++) send(port, plain_word(127 * 4 + port, 0));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int interleave_rate;
    int streaming_rate;

    auto_live_limit = 400;
    auto_occluded   = 25;
    start_auto(ROUTE_INTERLEAVE, 8, 1'b1, 128);
    measure(300, 2000, interleave_rate);
    drain(3000);
    check_registers();
    $display("interleave results_per_kilocycle %0d", interleave_rate);

    // One port per bank, so every point comes from one port and rounds in a
    // fixed order.
    start_auto(ROUTE_STREAM, 8, 1'b0, 128);
    measure(300, 2000, streaming_rate);
    drain(3000);
    check_registers();
    $display("streaming results_per_kilocycle %0d", streaming_rate);

    $display("FIGURE results_per_kilocycle %0d", interleave_rate < streaming_rate ? interleave_rate : streaming_rate);
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    int slot;
    int samples [3] = '{1, 8, 32};
    int trials;

    trials = 0;
    latency_max = 0;
    for (int round = 0; round < 4; round++) begin
      for (int size = 0; size < 3; size++) begin
        allocate(samples[size], 1'b0, slot);
        wait_cycles(8);
        send_point((round + size) % PORTS, slot, 1'b0);
        wait_idle(500);
        if (latency_last != LATENCY_IDLE) fail("uncontended release latency", 144'(LATENCY_IDLE), 144'(latency_last));
        trials++;
      end
    end

    check_registers();
    if (latency_max > LATENCY_LIMIT) fail("release latency above its limit", 144'(LATENCY_LIMIT), 144'(latency_max));
    $display("latency trials %0d", trials);
    $display("FIGURE release_latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Test: random_spread
  // ==========================================================================

  task automatic test_random_spread();
    int rate;
    auto_live_limit = 400;
    auto_occluded   = 25;
    start_auto(ROUTE_RANDOM, 8, 1'b1, 128);
    measure(300, 2000, rate);
    drain(3000);

    // Random sample counts and port stalls
    stall_percent = 20;
    start_auto(ROUTE_RANDOM, 0, 1'b1, 96);
    wait_cycles(800);
    drain(3000);
    stall_percent = 0;
    check_registers();
    $display("FIGURE random_spread_results_per_kilocycle %0d", rate);
  endtask

  // ==========================================================================
  // Test: forwarding
  // ==========================================================================

  // Points of one bank, taken from runs of allocations. The points of the
  // other banks stay live until complete_leftovers.
  task automatic bank_points(input int bank, input int count, input int samples, input bit exact, inout int slots [$]);
    int all [$];
    while (slots.size() < count) begin
      all.delete();
      allocate_many(BANKS, samples, exact, all);
      foreach (all[i]) begin
        if (all[i] % BANKS == bank && slots.size() < count) slots.push_back(all[i]);
      end
    end
  endtask

  // Live points without results complete from the port of their bank
  task automatic complete_leftovers();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (point_live[slot] && point_count[slot] == 0) send_point(slot % BANKS, slot, 1'b0);
    end
  endtask

  task automatic test_forwarding();
    int slots [$];
    logic [63:0] stream [$];
    logic [63:0] point_stream [$];
    logic [63:0] per_point [MAX_SAMPLES][8];
    int taken;

    // One port per bank cycling over d points, so the issue distance is d
    for (int distance = 1; distance <= 4; distance++) begin
      slots.delete();
      allocate_many(distance * BANKS, 32, 1'b0, slots);
      for (int bank = 0; bank < BANKS; bank++) begin
        taken = 0;
        foreach (slots[i]) begin
          if (slots[i] % BANKS == bank && taken < 8) begin
            point_stream.delete();
            point_words(slots[i], 32, 1'b0, 25, point_stream);
            for (int s = 0; s < MAX_SAMPLES; s++) per_point[s][taken] = point_stream[s];
            taken++;
          end
        end
        for (int s = 0; s < MAX_SAMPLES; s++) begin
          for (int j = 0; j < taken; j++) send(bank, per_point[s][j]);
        end
      end
      wait_idle(2000);
    end

    // Results right after the init, and with idle cycles between them
    for (int gap = 0; gap <= 4; gap++) begin
      int slot;
      allocate(6, 1'b0, slot);
      for (int s = 0; s < 6; s++) begin
        scheduled_cycle.push_back(cycle + gap + s * (gap + 1));
        scheduled_port.push_back(gap % PORTS);
        scheduled_word.push_back(result_word(slot, 5 - s, s == 2, random_weight(), random_weight(), random_weight()));
      end
      wait_idle(500);
    end

    // Init followed at once by results, one port per bank
    auto_live_limit = 400;
    for (int round = 0; round < 2; round++) begin
      start_auto(ROUTE_STREAM, 2 + 2 * round, 1'b0, 8);
      wait_cycles(300);
      drain(1000);
    end

    // All four ports on d points of one bank, weights exact in any order.
    // The last round repeats four points on bank 0.
    for (int round = 0; round < 5; round++) begin
      int distance;
      distance = round < 4 ? round + 1 : 4;
      slots.delete();
      bank_points(round % BANKS, distance, 32, 1'b1, slots);
      stream.delete();
      for (int s = 0; s < MAX_SAMPLES; s++) begin
        foreach (slots[j]) begin
          stream.push_back(result_word(slots[j], s, $urandom_range(0, 3) == 0,
                                       exact_weight(40 + 20 * j), exact_weight(90), exact_weight(160)));
        end
      end
      foreach (stream[i]) send(i % PORTS, stream[i]);
      wait_idle(2000);
      complete_leftovers();
      wait_idle(2000);
    end

    // Duplicates at distances one to four, with strays of the same bank
    // between them, so the seen bits must be forwarded
    slots.delete();
    allocate_many(BANKS, 8, 1'b0, slots);
    foreach (slots[i]) begin
      int port;
      port = slots[i] % BANKS;
      send(port, plain_word(slots[i], 0));
      for (int distance = 1; distance <= 4; distance++) begin
        for (int gap = 1; gap < distance; gap++) send(port, plain_word(127 * 4 + port, 0));
        send(port, plain_word(slots[i], 0));
      end
      for (int s = 1; s < 8; s++) send(port, plain_word(slots[i], s));
    end
    wait_idle(2000);
    check_registers();
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  task automatic test_errors();
    int slot;
    int slots [$];
    int pool [$];
    int reused [$];
    int reuse;
    logic [31:0] data;
    int latency;

    // Strays to slots never allocated
    for (int port = 0; port < PORTS; port++) send(port, plain_word(port * 5 + 40, 0));
    wait_idle(500);
    check_registers();

    // Range and duplicate before completion, from one port
    allocate(4, 1'b0, slot);
    send(0, plain_word(slot, 0));
    send(0, plain_word(slot, 4));
    send(0, plain_word(slot, 31));
    send(0, plain_word(slot, 1));
    send(0, plain_word(slot, 0));
    send(0, plain_word(slot, 1));
    send(0, plain_word(slot, 2));
    send(0, result_word(slot, 3, 1'b1, 16'h7f80, 16'h3f80, 16'h3f80));
    wait_idle(500);
    check_registers();

    // Weight errors, each weight classed alone and occluded results checked too
    allocate(10, 1'b0, slot);
    send(1, result_word(slot, 0, 1'b0, 16'h7f80, 16'h3f80, 16'h4000));
    send(1, result_word(slot, 1, 1'b0, 16'h3f80, 16'h7fc1, 16'h4000));
    send(1, result_word(slot, 2, 1'b0, 16'h3f80, 16'h3f80, 16'hff80));
    send(1, result_word(slot, 3, 1'b0, 16'hbf80, 16'h8001, 16'hffff));
    send(1, result_word(slot, 4, 1'b0, 16'h8000, 16'h0001, 16'h007f));
    send(1, result_word(slot, 5, 1'b1, 16'h7f80, 16'h3f80, 16'h3f80));
    send(1, result_word(slot, 6, 1'b0, 16'h8040, 16'h3c00, 16'h3c00));
    send(1, result_word(slot, 7, 1'b0, 16'h3f81, 16'h3f82, 16'h3f83));
    send(1, result_word(slot, 8, 1'b0, 16'h7f7f, 16'h0080, 16'h4b00));
    send(1, result_word(slot, 9, 1'b0, 16'hff7f, 16'h7fff, 16'h3f80));
    wait_idle(500);
    check_registers();

    // Stray on a completed point before its release
    allocate(2, 1'b0, slot);
    send(1, plain_word(slot, 0));
    send(1, plain_word(slot, 1));
    scheduled_cycle.push_back(cycle + 6);
    scheduled_port.push_back(2);
    scheduled_word.push_back(plain_word(slot, 0));
    scheduled_cycle.push_back(cycle + 7);
    scheduled_port.push_back(3);
    scheduled_word.push_back(plain_word(slot, 1));
    wait_idle(500);

    // Errors of several banks in one cycle
    for (int port = 0; port < PORTS; port++) send(port, plain_word(120 * 4 + port, 0));
    wait_idle(500);
    check_registers();

    // Late duplicates with the pool full, so that the point reusing the slot
    // can only take the released one. The first duplicate is offered in the
    // cycle of the release, the others are accepted at the edge that loads
    // the release, one cycle and four cycles before it.
    allocate_many(SLOTS - live_count, 1, 1'b0, pool);
    wait_cycles(20);
    if (alloc_ready !== 1'b0) fail("alloc_ready with the pool full", 144'd0, 144'(alloc_ready));
    latency = 0;
    for (int variant = 0; variant < 4; variant++) begin
      int dup_port;
      int lead [4] = '{0, 0, 1, 4};
      longint start;
      slot     = pool[variant * 37 + 5];
      dup_port = (variant + 1) % PORTS;
      request_alloc(4, 1'b0, 1'b0);
      send(variant, plain_word(slot, 0));
      while (port_queue[variant].size() != 0 || res_valid[variant]) tick();
      if (variant == 0) begin
        watch_tag  = point_tag[slot];
        watch_port = dup_port;
        watch_word = result_word(slot, 0, 1'b1, 16'h4000, 16'h4000, 16'h4000);
        watch_on   = 1'b1;
      end else begin
        scheduled_cycle.push_back(point_last_edge[slot] + latency - lead[variant] - 1);
        scheduled_port.push_back(dup_port);
        scheduled_word.push_back(result_word(slot, 0, 1'b1, 16'h4000, 16'h4000, 16'h4000));
      end
      start = cycle;
      while (granted.size() == 0) begin
        tick();
        if (cycle - start > 500) fail_text("released slot not reused");
      end
      if (variant == 0) latency = latency_last;
      if (latency_last != latency) fail("uncontended release latency", 144'(latency), 144'(latency_last));
      reuse = granted.pop_front();
      if (reuse != slot) fail("slot reused after a late duplicate", 144'(slot), 144'(reuse));
      for (int s = 1; s < 4; s++) send((variant + 2) % PORTS, plain_word(reuse, s));
      reused.push_back(reuse);
      wait_idle(1000);
      check_registers();
    end

    // Late duplicates queued behind range errors while the other ports flood
    // the same bank, so that they are still waiting when their point leaves.
    // The pool is full, so the filler goes to another live point of the bank.
    // The third pair sends the duplicate on the port of the original, three
    // results behind it, as in the slot protocol model's counterexample.
    for (int pair = 0; pair < 3; pair++) begin
      int result_port;
      int dup_port;
      int bank;
      int filler;
      logic [63:0] dup_word;
      longint dup_edge;
      longint start;
      result_port = pair == 0 ? 1 : 3;
      dup_port    = pair == 0 ? 0 : 2;
      if (pair == 2) begin
        result_port = 1;
        dup_port    = 1;
      end
      slot        = pool[200 + pair * 41];
      bank        = slot % BANKS;
      filler      = slot ^ 4;
      while (!point_live[filler] || point_expected[filler] != 1 || point_count[filler] != 0) filler = (filler + 4) % SLOTS;
      dup_word    = result_word(slot, 0, 1'b1, 16'h4000, 16'h4000, 16'h4000);
      request_alloc(4, 1'b0, 1'b0);
      send(result_port, plain_word(slot, 0));
      if (result_port != dup_port) begin
        while (port_queue[result_port].size() != 0 || res_valid[result_port]) tick();
      end
      rel_cycles.delete();
      for (int port = 0; port < PORTS; port++) begin
        if (port == result_port && port != dup_port) continue;
        for (int i = 0; i < (port == dup_port ? 3 : 8); i++) send(port, plain_word(filler, 1 + i));
      end
      send(dup_port, dup_word);
      dup_edge = 0;
      start    = cycle;
      while (granted.size() == 0) begin
        tick();
        if (pend_result[dup_port] && pend_word[dup_port] == dup_word) dup_edge = cycle + 1;
        if (cycle - start > 500) fail_text("released slot not reused");
      end
      if (rel_cycles.size() == 0 || dup_edge == 0 || dup_edge > rel_cycles[0] + 1) begin
        fail_text("late duplicate not accepted by the cycle of its point's release");
      end
      reuse = granted.pop_front();
      if (reuse != slot) fail("slot reused after a queued duplicate", 144'(slot), 144'(reuse));
      for (int s = 1; s < 4; s++) send(result_port, plain_word(reuse, s));
      reused.push_back(reuse);
      wait_idle(1000);
      check_registers();
    end

    // A duplicate that reached a reusing point would have completed it
    for (int i = 0; i < 4; i++) send((i + 2) % PORTS, result_word(reused[i], 0, 1'b0, 16'h3f00, 16'h3e80, 16'h3e00));
    send(1, result_word(reused[4], 0, 1'b0, 16'h3f00, 16'h3e80, 16'h3e00));
    send(3, result_word(reused[5], 0, 1'b0, 16'h3f00, 16'h3e80, 16'h3e00));
    send(1, result_word(reused[6], 0, 1'b0, 16'h3f00, 16'h3e80, 16'h3e00));
    complete_leftovers();
    wait_idle(4000);
    check_registers();

    // A result for a free slot against the allocation of that slot. Whether
    // it is stray or counted for the new point is free, so its copy sent
    // later is a duplicate or counted, and the two counters rise by one.
    for (int variant = 0; variant < 3; variant++) begin
      int port;
      int bank;
      int filler;
      int extra_stray;
      logic [63:0] early;
      slot   = predicted_slot();
      bank   = slot % BANKS;
      port   = variant;
      filler = 126 * 4 + bank;
      early  = result_word(slot, 0, 1'b0, 16'h3f00, 16'h4040, 16'h3e00);
      free_word    = early;
      free_pending = 1'b1;
      if (variant == 2) begin
        for (int other = 0; other < PORTS; other++) begin
          for (int i = 0; i < (other == port ? 4 : 8); i++) send(other, plain_word(filler, 0));
        end
      end
      send(port, early);
      if (variant == 0) request_alloc(2, 1'b0, 1'b1);
      while (!(pend_result[port] && pend_word[port] == early)) tick();
      if (variant == 1) wait_cycles(2);
      if (variant != 0) request_alloc(2, 1'b0, 1'b1);
      while (granted.size() == 0 || free_pending) tick();
      reuse = granted.pop_front();
      if (reuse != slot) fail("slot of an allocation from an idle pool", 144'(slot), 144'(reuse));
      send((port + 1) % PORTS, early);
      send((port + 1) % PORTS, result_word(slot, 1, 1'b0, 16'h3e80, 16'h3f80, 16'h4000));
      wait_idle(1000);
      read_counter_pair(extra_stray);
      $display("free slot result, variant %0d: %s", variant, extra_stray == 1 ? "stray" : "counted");
      check_registers();
    end
  endtask

  // Slot that the next allocation takes from a settled pool
  function automatic int predicted_slot();
    for (int step = 1; step <= BANKS; step++) begin
      int bank;
      bank = (last_bank + step) % BANKS;
      for (int index = 0; index < 128; index++) begin
        if (!point_live[index * 4 + bank]) return index * 4 + bank;
      end
    end
    return -1;
  endfunction

  // The stray and duplicate counts together must exceed the model by one
  task automatic read_counter_pair(output int extra_stray);
    int stray;
    axi_request_t request;
    int duplicate;
    request           = '0;
    request.unchecked = 1'b1;
    request.addr      = ADDR_ERR_STRAY;
    read_queue.push_back(request);
    wait_axi(200);
    stray             = int'(read_last_data);
    request.addr      = ADDR_ERR_DUP;
    read_queue.push_back(request);
    wait_axi(200);
    duplicate         = int'(read_last_data);
    if (longint'(stray + duplicate) != error_model[STRAY] + error_model[DUPLICATE] + 1) begin
      fail("stray and duplicate counts after a free-slot result", 144'(error_model[STRAY] + error_model[DUPLICATE] + 1),
           144'(stray + duplicate));
    end
    extra_stray            = stray - int'(error_model[STRAY]);
    error_model[STRAY]     = stray;
    error_model[DUPLICATE] = duplicate;
  endtask

  // ==========================================================================
  // Test: fp_corners
  // ==========================================================================

  task automatic send_weights(input int port, input int slot, input logic [15:0] weights [$]);
    foreach (weights[i]) send(port, result_word(slot, i, 1'b0, weights[i], weights[i], weights[i]));
  endtask

  task automatic test_fp_corners();
    int slot;
    logic [15:0] weights [$];

    // Ties to even, where 1 + 2**-24 stays 1 and 1 + 2**-23 + 2**-24 rounds up
    weights = '{16'h3f80, 16'h3380, 16'h3400, 16'h3380, 16'h3380};
    allocate(weights.size(), 1'b0, slot);
    send_weights(0, slot, weights);

    // Mantissa carry when 2 - 2**-23 plus 2**-24 rounds to 2
    weights.delete();
    for (int k = 0; k <= 23; k++) weights.push_back({1'b0, 8'(127 - k), 7'd0});
    weights.push_back(16'h3380);
    allocate(weights.size(), 1'b0, slot);
    send_weights(1, slot, weights);

    // Large exponent gaps, sticky bits
    weights = '{16'h7100, 16'h3f80, 16'h0080, 16'h3f81, 16'h5f00, 16'h2001, 16'h4001};
    allocate(weights.size(), 1'b0, slot);
    send_weights(2, slot, weights);

    // Overflow by rounding, the FP32 maximum plus half an ulp
    weights.delete();
    weights.push_back(16'h7f7f);
    for (int k = 8; k <= 23; k++) weights.push_back({1'b0, 8'(254 - k), 7'd0});
    weights.push_back({1'b0, 8'(254 - 24), 7'd0});
    weights.push_back(16'h3f80);
    allocate(weights.size(), 1'b0, slot);
    send_weights(3, slot, weights);

    // FP32 maximum is kept, then overflow by sum, then infinity stays
    weights.delete();
    weights.push_back(16'h7f7f);
    for (int k = 8; k <= 23; k++) weights.push_back({1'b0, 8'(254 - k), 7'd0});
    allocate(weights.size(), 1'b0, slot);
    send_weights(0, slot, weights);
    weights = '{16'h7f7f, 16'h7f7f, 16'h7f00, 16'h3f80, 16'h0001};
    allocate(weights.size(), 1'b0, slot);
    send_weights(1, slot, weights);

    // Zero exponents, negative zero, and invalid weights add nothing
    weights = '{16'h0000, 16'h0001, 16'h007f, 16'h8000, 16'h8001, 16'hbf80, 16'h7f80, 16'hff80, 16'h7fc0,
                16'hffff, 16'h0080, 16'h3f80};
    allocate(weights.size(), 1'b0, slot);
    send_weights(2, slot, weights);

    // All samples occluded
    allocate(32, 1'b0, slot);
    for (int s = 0; s < 32; s++) send(3, result_word(slot, s, 1'b1, 16'h4f00, 16'h7f7f, 16'h3f80));

    // Smallest normal weights and a point with all zero weights
    allocate(32, 1'b0, slot);
    for (int s = 0; s < 32; s++) send(0, result_word(slot, s, 1'b0, 16'h0080, 16'h0081, 16'h00ff));
    allocate(3, 1'b0, slot);
    for (int s = 0; s < 3; s++) send(1, result_word(slot, s, 1'b0, 16'h0000, 16'h8000, 16'h0000));
    wait_idle(1000);
    check_registers();

    // Random weights over the whole range, one port per bank
    auto_live_limit = 400;
    auto_occluded   = 20;
    start_auto(ROUTE_STREAM, 0, 1'b0, 96);
    wait_cycles(1500);
    drain(3000);
    check_registers();
  endtask

  // ==========================================================================
  // Test: full_pool
  // ==========================================================================

  task automatic test_full_pool();
    int slots [$];
    int reuse;
    int freed [$];
    logic [31:0] data;
    bit seen [SLOTS];

    // Fill from reset in rotation order, lowest index first
    check_rotation = 1'b1;
    allocate_many(SLOTS, 2, 1'b0, slots);
    for (int i = 0; i < SLOTS; i++) seen[i] = 1'b0;
    foreach (slots[i]) begin
      if (slots[i] != i) fail("slot order from reset", 144'(i), 144'(slots[i]));
      seen[slots[i]] = 1'b1;
    end
    check_rotation = 1'b0;

    // Empty pool
    request_alloc(2, 1'b0, 1'b0);
    wait_cycles(40);
    if (granted.size() != 0) fail_text("allocation granted from an empty pool");
    if (alloc_ready !== 1'b0) fail("alloc_ready with the pool empty", 144'd0, 144'(alloc_ready));
    axi_read(ADDR_STATUS, 1'b1, data);

    // One release frees exactly that slot
    send(2, plain_word(slots[77], 0));
    send(2, plain_word(slots[77], 1));
    while (granted.size() == 0) tick();
    reuse = granted.pop_front();
    if (reuse != slots[77]) fail("slot reused from a full pool", 144'(slots[77]), 144'(reuse));
    send_point(3, reuse, 1'b0);
    wait_idle(500);
    check_registers();

    // Several releases in different banks, reused in rotation at the lowest index
    freed = '{slots[301], slots[14], slots[200], slots[455], slots[9], slots[10]};
    foreach (freed[i]) begin
      send(freed[i] % BANKS, plain_word(freed[i], 1));
      send(freed[i] % BANKS, plain_word(freed[i], 0));
    end
    wait_idle(500);
    check_rotation = 1'b1;
    slots.delete();
    allocate_many(freed.size(), 1, 1'b0, slots);
    check_rotation = 1'b0;
    foreach (slots[i]) send(slots[i] % BANKS, result_word(slots[i], 0, 1'b0, random_weight(), random_weight(), random_weight()));
    wait_idle(500);
    check_registers();

    // Inits of two points of bank 1 back to back with results of the first,
    // the sequences of the bank pipeline model's forwarding counterexamples.
    // Only two slots are free, so both allocations go to bank 1.
    slots.delete();
    allocate_many(SLOTS - live_count, 2, 1'b0, slots);
    freed.delete();
    for (int slot = 1; slot < SLOTS && freed.size() < 2; slot += BANKS) begin
      if (point_live[slot] && point_expected[slot] == 2 && point_count[slot] == 0) freed.push_back(slot);
    end
    foreach (freed[i]) begin
      send(i, plain_word(freed[i], 0));
      send(i, plain_word(freed[i], 1));
    end
    wait_idle(500);
    for (int variant = 0; variant < 2; variant++) begin
      int first;
      int second;
      longint first_edge;
      request_alloc(2, 1'b0, 1'b0);
      if (variant == 0) begin
        request_alloc(2, 1'b0, 1'b0);
        while (granted.size() == 0) tick();
        first      = granted.pop_front();
        first_edge = cycle;
        send(0, result_word(first, 0, 1'b0, random_weight(), random_weight(), random_weight()));
        while (granted.size() == 0) tick();
        if (cycle != first_edge + 1) fail("second grant from one bank", 144'(first_edge + 1), 144'(cycle));
        second = granted.pop_front();
        send(0, result_word(first, 1, 1'b1, random_weight(), random_weight(), random_weight()));
      end else begin
        while (!pend_alloc) tick();
        first = int'(pend_alloc_slot);
        send(0, result_word(first, 1, 1'b0, random_weight(), random_weight(), random_weight()));
        tick();
        request_alloc(2, 1'b0, 1'b0);
        tick();
        send(0, result_word(first, 0, 1'b0, random_weight(), random_weight(), random_weight()));
        while (granted.size() < 2) tick();
        void'(granted.pop_front());
        second = granted.pop_front();
      end
      if (first % BANKS != 1 || second % BANKS != 1) fail("slots of bank 1", 144'(1), 144'({first[15:0], second[15:0]}));
      send(2, plain_word(second, 1));
      send(2, plain_word(second, 0));
      wait_idle(500);
    end
    check_registers();

    // Drain the pool from every port while it is reused
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (point_live[slot] && point_count[slot] == 0) begin
        for (int sample = 0; sample < 2; sample++) bank_work[slot % BANKS].push_back(plain_word(slot, sample));
      end
    end
    auto_live_limit = SLOTS;
    auto_occluded   = 50;
    route_mode      = ROUTE_STREAM;
    auto_samples    = 3;
    auto_exact      = 1'b0;
    auto_lookahead  = 40;
    auto_on         = 1'b1;
    wait_cycles(1200);
    drain(4000);
    check_registers();
  endtask

  // ==========================================================================
  // Test: bank_burst
  // ==========================================================================

  task automatic test_bank_burst();
    int slots [$];
    int burst;
    longint first;
    longint span;
    int rate;

    // One bank completes a point in every cycle with the others idle
    slots.delete();
    bank_points(2, 64, 1, 1'b0, slots);
    wait_idle(500);
    rel_cycles.delete();
    foreach (slots[i]) send(i % PORTS, result_word(slots[i], 0, 1'b0, random_weight(), random_weight(), random_weight()));
    wait_idle(1000);
    burst = rel_cycles.size();
    if (burst != 64) fail("releases of the burst", 144'd64, 144'(burst));
    span = rel_cycles[burst - 1] - rel_cycles[0];
    rate = int'((burst - 1) * 1000 / span);
    $display("FIGURE single_bank_releases_per_kilocycle %0d", rate);
    if (rate < 950) fail("single-bank release rate per kilocycle", 144'd950, 144'(rate));

    complete_leftovers();
    wait_idle(1000);

    // Round robin of a bank over its result queues. A stray from port p
    // leaves the pointer at p, the inits that follow do not move it, and
    // four results reaching the bank together then issue from port p + 1 on.
    for (int trial = 0; trial < 2 * BANKS; trial++) begin
      int bank;
      int start;
      bank  = trial % BANKS;
      start = (trial + trial / BANKS) % PORTS;
      send(start, plain_word(127 * 4 + bank, 0));
      wait_idle(200);
      slots.delete();
      bank_points(bank, PORTS, 1, 1'b0, slots);
      wait_idle(500);
      rel_tags.delete();
      for (int port = 0; port < PORTS; port++) begin
        send(port, result_word(slots[port], 0, 1'b0, random_weight(), random_weight(), random_weight()));
      end
      wait_idle(500);
      for (int k = 0; k < PORTS; k++) begin
        int port;
        port = (start + 1 + k) % PORTS;
        if (rel_tags.size() <= k || point_tag[slots[port]] != rel_tags[k]) begin
          fail($sformatf("bank %0d release %0d after a stray from port %0d", bank, k, start),
               144'(point_tag[slots[port]]), 144'(rel_tags.size() > k ? rel_tags[k] : 16'd0));
        end
      end
      complete_leftovers();
      wait_idle(1000);
    end

    // Every bank completes a point in every cycle, so issue must stall on
    // the release-queue reservation without losing a point. In the first
    // round every port sends 16 results to every bank, so that all sixteen
    // queues back up while issue stalls.
    for (int round = 0; round < 3; round++) begin
      slots.delete();
      allocate_many(round == 0 ? 256 : 160, 1, 1'b0, slots);
      wait_idle(500);
      foreach (slots[i]) begin
        send(round == 0 ? (slots[i] / BANKS) % PORTS : i % PORTS,
             result_word(slots[i], 0, $urandom_range(0, 3) == 0, random_weight(), random_weight(), random_weight()));
      end
      wait_idle(2000);
    end

    // Bank 0 held on the release-queue reservation while ports 0 and 1
    // stream to it and ports 2 and 3 keep the other banks releasing. Port 1
    // then wins every eighth cycle, and its queue holds all 13 entries for
    // three cycles between pops while the head steps through every entry.
    slots.delete();
    allocate_many(384, 1, 1'b0, slots);
    wait_idle(500);
    foreach (slots[i]) begin
      int bank;
      int index;
      bank  = slots[i] % BANKS;
      index = slots[i] / BANKS;
      send(bank == 0 ? index % 2 : 2 + index % 2,
           result_word(slots[i], 0, $urandom_range(0, 3) == 0, random_weight(), random_weight(), random_weight()));
    end
    wait_idle(2000);
    check_registers();
  endtask

  // ==========================================================================
  // Test: axi
  // ==========================================================================

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] resp);
    logic [31:0] data;
    axi_read(addr, 1'b1, data);
    if (read_last_resp !== resp) fail($sformatf("rresp of %h", addr), 144'(resp), 144'(read_last_resp));
    if (data !== value) fail($sformatf("rdata of %h", addr), 144'(value), 144'(data));
  endtask

  // Stray stream from one port with a clear in the middle. Events counted
  // before the write handshake are cleared, and events of results accepted
  // after the write response are kept. The cut between them must lie at one
  // fixed distance from the write handshake.
  task automatic clear_against_events(input int lead, output int cut);
    longint accept [$];
    longint clear_edge;
    int counted;
    int kept_least;
    int kept_most;
    bit posted;
    axi_request_t request;

    posted = 1'b0;
    for (int i = 0; i < 48; i++) send(0, plain_word(127 * 4, 0));
    while (port_queue[0].size() != 0 || res_valid[0] || !posted || write_busy || write_queue.size() != 0) begin
      tick();
      if (pend_result[0]) accept.push_back(cycle + 1);
      if (!posted && accept.size() == lead) begin
        post_write(ADDR_CTRL, 32'h3, 4'h1);
        write_queue[write_queue.size() - 1].addr_delay = 4'd0;
        write_queue[write_queue.size() - 1].data_delay = 4'd0;
        posted = 1'b1;
      end
    end
    clear_edge = write_accept_cycle;
    wait_idle(500);

    request           = '0;
    request.addr      = ADDR_ERR_STRAY;
    request.unchecked = 1'b1;
    read_queue.push_back(request);
    wait_axi(200);
    counted = int'(read_last_data);

    kept_least = 0;
    kept_most  = 0;
    foreach (accept[i]) begin
      if (accept[i] > write_bvalid_cycle) kept_least++;
      if (accept[i] + LATENCY_LIMIT > clear_edge) kept_most++;
    end
    if (counted < kept_least) fail("strays kept after a clear, at least", 144'(kept_least), 144'(counted));
    if (counted > kept_most) fail("strays kept after a clear, at most", 144'(kept_most), 144'(counted));
    cut = counted >= accept.size() || counted == 0 ? -1000 : int'(accept[accept.size() - counted] - clear_edge);
    error_model[STRAY] = counted;
  endtask

  task automatic test_axi();
    logic [31:0] data;
    int slot;
    int cut [3];
    logic [11:0] unmapped [6] = '{12'h00c, 12'h020, 12'h024, 12'h100, 12'h800, 12'hffc};

    // Reset values
    expect_read(ADDR_ID, ID_VALUE, RESP_OKAY);
    expect_read(ADDR_CTRL, 32'h1, RESP_OKAY);
    expect_read(ADDR_STATUS, 32'd512, RESP_OKAY);
    for (int addr = 'h10; addr <= 'h1c; addr += 4) expect_read(12'(addr), 32'd0, RESP_OKAY);

    // Unmapped and unaligned
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'd0, RESP_SLVERR);
      axi_write(unmapped[i], 32'hffff_fffe, 4'hf);
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_read(ADDR_ID + 12'(offset), 32'd0, RESP_SLVERR);
      expect_read(ADDR_CTRL + 12'(offset), 32'd0, RESP_SLVERR);
      axi_write(ADDR_CTRL + 12'(offset), 32'h0, 4'hf);
      expect_read(ADDR_CTRL, 32'h1, RESP_OKAY);
    end

    // Read-only registers refuse writes
    axi_write(ADDR_ID, 32'h0, 4'hf);
    axi_write(ADDR_STATUS, 32'h0, 4'hf);
    for (int addr = 'h10; addr <= 'h1c; addr += 4) axi_write(12'(addr), 32'h0, 4'hf);
    check_registers();

    // Strobes and ignored bits of CTRL
    axi_write(ADDR_CTRL, 32'h0, 4'h0);
    expect_read(ADDR_CTRL, 32'h1, RESP_OKAY);
    axi_write(ADDR_CTRL, 32'h0, 4'he);
    expect_read(ADDR_CTRL, 32'h1, RESP_OKAY);
    axi_write(ADDR_CTRL, 32'hffff_fff0, 4'h1);
    expect_read(ADDR_CTRL, 32'h0, RESP_OKAY);
    axi_write(ADDR_CTRL, 32'hffff_ff01, 4'hf);
    expect_read(ADDR_CTRL, 32'h1, RESP_OKAY);

    // Address before data, data before address, slow response takers
    post_write(ADDR_CTRL, 32'h0, 4'h1);
    write_queue[0].addr_delay = 4'd0;
    write_queue[0].data_delay = 4'd3;
    write_queue[0].resp_delay = 4'd4;
    wait_axi(200);
    post_write(ADDR_CTRL, 32'h1, 4'h1);
    write_queue[0].addr_delay = 4'd3;
    write_queue[0].data_delay = 4'd0;
    post_read(ADDR_ID, 1'b1);
    read_queue[0].resp_delay = 4'd5;
    wait_axi(200);

    // Read and write accepted together return the old value
    for (int round = 0; round < 4; round++) begin
      post_write(ADDR_CTRL, round % 2 == 0 ? 32'h0 : 32'h1, 4'h1);
      post_read(ADDR_CTRL, 1'b1);
      write_queue[0].addr_delay = 4'd0;
      write_queue[0].data_delay = 4'd0;
      read_queue[0].addr_delay  = 4'd0;
      wait_axi(200);
    end
    expect_read(ADDR_CTRL, 32'h1, RESP_OKAY);

    // Allocation disable holds requests until enabled again
    auto_live_limit = 400;
    auto_occluded   = 25;
    start_auto(ROUTE_STREAM, 4, 1'b0, 32);
    wait_cycles(100);
    axi_write(ADDR_CTRL, 32'h0, 4'h1);
    wait_cycles(100);
    if (alloc_ready !== 1'b0) fail("alloc_ready with allocation disabled", 144'd0, 144'(alloc_ready));
    post_read(ADDR_STATUS, 1'b0);
    wait_axi(200);
    axi_write(ADDR_CTRL, 32'h1, 4'h1);
    wait_cycles(100);
    drain(2000);
    check_registers();

    // Errors of every kind, then a clear read together with its write
    send(0, plain_word(127 * 4 + 1, 0));
    allocate(2, 1'b0, slot);
    send(1, plain_word(slot, 5));
    send(1, plain_word(slot, 0));
    send(1, plain_word(slot, 0));
    send(1, result_word(slot, 1, 1'b0, 16'h7f80, 16'h3f80, 16'h3f80));
    wait_idle(500);
    check_registers();
    for (int addr = 'h10; addr <= 'h1c; addr += 4) begin
      post_write(ADDR_CTRL, 32'h3, 4'h1);
      post_read(12'(addr), 1'b1);
      write_queue[0].addr_delay = 4'd0;
      write_queue[0].data_delay = 4'd0;
      read_queue[0].addr_delay  = 4'd0;
      wait_axi(200);
      check_registers();
      send(0, plain_word(127 * 4 + 1, 0));
      allocate(2, 1'b0, slot);
      send(1, plain_word(slot, 5));
      send(1, plain_word(slot, 0));
      send(1, plain_word(slot, 0));
      send(1, result_word(slot, 1, 1'b0, 16'h7f80, 16'h3f80, 16'h3f80));
      wait_idle(500);
    end
    axi_write(ADDR_CTRL, 32'h3, 4'h1);
    expect_read(ADDR_CTRL, 32'h1, RESP_OKAY);
    check_registers();

    if (axi_together == 0) fail_text("no read and write were accepted at one edge");

    // A clear against a stream of error events, at three offsets
    for (int i = 0; i < 3; i++) begin
      clear_against_events(16 + i, cut[i]);
      if (cut[i] == -1000) fail_text("clear did not cut the stray stream");
      if (cut[i] != CLEAR_CUT) fail("first result counted after a clear, against the write edge", 144'(CLEAR_CUT), 144'(cut[i]));
    end
    check_registers();

    // Reads of clk registers during traffic
    start_auto(ROUTE_INTERLEAVE, 8, 1'b1, 96);
    for (int i = 0; i < 20; i++) begin
      post_read(i % 2 == 0 ? ADDR_STATUS : ADDR_ERR_STRAY, 1'b0);
      post_write(ADDR_CTRL, 32'h1, 4'($urandom));
      wait_axi(200);
    end
    drain(2000);
    check_registers();
  endtask

  // ==========================================================================
  // Reset tests
  // ==========================================================================

  // Traffic of every kind, left running across the reset
  task automatic start_mixed_traffic();
    auto_live_limit = 200;
    auto_occluded   = 25;
    start_auto(ROUTE_INTERLEAVE, 0, 1'b1, 96);
    stall_percent = 10;
  endtask

  task automatic after_reset_access(input bit check_counters);
    logic [31:0] data;
    int slot;

    // Offered from the first cycle after the reset ends. Every other time
    // the allocation waits, so that alloc_ready is seen with no handshake.
    queue_probes();
    post_read(ADDR_CTRL, 1'b1);
    post_read(ADDR_ID, 1'b1);
    late_alloc = !late_alloc;
    if (late_alloc) wait_cycles(10);
    request_alloc(3, 1'b0, 1'b0);
    while (granted.size() == 0) tick();
    slot = granted.pop_front();
    send_point(slot % BANKS, slot, 1'b0);
    wait_idle(2000);
    if (check_counters) check_registers();
  endtask

  task automatic test_reset_core();
    int length;

    // Alone on an idle block, then an access in the first cycle after
    core_reset(CORE_RESET_CYCLES);
    after_reset_access(1'b1);

    // At every clk offset of a write and of a read, so that the first
    // axi_clk edge at or after E0 meets each step of the transfer
    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) post_write(ADDR_CTRL, 32'h0, 4'h1);
        else post_read(ADDR_ERR_STRAY, 1'b0);
        if (kind == 0) write_queue[0].addr_delay = 4'd0;
        if (kind == 0) write_queue[0].data_delay = 4'd0;
        if (kind == 1) read_queue[0].addr_delay = 4'd0;
        wait_cycles(offset);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) begin
          tick();
          queue_probes();
        end
        rst_n = 1'b1;
        write_queue.delete();
        read_queue.delete();
        after_reset_access(offset % 4 == 0);
      end
    end

    // In mid traffic, at the minimum length and longer, with transfers
    // offered at every edge around the assertion
    for (int round = 0; round < 8; round++) begin
      start_mixed_traffic();
      post_read(ADDR_STATUS, 1'b0);
      post_write(ADDR_CTRL, 32'h1, 4'h1);
      wait_cycles($urandom_range(60, 260));
      length = round < 5 ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + $urandom_range(1, 6);
      rst_n = 1'b0;
      repeat (length) begin
        tick();
        queue_probes();
      end
      rst_n = 1'b1;
      auto_on = 1'b0;
      stall_percent = 0;
      after_reset_access(1'b1);
    end
    if (reset_edge_transfers == 0) fail_text("no transfer was offered at a reset edge");
    $display("transfers discarded at reset edges %0d", reset_edge_transfers);
  endtask

  task automatic axi_reset_at(input int offset, input bit write);
    if (write) post_write(ADDR_CTRL, 32'h0, 4'h1);
    else post_read(ADDR_ERR_WGT, 1'b0);
    wait_cycles(offset);
    s_axi_aresetn = 1'b0;
    repeat (AXI_RESET_CYCLES) begin
      tick();
      if (!write_busy && write_queue.size() == 0) post_write(ADDR_CTRL, 32'h1, 4'h1);
    end
    s_axi_aresetn = 1'b1;
    read_queue.delete();
    post_read(ADDR_CTRL, 1'b1);
    post_read(ADDR_ID, 1'b1);
    wait_axi(400);
    axi_write(ADDR_CTRL, 32'h1, 4'h1);
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;

    // Alone on an idle block, after some errors
    send(0, plain_word(127 * 4 + 2, 0));
    send(1, plain_word(127 * 4 + 3, 0));
    wait_idle(500);
    axi_write(ADDR_CTRL, 32'h0, 4'h1);
    s_axi_aresetn = 1'b0;
    wait_cycles(AXI_RESET_CYCLES);
    s_axi_aresetn = 1'b1;
    post_read(ADDR_CTRL, 1'b1);
    wait_axi(400);
    check_registers();

    // In every clk cycle of a write and of a read, in both phases of
    // axi_clk, with core traffic running
    start_mixed_traffic();
    for (int offset = 0; offset < 14; offset++) begin
      axi_reset_at(offset, 1'b1);
      axi_reset_at(offset, 1'b0);
    end
    drain(3000);
    check_registers();
  endtask

  task automatic both_reset(input int length);
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (length) begin
      tick();
      queue_probes();
    end
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  task automatic test_reset_both();
    // At every clk offset of a write and of a read, so that E0 also meets a
    // pending response
    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) post_write(ADDR_CTRL, 32'h1, 4'h1);
        else post_read(ADDR_ID, 1'b1);
        if (kind == 0) write_queue[0].addr_delay = 4'd0;
        if (kind == 0) write_queue[0].data_delay = 4'd0;
        if (kind == 1) read_queue[0].addr_delay = 4'd0;
        wait_cycles(offset);
        both_reset(CORE_RESET_CYCLES);
        write_queue.delete();
        read_queue.delete();
        after_reset_access(offset % 4 == 0);
      end
    end

    // From random traffic and random AXI state
    for (int round = 0; round < 8; round++) begin
      start_mixed_traffic();
      wait_cycles($urandom_range(30, 200));
      if (round % 2 == 0) post_write(ADDR_CTRL, 32'h0, 4'h1);
      else post_read(ADDR_STATUS, 1'b0);
      wait_cycles(round % 10);
      both_reset(CORE_RESET_CYCLES);
      write_queue.delete();
      read_queue.delete();
      auto_on = 1'b0;
      stall_percent = 0;
      after_reset_access(1'b1);
    end
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  // rst_n is low from the first edge. The AXI reset is high throughout
  // (none), released with rst_n (with_core), or held until the first axi_clk
  // edge after R and released there as a flop on clk enabled by axi_phase
  // would release it (late). The reset runs also offer core traffic from
  // cycle R, and the other runs start on an untouched block.
  task automatic power_up(input int length, input string axi_reset, input bit core_access);
    logic [31:0] data;
    int slot;

    rst_n         = 1'b0;
    s_axi_aresetn = axi_reset == "none";
    wait_cycles(length);
    rst_n = 1'b1;
    if (axi_reset == "with_core") s_axi_aresetn = 1'b1;
    tick();

    // Accesses from cycle R, with bready and rready high so that a response
    // left over from power-up would be taken
    if (core_access) begin
      queue_probes();
      request_alloc(3, 1'b0, 1'b0);
    end
    ready_early   = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;

    // Late AXI release, with the valids one axi_clk cycle after it
    if (axi_reset == "late") begin
      do tick(); while (!axi_edge);
      s_axi_aresetn = 1'b1;
      do tick(); while (!axi_edge);
    end

    // CTRL write and ID read, offered together
    post_write(ADDR_CTRL, 32'h0, 4'h1);
    post_read(ADDR_ID, 1'b1);
    write_queue[0].addr_delay = 4'd0;
    write_queue[0].data_delay = 4'd0;
    write_queue[0].resp_delay = 4'd0;
    read_queue[0].addr_delay  = 4'd0;
    read_queue[0].resp_delay  = 4'd0;
    axi_start_write();
    axi_start_read();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = write_now.addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = write_now.data;
    s_axi_wstrb   = write_now.strb;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = read_now.addr;

    if (core_access) begin
      while (granted.size() == 0) tick();
      slot = granted.pop_front();
      send_point(slot % BANKS, slot, 1'b0);
    end
    wait_axi(100);
    ready_early = 1'b0;

    // Both handshakes at R+8, the earliest edge
    if (write_accept_cycle != core_reset_end + 8) begin
      fail("write handshake after power-up", 144'(core_reset_end + 8), 144'(write_accept_cycle));
    end
    if (read_accept_cycle != core_reset_end + 8) begin
      fail("read handshake after power-up", 144'(core_reset_end + 8), 144'(read_accept_cycle));
    end

    // The write took effect, and CTRL is set again for the test
    axi_read(ADDR_CTRL, 1'b1, data);
    axi_write(ADDR_CTRL, 32'h1, 4'h1);
    wait_idle(2000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    int power_up_cycles;
    string power_up_axi;

    cycle                = 0;
    checks_on            = 1'b0;
    failures             = 0;
    core_history         = 8'd0;
    axi_history          = 4'd0;
    phase_last           = 1'b0;
    phase_running        = 1'b0;
    axi_edges_since_core = 0;
    core_reset_end       = -1;
    powered_up           = 1'b0;
    axi_cut_pending      = 1'b0;
    axi_core_hold        = 1'b0;
    core_first_transfer  = 0;
    axi_first_transfer   = 0;
    next_tag             = 16'h0100;
    last_bank            = BANKS - 1;
    check_rotation       = 1'b0;
    last_activity        = 0;
    results_accepted     = 0;
    releases_seen        = 0;
    window_start         = 0;
    window_end           = 0;
    window_results       = 0;
    latency_max          = 0;
    latency_last         = 0;
    reset_edge_transfers = 0;
    pend_alloc           = 1'b0;
    last_grant           = 1'b0;
    late_alloc           = 1'b0;
    route_mode           = ROUTE_STREAM;
    stall_percent        = 0;
    auto_on              = 1'b0;
    auto_samples         = 8;
    auto_exact           = 1'b1;
    auto_occluded        = 25;
    auto_lookahead       = 64;
    auto_live_limit      = 400;
    watch_on             = 1'b0;
    free_pending         = 1'b0;
    ctrl_enable          = 1'b1;
    enable_off_cycle     = 0;
    axi_together         = 0;
    write_busy           = 1'b0;
    read_busy            = 1'b0;
    write_bvalid_cycle   = 0;
    write_accept_cycle   = 0;
    axi_outputs_last     = 41'd0;
    ready_early          = 1'b0;
    for (int tag = 0; tag < 65536; tag++) tag_slot[tag] = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      point_live[slot]     = 1'b0;
      point_complete[slot] = 1'b0;
      point_tag[slot]      = 16'd0;
      slot_release[slot]   = -8;
    end
    for (int port = 0; port < PORTS; port++) begin
      pend_result[port] = 1'b0;
      res_data[port]    = 64'd0;
    end
    res_valid     = 4'd0;
    alloc_valid   = 1'b0;
    alloc_tag     = 16'd0;
    alloc_count   = 5'd0;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awaddr  = 12'd0;
    s_axi_wdata   = 32'd0;
    s_axi_wstrb   = 4'd0;
    s_axi_araddr  = 12'd0;
    axi_reset_state();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Power-up reset. Unless the run names them, the reset runs use the
    // minimum length and the others a longer one with the AXI reset alongside.
    if (!$value$plusargs("power_up_cycles=%d", power_up_cycles)) begin
      power_up_cycles = test_name == "reset_core" || test_name == "reset_both" ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + 4;
    end
    if (!$value$plusargs("axi_reset=%s", power_up_axi)) begin
      power_up_axi = test_name == "reset_core" ? "none" : "with_core";
    end
    if (power_up_cycles < CORE_RESET_CYCLES) fail_text("power-up reset below its minimum length");
    if (power_up_axi != "none" && power_up_axi != "with_core" && power_up_axi != "late") begin
      fail_text({"unknown AXI reset ", power_up_axi});
    end
    $display("power-up reset %0d cycles, AXI reset %s", power_up_cycles, power_up_axi);
    power_up(power_up_cycles, power_up_axi, test_name == "reset_core" || test_name == "reset_both");
    check_registers();

    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "random_spread": test_random_spread();
      "forwarding":    test_forwarding();
      "errors":        test_errors();
      "fp_corners":    test_fp_corners();
      "full_pool":     test_full_pool();
      "bank_burst":    test_bank_burst();
      "axi":           test_axi();
      "reset_core":    test_reset_core();
      "reset_axi":     test_reset_axi();
      "reset_both":    test_reset_both();
      default:         fail_text({"unknown test ", test_name});
    endcase

    drain(4000);
    check_registers();
    $display("results %0d releases %0d", results_accepted, releases_seen);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
