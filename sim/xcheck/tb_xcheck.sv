// Unknown control outputs after reset

`timescale 1ns/1ps

module tb_xcheck;

  localparam real CLK_LOW = 0.555;
  localparam real CLK_HIGH = 0.556;
  localparam real TCK_HALF = 20.0;
  localparam real TCK_OFFSET = 7.3;
  localparam real INPUT_DELAY = 0.1;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;
  localparam real TAP_RESET_NS = 10.0;
  localparam int SWEEP_TIMEOUT = 3000;
  localparam int RESPONSE_TIMEOUT = 3000;
  localparam int AXI_TIMEOUT = 200;
  localparam int CHECK_CYCLES = 1000;
  localparam int FILL_LATENCY = 6;
  localparam int DONE_LATENCY = 5;
  localparam int REPORT_LIMIT = 20;

  atu_harness #(
    .CLK_LOW(CLK_LOW),
    .CLK_HIGH(CLK_HIGH),
    .RUN_TCK(1'b1),
    .TCK_OFFSET(TCK_OFFSET),
    .TCK_HALF(TCK_HALF)
  ) harness ();

  // Model the L2, which fills each read after a few cycles and answers each line write-back with a done pulse
  logic [31:0] read_queue [$];
  int          reads_taken;
  int          fills_sent;
  int          wb_beats;
  int          wb_lines_pending;
  int          fill_wait;
  int          fill_beat_index;
  int          done_wait [$];

  function automatic logic [255:0] fill_pattern(input logic [31:0] addr, input int beat);
    logic [255:0] data;
    for (int j = 0; j < 4; j++) begin
      data[64*j +: 64] = {addr, 24'h5A5A00, 6'(beat), 2'(j)};
    end
    return data;
  endfunction

  initial begin
    harness.l2_idle = 1'b1;
    reads_taken = 0;
    fills_sent = 0;
    wb_beats = 0;
    wb_lines_pending = 0;
    fill_wait = 0;
    fill_beat_index = 0;
    forever begin
      @(posedge harness.clk);

      // Take reads and write-back beats
      if (harness.l2_rd_valid === 1'b1 && harness.l2_rd_ready === 1'b1) begin
        read_queue.push_back(harness.l2_rd_addr);
        reads_taken++;
        $display("[%0t] L2 read of line %08h", $time, harness.l2_rd_addr);
      end
      if (harness.l2_wb_valid === 1'b1 && harness.l2_wb_ready === 1'b1) begin
        wb_beats++;
        if (wb_beats % 4 == 0) begin
          wb_lines_pending++;
          done_wait.push_back(DONE_LATENCY);
          $display("[%0t] L2 write-back of line %08h complete", $time, harness.l2_wb_addr);
        end
      end
      if (harness.l2_fill_valid === 1'b1 && harness.l2_fill_ready === 1'b1) begin
        fill_beat_index++;
        if (fill_beat_index == 4) begin
          fill_beat_index = 0;
          fills_sent++;
          void'(read_queue.pop_front());
          fill_wait = FILL_LATENCY;
        end
      end

      #(INPUT_DELAY);

      // Send the fill beats of the oldest read
      if (read_queue.size() > 0 && fill_wait == 0) begin
        harness.l2_fill_valid = 1'b1;
        harness.l2_fill_addr = read_queue[0];
        harness.l2_fill_beat = 2'(fill_beat_index);
        harness.l2_fill_data = fill_pattern(read_queue[0], fill_beat_index);
      end else begin
        harness.l2_fill_valid = 1'b0;
        if (read_queue.size() > 0 && fill_wait > 0) begin
          fill_wait--;
        end
      end

      // Pulse done for each completed line write-back
      harness.l2_wb_done = 1'b0;
      if (done_wait.size() > 0) begin
        if (done_wait[0] == 0) begin
          void'(done_wait.pop_front());
          wb_lines_pending--;
          harness.l2_wb_done = 1'b1;
        end
        foreach (done_wait[i]) begin
          if (done_wait[i] > 0) begin
            done_wait[i]--;
          end
        end
      end

      // Report idle only with nothing held or on its way
      harness.l2_idle = read_queue.size() == 0 && !harness.l2_fill_valid && wb_beats % 4 == 0
                        && wb_lines_pending == 0 && !harness.l2_wb_done;
    end
  end

  // Check every control output in the middle of each clk cycle, and each payload while its valid is high
  bit checking;
  bit tap_checking;
  int checked_cycles;
  int unknown_count;

  task automatic flag(input string name, input logic [255:0] value, input int width);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("[%0t] UNKNOWN %s = %0h (%0d bits)", $time, name, value, width);
    end
  endtask

  initial begin
    checking = 1'b0;
    tap_checking = 1'b0;
    checked_cycles = 0;
    unknown_count = 0;
    forever begin
      @(negedge harness.clk);
      if (tap_checking && $isunknown(harness.tdo)) flag("tdo", harness.tdo, 1);
      if (checking) begin
        checked_cycles++;
        if ($isunknown(harness.req_ready)) flag("req_ready", harness.req_ready, 1);
        if ($isunknown(harness.rsp_valid)) flag("rsp_valid", harness.rsp_valid, 1);
        if ($isunknown(harness.l2_rd_valid)) flag("l2_rd_valid", harness.l2_rd_valid, 1);
        if ($isunknown(harness.l2_fill_ready)) flag("l2_fill_ready", harness.l2_fill_ready, 1);
        if ($isunknown(harness.l2_wb_valid)) flag("l2_wb_valid", harness.l2_wb_valid, 1);
        if ($isunknown(harness.s_axi_awready)) flag("s_axi_awready", harness.s_axi_awready, 1);
        if ($isunknown(harness.s_axi_wready)) flag("s_axi_wready", harness.s_axi_wready, 1);
        if ($isunknown(harness.s_axi_bvalid)) flag("s_axi_bvalid", harness.s_axi_bvalid, 1);
        if ($isunknown(harness.s_axi_arready)) flag("s_axi_arready", harness.s_axi_arready, 1);
        if ($isunknown(harness.s_axi_rvalid)) flag("s_axi_rvalid", harness.s_axi_rvalid, 1);
        if (harness.rsp_valid === 1'b1) begin
          if ($isunknown(harness.rsp_old)) flag("rsp_old", harness.rsp_old, 256);
          if ($isunknown(harness.rsp_tag)) flag("rsp_tag", harness.rsp_tag, 12);
          if ($isunknown(harness.rsp_status)) flag("rsp_status", harness.rsp_status, 4);
        end
        if (harness.l2_rd_valid === 1'b1 && $isunknown(harness.l2_rd_addr)) flag("l2_rd_addr", harness.l2_rd_addr, 32);
        if (harness.l2_wb_valid === 1'b1) begin
          if ($isunknown(harness.l2_wb_addr)) flag("l2_wb_addr", harness.l2_wb_addr, 32);
          if ($isunknown(harness.l2_wb_beat)) flag("l2_wb_beat", harness.l2_wb_beat, 2);
          if ($isunknown(harness.l2_wb_data)) flag("l2_wb_data", harness.l2_wb_data, 256);
        end
        if (harness.s_axi_bvalid === 1'b1 && $isunknown(harness.s_axi_bresp)) flag("s_axi_bresp", harness.s_axi_bresp, 2);
        if (harness.s_axi_rvalid === 1'b1) begin
          if ($isunknown(harness.s_axi_rdata)) flag("s_axi_rdata", harness.s_axi_rdata, 32);
          if ($isunknown(harness.s_axi_rresp)) flag("s_axi_rresp", harness.s_axi_rresp, 2);
        end
      end
    end
  end

  // List the requests by op, format, address, sector, word mask and half mask
  typedef struct {
    logic [2:0]  op;
    logic [2:0]  format;
    logic [31:0] addr;
    logic [1:0]  sector;
    logic [3:0]  word_mask;
    logic [7:0]  half_mask;
  } request_t;

  request_t requests [$];
  int       responses;
  int       accepted;

  initial begin
    requests.push_back('{3'd0, 3'd0, 32'h0000_0105, 2'd0, 4'hF, 8'hFF});
    requests.push_back('{3'd2, 3'd1, 32'h0000_0105, 2'd1, 4'h5, 8'h33});
    requests.push_back('{3'd1, 3'd0, 32'h0000_2345, 2'd3, 4'h8, 8'h00});
    requests.push_back('{3'd3, 3'd3, 32'h0000_0145, 2'd2, 4'h3, 8'h0F});
    requests.push_back('{3'd5, 3'd3, 32'h0000_0105, 2'd0, 4'h1, 8'h03});
    requests.push_back('{3'd2, 3'd5, 32'h0000_0185, 2'd0, 4'hF, 8'h00});
    requests.push_back('{3'd4, 3'd7, 32'h0000_0105, 2'd0, 4'hF, 8'hFF});
    requests.push_back('{3'd0, 3'd0, 32'h0000_0000, 2'd0, 4'h0, 8'h00});
  end

  always @(posedge harness.clk) begin
    if (harness.rsp_valid === 1'b1 && harness.rsp_ready === 1'b1) begin
      responses++;
      $display("[%0t] response tag %0d status %0d", $time, harness.rsp_tag, harness.rsp_status);
    end
  end

  // Offer each request until it is taken
  task automatic send_requests();
    int index;
    int waited;
    index = 0;
    waited = 0;
    while (index < requests.size()) begin
      @(posedge harness.clk);
      if (harness.req_valid === 1'b1 && harness.req_ready === 1'b1) begin
        index++;
        accepted++;
        waited = 0;
      end
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        $error("request %0d not accepted within %0d cycles", index, RESPONSE_TIMEOUT);
        finish_run();
      end
      #(INPUT_DELAY);
      if (index < requests.size()) begin
        harness.req_valid = 1'b1;
        harness.req_op = requests[index].op;
        harness.req_format = requests[index].format;
        harness.req_addr = requests[index].addr;
        harness.req_sector = requests[index].sector;
        harness.req_word_mask = requests[index].word_mask;
        harness.req_half_mask = requests[index].half_mask;
        harness.req_operand = {4{32'h3F80_0000 + 32'(index), 32'(index * 3 + 1)}};
        harness.req_compare = {4{32'h0, 32'(index)}};
        harness.req_tag = 12'(index + 100);
      end else begin
        harness.req_valid = 1'b0;
      end
    end
  endtask

  // AXI4-Lite write and read, one transfer at a time
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int cycles;
    bit aw_done;
    bit w_done;
    @(posedge harness.axi_clk);
    #(INPUT_DELAY);
    harness.s_axi_awvalid = 1'b1;
    harness.s_axi_awaddr = addr;
    harness.s_axi_wvalid = 1'b1;
    harness.s_axi_wdata = data;
    harness.s_axi_wstrb = 4'hF;
    aw_done = 1'b0;
    w_done = 1'b0;
    cycles = 0;
    while (!(aw_done && w_done) && cycles < AXI_TIMEOUT) begin
      @(posedge harness.axi_clk);
      if (harness.s_axi_awvalid && harness.s_axi_awready === 1'b1) aw_done = 1'b1;
      if (harness.s_axi_wvalid && harness.s_axi_wready === 1'b1) w_done = 1'b1;
      #(INPUT_DELAY);
      if (aw_done) harness.s_axi_awvalid = 1'b0;
      if (w_done) harness.s_axi_wvalid = 1'b0;
      cycles++;
    end
    while (harness.s_axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(posedge harness.axi_clk);
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT) begin
      $error("AXI write of %03h not answered within %0d cycles", addr, AXI_TIMEOUT);
      finish_run();
    end
    $display("[%0t] AXI write %03h = %08h, bresp %0d", $time, addr, data, harness.s_axi_bresp);
    @(posedge harness.axi_clk);
  endtask

  task automatic axi_read(input logic [11:0] addr);
    int cycles;
    @(posedge harness.axi_clk);
    #(INPUT_DELAY);
    harness.s_axi_arvalid = 1'b1;
    harness.s_axi_araddr = addr;
    cycles = 0;
    do begin
      @(posedge harness.axi_clk);
      cycles++;
    end while (harness.s_axi_arready !== 1'b1 && cycles < AXI_TIMEOUT);
    #(INPUT_DELAY);
    harness.s_axi_arvalid = 1'b0;
    while (harness.s_axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(posedge harness.axi_clk);
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT) begin
      $error("AXI read of %03h not answered within %0d cycles", addr, AXI_TIMEOUT);
      finish_run();
    end
    $display("[%0t] AXI read %03h = %08h, rresp %0d", $time, addr, harness.s_axi_rdata, harness.s_axi_rresp);
    @(posedge harness.axi_clk);
  endtask

  task automatic finish_run();
    if (unknown_count > 0 || checked_cycles < CHECK_CYCLES || responses != requests.size()) begin
      $display("XCHECK FAIL: %0d unknown values in %0d checked cycles, %0d of %0d responses",
               unknown_count, checked_cycles, responses, requests.size());
      $error("unknown control outputs or incomplete run");
    end else begin
      $display("XCHECK PASS: %0d cycles checked, %0d requests, %0d L2 reads, %0d write-back beats",
               checked_cycles, responses, reads_taken, wb_beats);
    end
    $finish;
  endtask

  int cycles;

  initial begin
    harness.rst_n = 1'b1;
    harness.axi_rst_n = 1'b1;
    harness.trst_n = 1'b1;
    responses = 0;
    accepted = 0;
    repeat (3) @(posedge harness.clk);

    // Clear the TAP for its minimum time
    #(INPUT_DELAY);
    harness.trst_n = 1'b0;
    #(TAP_RESET_NS);
    harness.trst_n = 1'b1;
    tap_checking = 1'b1;
    $display("[%0t] trst_n pulsed for %0.1f ns", $time, TAP_RESET_NS);

    // Hold each domain in reset for its minimum time, unless the self-test skips it
    @(posedge harness.axi_clk);
    #(INPUT_DELAY);
    if ($test$plusargs("skip_core_reset")) begin
      $display("[%0t] core reset skipped", $time);
    end else begin
      harness.rst_n = 1'b0;
    end
    if ($test$plusargs("skip_axi_reset")) begin
      $display("[%0t] AXI reset skipped", $time);
    end else begin
      harness.axi_rst_n = 1'b0;
    end
    repeat (CORE_RESET_CYCLES) @(posedge harness.clk);
    #(INPUT_DELAY);
    harness.rst_n = 1'b1;
    $display("[%0t] rst_n high after %0d clk cycles", $time, CORE_RESET_CYCLES);
    repeat (AXI_RESET_CYCLES - CORE_RESET_CYCLES / 2) @(posedge harness.axi_clk);
    #(INPUT_DELAY);
    harness.axi_rst_n = 1'b1;
    $display("[%0t] axi_rst_n high after %0d axi_clk cycles", $time, AXI_RESET_CYCLES);
    checking = 1'b1;

    // Wait for the tag sweep
    cycles = 0;
    while (harness.req_ready !== 1'b1 && cycles < SWEEP_TIMEOUT) begin
      @(posedge harness.clk);
      cycles++;
    end
    if (harness.req_ready !== 1'b1) begin
      $error("admission did not start within %0d clk cycles", SWEEP_TIMEOUT);
      finish_run();
    end
    $display("[%0t] admission started %0d clk cycles after the resets", $time, cycles);

    // Send the requests and wait for their responses
    send_requests();
    $display("[%0t] %0d requests accepted", $time, accepted);
    cycles = 0;
    while (responses < requests.size() && cycles < RESPONSE_TIMEOUT) begin
      @(posedge harness.clk);
      cycles++;
    end
    if (responses < requests.size()) begin
      $error("%0d of %0d responses within %0d cycles", responses, requests.size(), RESPONSE_TIMEOUT);
      finish_run();
    end

    // Write and read registers
    axi_write(12'h000, 32'h0000_00FF);
    axi_read(12'h000);
    axi_read(12'h008);
    axi_read(12'h010);

    // Keep checking the idle unit
    while (checked_cycles < CHECK_CYCLES) begin
      @(posedge harness.clk);
    end
    finish_run();
  end

endmodule
