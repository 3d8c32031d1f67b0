// Serial replay of scan patterns

`timescale 1ns/1ps

module tb_pattern_replay;

`include "scan_bench.svh"

  localparam int PROGRESS_LINES = 20;
  localparam int OBSERVE_FLOPS_EXPECTED = 706;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 128;

`include "replay_ports.svh"
`include "observe_flops.svh"

  // Stream written from the pattern file by scripts/pattern_replay.sh
  int    fd;
  int    pattern_count;
  int    shift_length;
  int    min_bits;

  // Pattern being loaded, and the unload expected from the one before it
  int    pattern_index;
  string pattern_kind;
  string capture_clocks;
  string load_bits [CHAINS];
  string force_bits;
  string measure_bits;
  string unload_bits [CHAINS];
  int    expected_index;
  string expected_bits [CHAINS];
  bit    expecting;

  // Tallies
  int scan_compared;
  int output_compared;
  int mismatches;
  int unknowns;
  int observe_failures;

  task automatic stop_on_stream(input string text);
    $display("REPLAY FAIL: pattern stream %s", text);
    $error("pattern stream unreadable");
    $finish;
  endtask

  // Read the next pattern of the stream
  task automatic read_pattern(input int number);
    if ($fscanf(fd, "%d %s %s", pattern_index, pattern_kind, capture_clocks) != 3) begin
      stop_on_stream($sformatf("ends before pattern %0d of %0d", number + 1, pattern_count));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(fd, "%s", load_bits[chain]) != 1 || load_bits[chain].len() != shift_length) begin
        stop_on_stream($sformatf("has no scan_in for chain %0d of pattern %0d", chain, pattern_index));
      end
    end
    if ($fscanf(fd, "%s %s", force_bits, measure_bits) != 2) begin
      stop_on_stream($sformatf("has no force and measure line for pattern %0d", pattern_index));
    end
    if (capture_clocks != "none" && (force_bits.len() != INPUTS || measure_bits.len() != OUTPUTS)) begin
      stop_on_stream($sformatf("has force or measure of the wrong length in pattern %0d", pattern_index));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(fd, "%s", unload_bits[chain]) != 1 || unload_bits[chain].len() != shift_length) begin
        stop_on_stream($sformatf("has no scan_out for chain %0d of pattern %0d", chain, pattern_index));
      end
    end
  endtask

  // Compare scan_out with the previous pattern's unload, X skipped
  task automatic check_scan_out(input int chain, input int cycle);
    byte  character;
    logic expected;
    character = expected_bits[chain][cycle];
    if (character == "X") begin
      return;
    end
    expected = character == "1";
    scan_compared++;
    if ($isunknown(harness.scan_out[chain])) begin
      unknowns++;
    end
    if (harness.scan_out[chain] !== expected) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("pattern %0d chain %0d cycle %0d: expected %b, got %b", expected_index, chain, cycle, expected,
                 harness.scan_out[chain]);
      end
    end
  endtask

  // Shift once, with the load's bit or 0 at scan_in
  task automatic shift_cycle(input int cycle, input bit load);
    for (int chain = 0; chain < CHAINS; chain++) begin
      harness.scan_in[chain] = load && load_bits[chain][cycle] == "1";
    end
    #(SHIFT_HALF - SAMPLE_BEFORE_EDGE);
    if (expecting) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_scan_out(chain, cycle);
      end
    end
    #(SAMPLE_BEFORE_EDGE);
    pulse_shift_clocks();
  endtask

  // Apply the force values, compare the outputs and pulse the capture clocks once
  task automatic capture_cycle();
    byte  character;
    logic expected;
    harness.scan_en = 1'b0;
    drive_inputs(force_bits);
    #(SHIFT_HALF - SAMPLE_BEFORE_EDGE);
    read_outputs();
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      character = measure_bits[bit_index];
      if (character == "X") begin
        continue;
      end
      expected = character == "1";
      output_compared++;
      if ($isunknown(observed_output[bit_index])) begin
        unknowns++;
      end
      if (observed_output[bit_index] !== expected) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("pattern %0d output %s: expected %b, got %b", pattern_index, output_name[bit_index], expected,
                   observed_output[bit_index]);
        end
      end
    end
    #(SAMPLE_BEFORE_EDGE);
    harness.clk = capture_clocks == "clk" || capture_clocks == "both";
    harness.axi_clk = capture_clocks == "axi_clk" || capture_clocks == "both";
    #(SHIFT_HALF);
    harness.clk = 1'b0;
    harness.axi_clk = 1'b0;
    harness.scan_en = 1'b1;
  endtask

  // Check that every observe flop holds 1, naming the first that does not
  task automatic check_observe_flops(input string moment);
    int checked;
    int wrong;
    string first;
    read_observe_flops();
    checked = 0;
    wrong = 0;
    foreach (observe_state[index]) begin
      checked++;
      if (observe_state[index] !== 1'b1) begin
        if (wrong == 0) begin
          first = $sformatf("%s holds %b", observe_name[index], observe_state[index]);
        end
        wrong++;
      end
    end
    $display("observe flops: %0d checked %s, %0d do not hold 1", checked, moment, wrong);
    if (wrong > 0) begin
      $display("REPLAY FAIL: observe flop %s %s, expected the preloaded 1 (first of %0d of %0d)", first, moment,
               wrong, checked);
      observe_failures++;
    end
    if (checked != OBSERVE_FLOPS_EXPECTED) begin
      $display("REPLAY FAIL: %0d observe flops checked, expected %0d", checked, OBSERVE_FLOPS_EXPECTED);
      observe_failures++;
    end
  endtask

  // Run clk, with axi_clk at half its rate rising with every other clk edge
  task automatic run_clocks(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      harness.clk = 1'b1;
      harness.axi_clk = !harness.axi_clk;
      #(SHIFT_HALF);
      harness.clk = 1'b0;
      #(SHIFT_HALF);
    end
  endtask

  // Leave scan mode after the preload as a tester would before MBIST, then run clk and check that the observe
  // registers kept their 1s
  task automatic leave_scan_mode();
    #(SHIFT_HALF);
    harness.scan_en = 1'b0;
    #(SHIFT_HALF);
    if (test_mode_state() !== 1'b1) begin
      $display("REPLAY FAIL: test_mode is %b after the last load, expected 1", test_mode_state());
      $error("scan mode lost during the replay");
      $finish;
    end
    check_observe_flops("after the preload's load");

    // TAP reset with tms high, clocks stopped
    for (int step = 0; step < 5; step++) begin
      harness.tap_move(1'b1);
    end
    #(TCK_HALF);
    if (test_mode_state() !== 1'b0) begin
      $display("REPLAY FAIL: test_mode is %b after five tck periods with tms high, expected 0", test_mode_state());
      $error("scan mode not left");
      $finish;
    end
    $display("[%0t] TAP reset through tms, test_mode low", $time);

    // Core and AXI reset pulses with the clocks running, then the clocks alone
    run_clocks(4);
    harness.rst_n = 1'b0;
    harness.axi_rst_n = 1'b0;
    run_clocks(RESET_CYCLES);
    harness.rst_n = 1'b1;
    harness.axi_rst_n = 1'b1;
    run_clocks(RUN_CYCLES);
    $display("[%0t] rst_n and axi_rst_n low for %0d clk cycles, then %0d clk cycles", $time, RESET_CYCLES,
             RUN_CYCLES);
    check_observe_flops($sformatf("after %0d clk cycles out of scan mode", 4 + RESET_CYCLES + RUN_CYCLES));
  endtask

  int    seed;
  string path;
  string zeros;
  int    progress_step;
  int    compared;
  int    captures;

  // Replay as a tester would:
  // 1. Enter scan mode through the TAP (reset, SCAN_MODE, Run-Test/Idle), stop tck and apply the hold lines.
  // 2. Set the listed inputs to 0 and raise scan_en. While shifting, they keep the last force values.
  // 3. For each pattern in file order, shift for the file's shift length in 10 ns cycles. In cycle c, scan_in
  //    takes bit c of the pattern's scan_in, scan_out is compared with bit c of the previous pattern's scan_out
  //    1 ns before the rising edge, and clk and axi_clk then rise together.
  // 4. With a capture, scan_en falls with the last falling edge and the force values are applied. The outputs
  //    are compared with the measure string 1 ns before the capture edge, the capture clocks rise once (for
  //    both, clk and then axi_clk in the same time step, as in the capture check) and scan_en rises with their
  //    falling edge.
  // 5. The last pattern, the preload, unloads the one before it and has no capture. After it, scan_en falls,
  //    five tck periods with tms high reset the TAP so that test_mode falls, and clk and axi_clk start.
  //    rst_n and axi_rst_n are pulsed low, the clocks run on, and every observe flop must still hold 1.
  // X in the file is not compared. An unknown where 0 or 1 is expected counts as a mismatch.
  initial begin
    start_bench(seed);
    if (!$value$plusargs("patterns=%s", path) || !$value$plusargs("pattern_count=%d", pattern_count)
        || !$value$plusargs("shift=%d", shift_length) || !$value$plusargs("min_bits=%d", min_bits)) begin
      $error("stream, pattern count, shift length or floor not given (+patterns +pattern_count +shift +min_bits)");
      $finish;
    end
    fd = open_input(path);
    name_outputs();
    name_observe_flops();
    zeros = "";
    for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
      zeros = {zeros, "0"};
    end
    progress_step = pattern_count > PROGRESS_LINES ? pattern_count / PROGRESS_LINES : 1;
    $display("%0d patterns of %0d shift cycles on %0d chains, %0d inputs forced, %0d outputs measured", pattern_count,
             shift_length, CHAINS, INPUTS, OUTPUTS);

    // Enter scan mode and apply the hold lines
    enter_scan_mode();
    hold_ports();
    drive_inputs(zeros);
    harness.scan_en = 1'b1;
    $display("[%0t] SCAN_MODE loaded through the TAP, tck stopped, held ports applied", $time);

    // Load each pattern while the previous one unloads, then capture
    expecting = 1'b0;
    captures = 0;
    for (int number = 0; number < pattern_count; number++) begin
      read_pattern(number);
      for (int cycle = 0; cycle < shift_length; cycle++) begin
        shift_cycle(cycle, 1'b1);
      end
      expected_index = pattern_index;
      expected_bits = unload_bits;
      expecting = 1'b1;
      if (capture_clocks != "none") begin
        capture_cycle();
        captures++;
      end
      if (number % progress_step == progress_step - 1 || number == pattern_count - 1) begin
        $display("[%0t] pattern %0d (%s, capture %s): %0d bits compared so far, %0d wrong", $time, pattern_index,
                 pattern_kind, capture_clocks, scan_compared + output_compared, mismatches);
      end
    end
    if ($fscanf(fd, "%s", path) == 1) begin
      stop_on_stream($sformatf("holds more than %0d patterns", pattern_count));
    end
    $fclose(fd);
    if (pattern_kind != "preload") begin
      stop_on_stream($sformatf("ends with pattern %0d of kind %s, expected the preload", pattern_index, pattern_kind));
    end
    $display("[%0t] preload %0d loaded, the pattern before it unloaded", $time, pattern_index);

    // Leave scan mode with the preload in place
    leave_scan_mode();

    // Report
    compared = scan_compared + output_compared;
    $display("scan_out: %0d bits compared", scan_compared);
    $display("outputs: %0d bits compared in %0d captures", output_compared, captures);
    if (mismatches > 0) begin
      $display("REPLAY FAIL: %0d of %0d compared bits wrong (%0d unknown), %0d patterns", mismatches, compared, unknowns,
               pattern_count);
    end
    if (compared < min_bits) begin
      $display("REPLAY FAIL: %0d bits compared, below the floor of %0d", compared, min_bits);
    end
    if (mismatches > 0 || compared < min_bits) begin
      $error("the replay differs from the pattern file");
    end else if (observe_failures > 0) begin
      $error("the observe registers did not keep the preload");
    end else begin
      $display("REPLAY PASS: %0d patterns, %0d bits compared (%0d at scan_out, %0d at outputs), none wrong, %s",
               pattern_count, compared, scan_compared, output_compared,
               $sformatf("%0d observe flops kept the preload", OBSERVE_FLOPS));
    end
    $finish;
  end

endmodule
