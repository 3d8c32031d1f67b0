// MBIST through the TAP on the whole unit

`timescale 1ns/1ps

module tb_mbist_proof;

  localparam real CLK_HALF = 0.556;
  localparam real TCK_HALF = 20.0;
  localparam real INPUT_DELAY = 0.1;
  localparam logic [31:0] IDCODE = {4'h3, 16'hA7B0, 11'h2A5, 1'b1};
  localparam int MACROS = 13;
  localparam int STATUS_BITS = 119;
  localparam int POLL_LIMIT = 40;
  localparam int ADMISSION_TIMEOUT = 20000;

  atu_harness #(
    .CLK_LOW(CLK_HALF),
    .CLK_HIGH(CLK_HALF),
    .TCK_HALF(TCK_HALF),
    .TAP_DATA_BITS(STATUS_BITS)
  ) harness ();

  task automatic wait_admission(input string when);
    int cycles;
    cycles = 0;
    while (harness.req_ready !== 1'b1 && cycles < ADMISSION_TIMEOUT) begin
      @(posedge harness.clk);
      cycles++;
    end
    if (harness.req_ready !== 1'b1) begin
      $error("admission did not start %s within %0d cycles", when, ADMISSION_TIMEOUT);
      $finish;
    end
    $display("admission started %s after %0d clk cycles", when, cycles);
  endtask

  int                     expect_macro;
  int                     expect_addr;
  int                     errors;
  int                     polls;
  logic [STATUS_BITS-1:0] status;
  logic [12:0]            fail;
  logic [7:0]             fail_addr [MACROS];

  initial begin
    if (!$value$plusargs("expect_macro=%d", expect_macro)) begin
      expect_macro = -1;
    end
    if (!$value$plusargs("expect_addr=%d", expect_addr)) begin
      expect_addr = 0;
    end
    errors = 0;

    // Reset the TAP, then both domains
    harness.rst_n = 1'b0;
    harness.axi_rst_n = 1'b0;
    harness.trst_n = 1'b1;
    #5;
    harness.trst_n = 1'b0;
    #50;
    harness.trst_n = 1'b1;
    repeat (20) @(posedge harness.clk);
    #(INPUT_DELAY);
    harness.rst_n = 1'b1;
    harness.axi_rst_n = 1'b1;
    $display("resets released at %0t", $time);
    wait_admission("after reset");

    // Check the TAP with IDCODE
    harness.tap_move(1'b1);
    harness.tap_move(1'b0);
    harness.tap_data(32, status);
    if (status[31:0] !== IDCODE) begin
      $error("IDCODE %08h, expected %08h", status[31:0], IDCODE);
      errors++;
    end else begin
      $display("IDCODE %08h", status[31:0]);
    end

    // Start MBIST and poll its status
    harness.tap_instruction(3'b010);
    $display("MBIST_START loaded at %0t", $time);
    repeat (4) harness.tap_move(1'b0);
    harness.tap_instruction(3'b011);
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < POLL_LIMIT) begin
      harness.tap_data(STATUS_BITS, status);
      polls++;
    end
    if (status[0] !== 1'b1) begin
      $error("MBIST not done after %0d status reads", polls);
      $finish;
    end
    $display("MBIST done after %0d status reads, at %0t", polls, $time);

    // Decode and check the status register
    fail = status[14:2];
    for (int m = 0; m < MACROS; m++) begin
      fail_addr[m] = status[15 + 8 * m +: 8];
    end
    $display("pass %0b, fail flags %013b", status[1], fail);
    for (int m = 0; m < MACROS; m++) begin
      if (fail[m]) begin
        $display("macro %0d failed first at address %0d", m, fail_addr[m]);
      end
    end
    if (expect_macro < 0) begin
      if (status[1] !== 1'b1 || fail !== '0) begin
        $error("clean run did not pass every macro");
        errors++;
      end
    end else begin
      if (status[1] !== 1'b0) begin
        $error("faulty run reported pass");
        errors++;
      end
      if (fail !== 13'(1 << expect_macro)) begin
        $error("fail flags %013b, expected macro %0d alone", fail, expect_macro);
        errors++;
      end else if (fail_addr[expect_macro] !== 8'(expect_addr)) begin
        $error("macro %0d first failing address %0d, expected %0d", expect_macro, fail_addr[expect_macro], expect_addr);
        errors++;
      end
    end

    // Leave MBIST_START and see admission resume after the tag sweep
    wait_admission("after MBIST");

    if (errors == 0) begin
      $display("MBIST PROOF RUN PASSED");
    end else begin
      $error("MBIST PROOF RUN FAILED with %0d errors", errors);
    end
    $finish;
  end

endmodule
