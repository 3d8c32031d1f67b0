  // Scan bench timing, harness and shared steps

  localparam int CHAINS = 16;
  localparam real SHIFT_HALF = 5.0;
  localparam real SAMPLE_BEFORE_EDGE = 1.0;
  localparam real TCK_HALF = 20.0;
  localparam real TAP_RESET_NS = 10.0;
  localparam int REPORT_LIMIT = 20;
  localparam logic [2:0] IR_SCAN_MODE = 3'b100;

  atu_harness #(
    .RUN_CLOCKS(1'b0),
    .TCK_HALF(TCK_HALF)
  ) harness ();

  // Release the resets and take the seed from +seed=, 1 without it
  task automatic start_bench(output int seed);
    harness.rst_n = 1'b1;
    harness.axi_rst_n = 1'b1;
    harness.trst_n = 1'b1;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  endtask

  // Open a file for reading, or stop
  function automatic int open_input(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $error("cannot open %s", path);
      $finish;
    end
    return fd;
  endfunction

  // Clear the TAP and select SCAN_MODE, then stop tck in Run-Test/Idle with tms and tdi low
  task automatic enter_scan_mode();
    #(TCK_HALF);
    harness.trst_n = 1'b0;
    #(TAP_RESET_NS);
    harness.trst_n = 1'b1;
    #(TCK_HALF);
    harness.tap_move(1'b0);
    harness.tap_instruction(IR_SCAN_MODE);
    harness.tms = 1'b0;
    harness.tdi = 1'b0;
    #(TCK_HALF);
  endtask

  // Stop unless test mode holds the handshake outputs low, whatever the core state
  task automatic check_test_mode_outputs(input string verdict);
    if (harness.req_ready !== 1'b0 || harness.rsp_valid !== 1'b0 || harness.l2_rd_valid !== 1'b0
        || harness.s_axi_arready !== 1'b0) begin
      $display("%s FAIL: handshake outputs %b%b%b%b in test mode, expected 0000", verdict,
               harness.req_ready, harness.rsp_valid, harness.l2_rd_valid, harness.s_axi_arready);
      $error("test mode not seen at the outputs");
      $finish;
    end
  endtask

  // Pulse clk and axi_clk together for half a shift cycle
  task automatic pulse_shift_clocks();
    harness.clk = 1'b1;
    harness.axi_clk = 1'b1;
    #(SHIFT_HALF);
    harness.clk = 1'b0;
    harness.axi_clk = 1'b0;
  endtask
