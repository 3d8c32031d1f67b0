// Unit under test with its clocks and idle inputs

`timescale 1ns/1ps

module atu_harness #(
  parameter bit  RUN_CLOCKS = 1'b1,
  parameter real CLK_LOW = 0.555,
  parameter real CLK_HIGH = 0.556,
  parameter bit  RUN_TCK = 1'b0,
  parameter real TCK_OFFSET = 0.0,
  parameter real TCK_HALF = 20.0,
  parameter int  TAP_DATA_BITS = 128
);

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

  // Run clk, and axi_clk rising with every other clk edge, unless the testbench steps them
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (RUN_CLOCKS) begin
      forever begin
        #(CLK_LOW);
        clk = 1'b1;
        axi_clk = !axi_clk;
        #(CLK_HIGH);
        clk = 1'b0;
      end
    end
  end

  // Run tck out of phase with clk, unless the TAP tasks step it
  initial begin
    tck = 1'b0;
    if (RUN_TCK) begin
      #(TCK_OFFSET);
      forever begin
        #(TCK_HALF);
        tck = !tck;
      end
    end
  end

  // Hold every functional input quiet, with an idle L2 that takes everything.
  // The resets are left to the testbench, which drives them from time zero.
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
  task automatic tap_data(input int length, output logic [TAP_DATA_BITS-1:0] value);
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

endmodule
