// MBIST through the TAP on the whole unit

`timescale 1ns/1ps

module tb_mbist_proof;

  localparam real CLK_HALF = 0.556;
  localparam real TCK_HALF = 20.0;
  localparam real INPUT_DELAY = 0.1;
  localparam logic [31:0] IDCODE = {4'h1, 16'hA7B0, 11'h2A5, 1'b1};
  localparam int MACROS = 13;
  localparam int STATUS_BITS = 119;
  localparam int POLL_LIMIT = 40;
  localparam int ADMISSION_TIMEOUT = 20000;

  logic clk;
  logic axi_clk;
  logic tck;
  logic rst_n;
  logic axi_rst_n;
  logic trst_n;

  logic         req_valid;
  logic         req_ready;
  logic [31:0]  req_addr;
  logic [1:0]   req_sector;
  logic [2:0]   req_op;
  logic [2:0]   req_format;
  logic [3:0]   req_word_mask;
  logic [7:0]   req_half_mask;
  logic [255:0] req_operand;
  logic [255:0] req_compare;
  logic [11:0]  req_tag;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [255:0] rsp_old;
  logic [11:0]  rsp_tag;
  logic [3:0]   rsp_status;
  logic         l2_rd_valid;
  logic         l2_rd_ready;
  logic [31:0]  l2_rd_addr;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [31:0]  l2_fill_addr;
  logic [1:0]   l2_fill_beat;
  logic [255:0] l2_fill_data;
  logic         l2_wb_valid;
  logic         l2_wb_ready;
  logic [31:0]  l2_wb_addr;
  logic [1:0]   l2_wb_beat;
  logic [255:0] l2_wb_data;
  logic         l2_wb_done;
  logic         l2_idle;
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
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  atu dut (.*);

  // Run clk, and axi_clk rising with every other clk edge
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
  end

  // Hold every functional input quiet, with an idle L2 that takes everything
  initial begin
    req_valid = 1'b0;
    req_addr = '0;
    req_sector = '0;
    req_op = '0;
    req_format = '0;
    req_word_mask = '0;
    req_half_mask = '0;
    req_operand = '0;
    req_compare = '0;
    req_tag = '0;
    rsp_ready = 1'b1;
    l2_rd_ready = 1'b1;
    l2_fill_valid = 1'b0;
    l2_fill_addr = '0;
    l2_fill_beat = '0;
    l2_fill_data = '0;
    l2_wb_ready = 1'b1;
    l2_wb_done = 1'b0;
    l2_idle = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Step the TAP once, sampling tdo before the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_move(input logic tms_value);
    logic ignored;
    tap_step(tms_value, 1'b0, ignored);
  endtask

  // Load an instruction, from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_instruction(input logic [2:0] code);
    logic ignored;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 3; i++) begin
      tap_step(i == 2, code[i], ignored);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Capture and shift a data register, LSB first
  task automatic tap_data(input int length, output logic [STATUS_BITS-1:0] value);
    logic bit_out;
    value = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, bit_out);
      value[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic wait_admission(input string when);
    int cycles;
    cycles = 0;
    while (req_ready !== 1'b1 && cycles < ADMISSION_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (req_ready !== 1'b1) begin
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
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b1;
    #5;
    trst_n = 1'b0;
    #50;
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("resets released at %0t", $time);
    wait_admission("after reset");

    // Check the TAP with IDCODE
    tap_move(1'b1);
    tap_move(1'b0);
    tap_data(32, status);
    if (status[31:0] !== IDCODE) begin
      $error("IDCODE %08h, expected %08h", status[31:0], IDCODE);
      errors++;
    end else begin
      $display("IDCODE %08h", status[31:0]);
    end

    // Start MBIST and poll its status
    tap_instruction(3'b010);
    $display("MBIST_START loaded at %0t", $time);
    repeat (4) tap_move(1'b0);
    tap_instruction(3'b011);
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < POLL_LIMIT) begin
      tap_data(STATUS_BITS, status);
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
