// Scan capture against the pre-scan netlist

`timescale 1ns/1ps

module tb_scan_capture;

`include "scan_bench.svh"

  // Capture clocks of each pattern: bit 0 pulses clk, bit 1 pulses axi_clk
  localparam int PATTERNS = 12;
  localparam logic [1:0] CAPTURE_CLOCKS [PATTERNS] = '{
    2'b01, 2'b10, 2'b11, 2'b01, 2'b10, 2'b11, 2'b01, 2'b10, 2'b11, 2'b01, 2'b10, 2'b11
  };
  localparam int DOMAIN_CLK = 0;
  localparam int DOMAIN_AXI = 1;

`include "capture_sizes.svh"

  // Pre-scan netlist on its own core clocks, sharing the TAP pins and every other input
  logic reference_clk;
  logic reference_axi_clk;

  atu_prescan reference (
    .clk(reference_clk),
    .axi_clk(reference_axi_clk),
    .tck(harness.tck),
    .rst_n(harness.rst_n),
    .axi_rst_n(harness.axi_rst_n),
    .trst_n(harness.trst_n),
    .req_valid(harness.req_valid),
    .req_ready(),
    .req_addr(harness.req_addr),
    .req_sector(harness.req_sector),
    .req_op(harness.req_op),
    .req_format(harness.req_format),
    .req_word_mask(harness.req_word_mask),
    .req_half_mask(harness.req_half_mask),
    .req_operand(harness.req_operand),
    .req_compare(harness.req_compare),
    .req_tag(harness.req_tag),
    .rsp_valid(),
    .rsp_ready(harness.rsp_ready),
    .rsp_old(),
    .rsp_tag(),
    .rsp_status(),
    .l2_rd_valid(),
    .l2_rd_ready(harness.l2_rd_ready),
    .l2_rd_addr(),
    .l2_fill_valid(harness.l2_fill_valid),
    .l2_fill_ready(),
    .l2_fill_addr(harness.l2_fill_addr),
    .l2_fill_beat(harness.l2_fill_beat),
    .l2_fill_data(harness.l2_fill_data),
    .l2_wb_valid(),
    .l2_wb_ready(harness.l2_wb_ready),
    .l2_wb_addr(),
    .l2_wb_beat(),
    .l2_wb_data(),
    .l2_wb_done(harness.l2_wb_done),
    .l2_idle(harness.l2_idle),
    .s_axi_awvalid(harness.s_axi_awvalid),
    .s_axi_awready(),
    .s_axi_awaddr(harness.s_axi_awaddr),
    .s_axi_wvalid(harness.s_axi_wvalid),
    .s_axi_wready(),
    .s_axi_wdata(harness.s_axi_wdata),
    .s_axi_wstrb(harness.s_axi_wstrb),
    .s_axi_bvalid(),
    .s_axi_bready(harness.s_axi_bready),
    .s_axi_bresp(),
    .s_axi_arvalid(harness.s_axi_arvalid),
    .s_axi_arready(),
    .s_axi_araddr(harness.s_axi_araddr),
    .s_axi_rvalid(),
    .s_axi_rready(harness.s_axi_rready),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .tms(harness.tms),
    .tdi(harness.tdi),
    .tdo(),
    .scan_en(harness.scan_en),
    .scan_in(harness.scan_in),
    .scan_out()
  );

  // Chain contents, by chain and flop position from scan_in
  int    chain_flops [CHAINS];
  string flop_name [CHAINS][LONGEST];
  int    flop_domain [CHAINS][LONGEST];

  // Register states in the sense of Q: loaded now, loaded next, captured by the pre-scan netlist,
  // and read from the scan netlist
  logic loaded [CHAINS][LONGEST];
  logic next_loaded [CHAINS][LONGEST];
  logic expected [CHAINS][LONGEST];
  logic observed [CHAINS][LONGEST];

`include "capture_registers.svh"

  // Tallies
  int compared_bits;
  int mismatches;
  int unknowns;
  int probed_bits;
  int probe_errors;
  int load_errors;
  int changed_bits [2];
  int clocked_bits [2];
  int held_changes;
  int domain_flops [2];
  int pattern_counts [4];

  // Draw a random state for the next load
  task automatic draw_next_state();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_flops[chain]; position++) begin
        next_loaded[chain][position] = 1'($urandom);
      end
    end
  endtask

  // Drive every functional input with random values, the same for both netlists.
  // The resets stay released, so that the capture shows the logic rather than the reset values.
  task automatic drive_random_inputs();
    harness.req_valid = 1'($urandom);
    harness.req_addr = $urandom;
    harness.req_sector = 2'($urandom);
    harness.req_op = 3'($urandom);
    harness.req_format = 3'($urandom);
    harness.req_word_mask = 4'($urandom);
    harness.req_half_mask = 8'($urandom);
    harness.req_operand = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    harness.req_compare = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    harness.req_tag = 12'($urandom);
    harness.rsp_ready = 1'($urandom);
    harness.l2_rd_ready = 1'($urandom);
    harness.l2_fill_valid = 1'($urandom);
    harness.l2_fill_addr = $urandom;
    harness.l2_fill_beat = 2'($urandom);
    harness.l2_fill_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    harness.l2_wb_ready = 1'($urandom);
    harness.l2_wb_done = 1'($urandom);
    harness.l2_idle = 1'($urandom);
    harness.s_axi_awvalid = 1'($urandom);
    harness.s_axi_awaddr = 12'($urandom);
    harness.s_axi_wvalid = 1'($urandom);
    harness.s_axi_wdata = $urandom;
    harness.s_axi_wstrb = 4'($urandom);
    harness.s_axi_bready = 1'($urandom);
    harness.s_axi_arvalid = 1'($urandom);
    harness.s_axi_araddr = 12'($urandom);
    harness.s_axi_rready = 1'($urandom);
  endtask

  // Shift once, loading next_loaded and comparing scan_out with the captured state.
  // A bit applied before edge step ends at position LONGEST - 1 - step, inverted once at each flop before it.
  task automatic shift_step(input int step, input bit unload, input bit load);
    int   position;
    logic expected_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      position = LONGEST - 1 - step;
      if (load && position < chain_flops[chain]) begin
        harness.scan_in[chain] = next_loaded[chain][position] ^ position[0];
      end else begin
        harness.scan_in[chain] = 1'($urandom);
      end
    end
    #(SHIFT_HALF - SAMPLE_BEFORE_EDGE);

    // Check scan_out, which shows position flops - 1 - step before edge step, inverted step + 1 times
    if (unload) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = chain_flops[chain] - 1 - step;
        if (position < 0) begin
          continue;
        end
        expected_out = expected[chain][position] ^ !step[0];
        compared_bits++;
        if ($isunknown(harness.scan_out[chain]) || $isunknown(expected_out)) begin
          unknowns++;
        end
        if (harness.scan_out[chain] !== expected_out) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("[%0t] scan_out[%0d] %b at unload step %0d, expected %b from chain %0d flop %0d (%s)", $time,
                     chain, harness.scan_out[chain], step, expected_out, chain, position,
                     flop_name[chain][position]);
          end
        end
      end
    end
    #(SAMPLE_BEFORE_EDGE);
    pulse_shift_clocks();
  endtask

  // Shift the chains for the longest chain's length
  task automatic shift_all(input bit unload, input bit load);
    for (int step = 0; step < LONGEST; step++) begin
      shift_step(step, unload, load);
    end
  endtask

  // Check that the scan netlist holds the state that was shifted in
  task automatic check_load(input int pattern);
    int errors;
    read_scan_netlist();
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_flops[chain]; position++) begin
        if (observed[chain][position] !== loaded[chain][position]) begin
          errors++;
          load_errors++;
          if (load_errors <= REPORT_LIMIT) begin
            $display("pattern %0d: chain %0d flop %0d (%s) loaded %b, shifted in %b", pattern, chain, position,
                     flop_name[chain][position], observed[chain][position], loaded[chain][position]);
          end
        end
      end
    end
    if (errors > 0) begin
      $display("[%0t] pattern %0d: %0d flops do not hold the shifted state", $time, pattern, errors);
    end
  endtask

  // Apply one capture edge to both netlists from the same state and inputs, and compare the registers by name
  task automatic capture(input int pattern);
    logic [1:0] clocks;
    int         errors;
    int         changed;
    string      label;
    clocks = CAPTURE_CLOCKS[pattern];
    label = clocks == 2'b01 ? "clk" : clocks == 2'b10 ? "axi_clk" : "clk and axi_clk";
    pattern_counts[clocks]++;

    // Set the same state, inputs and macro read data in both netlists
    check_load(pattern);
    harness.scan_en = 1'b0;
    drive_random_inputs();
    drive_macro_outputs();
    load_pre_scan_netlist();
    #(SHIFT_HALF);

    // Pulse the capture clocks together in both netlists
    harness.clk = clocks[0];
    reference_clk = clocks[0];
    harness.axi_clk = clocks[1];
    reference_axi_clk = clocks[1];
    #(SHIFT_HALF);
    harness.clk = 1'b0;
    reference_clk = 1'b0;
    harness.axi_clk = 1'b0;
    reference_axi_clk = 1'b0;
    #(SAMPLE_BEFORE_EDGE);

    // Compare every register of the scan netlist with the next state of the pre-scan netlist
    read_pre_scan_netlist();
    read_scan_netlist();
    errors = 0;
    changed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_flops[chain]; position++) begin
        int domain;
        domain = flop_domain[chain][position];
        probed_bits++;
        if (clocks[domain]) begin
          clocked_bits[domain]++;
        end
        if (expected[chain][position] !== loaded[chain][position]) begin
          changed++;
          if (clocks[domain]) begin
            changed_bits[domain]++;
          end else begin
            held_changes++;
          end
        end
        if (observed[chain][position] !== expected[chain][position] || $isunknown(expected[chain][position])) begin
          errors++;
          probe_errors++;
          if (probe_errors <= REPORT_LIMIT) begin
            $display("pattern %0d: chain %0d flop %0d (%s, %s) captured %b, pre-scan next state %b, loaded %b",
                     pattern, chain, position, flop_name[chain][position], domain == DOMAIN_CLK ? "clk" : "axi_clk",
                     observed[chain][position], expected[chain][position], loaded[chain][position]);
          end
        end
      end
    end
    $display("[%0t] pattern %0d, capture on %s: %0d registers changed, %0d differ from the pre-scan netlist", $time,
             pattern, label, changed, errors);
    harness.scan_en = 1'b1;
  endtask

  int seed;
  int min_bits;
  bit failed;

  initial begin
    start_bench(seed);
    reference_clk = 1'b0;
    reference_axi_clk = 1'b0;
    if (!$value$plusargs("min_bits=%d", min_bits)) begin
      $error("no comparison floor given (+min_bits=N)");
      $finish;
    end
    void'($urandom(seed));
    describe_chains();
    domain_flops = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_flops[chain]; position++) begin
        domain_flops[flop_domain[chain][position]]++;
      end
    end
    $display("%0d flops on clk and %0d on axi_clk in %0d chains of at most %0d, %0d patterns",
             domain_flops[DOMAIN_CLK], domain_flops[DOMAIN_AXI], CHAINS, LONGEST, PATTERNS);
    $display("read data of %0d macros set to the same random words in both netlists before each capture", MACROS);

    // Enter scan mode in both netlists
    enter_scan_mode();
    $display("[%0t] SCAN_MODE loaded through the TAP of both netlists", $time);

    // Load the first pattern
    harness.scan_en = 1'b1;
    draw_next_state();
    shift_all(1'b0, 1'b1);
    $display("[%0t] first state loaded", $time);

    // Capture each pattern, then unload it while the next one loads
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      loaded = next_loaded;
      capture(pattern);
      if (pattern + 1 < PATTERNS) begin
        draw_next_state();
      end
      shift_all(1'b1, pattern + 1 < PATTERNS);
      $display("[%0t] pattern %0d unloaded: %0d bits compared at scan_out so far, %0d wrong", $time, pattern,
               compared_bits, mismatches);
    end
    harness.scan_en = 1'b0;

    // Report
    $display("patterns: %0d on clk, %0d on axi_clk, %0d on both", pattern_counts[1], pattern_counts[2],
             pattern_counts[3]);
    $display("clk registers: %0d of %0d clocked bits changed at capture", changed_bits[DOMAIN_CLK],
             clocked_bits[DOMAIN_CLK]);
    $display("axi_clk registers: %0d of %0d clocked bits changed at capture", changed_bits[DOMAIN_AXI],
             clocked_bits[DOMAIN_AXI]);
    $display("unclocked registers that changed: %0d", held_changes);
    $display("registers compared by name: %0d bits, %0d wrong", probed_bits, probe_errors);
    $display("scan_out: %0d bits compared, %0d wrong, %0d unknown, floor %0d", compared_bits, mismatches, unknowns,
             min_bits);
    failed = 1'b0;
    if (load_errors > 0) begin
      $display("CAPTURE FAIL: %0d flops did not hold the shifted state", load_errors);
      failed = 1'b1;
    end
    if (mismatches > 0 || unknowns > 0 || probe_errors > 0) begin
      $display("CAPTURE FAIL: %0d bits wrong and %0d unknown at scan_out, %0d registers wrong by name", mismatches,
               unknowns, probe_errors);
      failed = 1'b1;
    end
    if (compared_bits < min_bits) begin
      $display("CAPTURE FAIL: %0d bits compared, below the floor of %0d", compared_bits, min_bits);
      failed = 1'b1;
    end
    if (changed_bits[DOMAIN_CLK] == 0 || changed_bits[DOMAIN_AXI] == 0) begin
      $display("CAPTURE FAIL: a capture clock changed no register");
      failed = 1'b1;
    end
    if (failed) begin
      $error("scan capture differs from the pre-scan netlist");
    end else begin
      $display("CAPTURE PASS: %0d bits compared at scan_out over %0d patterns, every chain flop in each",
               compared_bits, PATTERNS);
    end
    $finish;
  end

endmodule
