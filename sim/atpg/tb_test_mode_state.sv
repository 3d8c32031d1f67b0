// Register state outside the scan chains in test mode

`timescale 1ns/1ps

module tb_test_mode_state;

`include "scan_bench.svh"

  localparam int SHIFT_CYCLES = 16;

  int fd;
  int written;
  int unknowns;
  int ones;

  // Write one register in the sense of its Q
  task automatic write_register(input string name, input string cell_type, input logic value);
    string text;
    text = value === 1'b1 ? "1" : value === 1'b0 ? "0" : "x";
    $fdisplay(fd, "%s\t%s\t%s", name, cell_type, text);
    written++;
    if (text == "x") begin
      unknowns++;
    end else if (text == "1") begin
      ones++;
    end
  endtask

`include "state_probes.svh"

  int    seed;
  string path;

  initial begin
    start_bench(seed);
    void'($urandom(seed));
    if (!$value$plusargs("state=%s", path)) begin
      $error("no output file given (+state=FILE)");
      $finish;
    end
    written = 0;
    unknowns = 0;
    ones = 0;

    // Enter scan mode and check the outputs
    enter_scan_mode();
    $display("[%0t] SCAN_MODE loaded through the TAP, tck stopped", $time);
    check_test_mode_outputs("STATE");

    // Shift at 100 MHz with random scan data, changing scan_in on the falling edge
    harness.scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      harness.scan_in = 16'($urandom);
      #(SHIFT_HALF);
      pulse_shift_clocks();
    end
    #(SAMPLE_BEFORE_EDGE);
    $display("[%0t] %0d shift cycles given with scan_en high", $time, SHIFT_CYCLES);

    // Write every register outside the chains
    fd = $fopen(path, "w");
    if (fd == 0) begin
      $error("cannot write %s", path);
      $finish;
    end
    write_all_registers();
    $fclose(fd);
    $display("[%0t] %0d registers written: %0d at 0, %0d at 1, %0d unknown", $time, written, written - ones - unknowns,
             ones, unknowns);
    if (written == 0 || written != REGISTERS) begin
      $display("STATE FAIL: %0d of %0d registers written", written, REGISTERS);
      $error("register state not written");
    end else begin
      $display("STATE PASS: %0d registers outside the chains written to %s", written, path);
    end
    $finish;
  end

endmodule
