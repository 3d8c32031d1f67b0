// Scan shift through every chain

`timescale 1ns/1ps

module tb_scan_shift;

`include "scan_bench.svh"

  localparam int FLUSH_MARGIN = 16;

  // Read the flop and lockup latch counts of each chain from the file given by +chains=
  int chain_flops [CHAINS];
  int chain_lockups [CHAINS];
  int longest;
  int shortest;
  int shift_cycles;
  int probe_cycle;

  task automatic read_chains();
    string path;
    int    fd;
    int    chain;
    int    flops;
    int    lockups;
    int    seen;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("no chain definition given (+chains=FILE)");
      $finish;
    end
    fd = open_input(path);
    seen = 0;
    while ($fscanf(fd, "%d %d %d", chain, flops, lockups) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $error("bad chain line %0d %0d %0d in %s", chain, flops, lockups, path);
        $finish;
      end
      chain_flops[chain] = flops;
      chain_lockups[chain] = lockups;
      seen++;
    end
    $fclose(fd);
    if (seen != CHAINS) begin
      $error("%0d chains in %s, expected %0d", seen, path, CHAINS);
      $finish;
    end
  endtask

  // Draw pseudo-random scan data, one xorshift word a cycle
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Record the bits applied to each chain, by shift cycle
  bit applied [CHAINS][$];
  int cycle;
  int mismatches;
  int unknowns;
  int checked_bits;
  int chain_checked [CHAINS];
  int chain_errors [CHAINS];
  int probe_errors;
  int flops_probed;
  int lockups_probed;

  // Draw the next bit of every chain
  task automatic apply_bits();
    random_state = next_random(random_state);
    for (int chain = 0; chain < CHAINS; chain++) begin
      applied[chain].push_back(random_state[chain]);
      harness.scan_in[chain] = random_state[chain];
    end
  endtask

  // After shift edge cycle, the flop at a position holds the bit applied position edges earlier,
  // inverted once for each flop before it, and shows the complement at QN
  function automatic logic expected_qn(input int chain, input int position);
    int source;
    source = cycle - position;
    if (source < 0) begin
      return 1'bx;
    end
    return !(applied[chain][source] ^ position[0]);
  endfunction

  task automatic check_flop(input int chain, input int position, input string name, input logic qn);
    logic expected;
    flops_probed++;
    expected = expected_qn(chain, position);
    if (qn !== expected) begin
      probe_errors++;
      if (probe_errors <= REPORT_LIMIT) begin
        $display("chain %0d flop %0d (%s): QN %b, expected %b", chain, position, name, qn, expected);
      end
    end
  endtask

  // A lockup latch passes the QN of the flop before it while the clock is low
  task automatic check_lockup(input int chain, input int position, input string name, input logic q);
    logic expected;
    lockups_probed++;
    expected = expected_qn(chain, position);
    if (q !== expected) begin
      probe_errors++;
      if (probe_errors <= REPORT_LIMIT) begin
        $display("chain %0d lockup after flop %0d (%s): Q %b, expected %b", chain, position, name, q, expected);
      end
    end
  endtask

`include "scan_probes.svh"

  // After shift edge cycle, scan_out shows the bit applied flops - 1 edges earlier, inverted once per flop
  task automatic check_outputs();
    int source;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      source = cycle - (chain_flops[chain] - 1);
      if (source < 0) begin
        continue;
      end
      expected = applied[chain][source] ^ chain_flops[chain][0];
      checked_bits++;
      chain_checked[chain]++;
      if ($isunknown(harness.scan_out[chain])) begin
        unknowns++;
      end
      if (harness.scan_out[chain] !== expected) begin
        mismatches++;
        chain_errors[chain]++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("[%0t] scan_out[%0d] %b after shift %0d, expected %b (bit %0d of scan_in)", $time, chain,
                   harness.scan_out[chain], cycle + 1, expected, source);
        end
      end
    end
  endtask

  int seed;

  initial begin
    start_bench(seed);
    read_chains();
    longest = 0;
    shortest = chain_flops[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_flops[chain] > longest) begin
        longest = chain_flops[chain];
      end
      if (chain_flops[chain] < shortest) begin
        shortest = chain_flops[chain];
      end
      chain_checked[chain] = 0;
      chain_errors[chain] = 0;
    end
    shift_cycles = 2 * longest + FLUSH_MARGIN;
    probe_cycle = longest + FLUSH_MARGIN / 2;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    mismatches = 0;
    unknowns = 0;
    checked_bits = 0;
    probe_errors = 0;
    flops_probed = 0;
    lockups_probed = 0;
    $display("chains of %0d to %0d flops, %0d shift cycles", shortest, longest, shift_cycles);

    // Enter scan mode and check the outputs while the core state is unknown
    enter_scan_mode();
    $display("[%0t] SCAN_MODE loaded through the TAP", $time);
    check_test_mode_outputs("SCAN");
    $display("[%0t] test mode holds the handshake outputs low", $time);

    // Shift at 100 MHz with scan_en high and clk and axi_clk in phase, changing scan_in on the falling edge
    harness.scan_en = 1'b1;
    apply_bits();
    #(SHIFT_HALF);
    for (cycle = 0; cycle < shift_cycles; cycle++) begin
      pulse_shift_clocks();
      apply_bits();
      #(SHIFT_HALF - SAMPLE_BEFORE_EDGE);
      check_outputs();
      if (cycle == probe_cycle) begin
        check_all_flops();
        $display("[%0t] after shift %0d: %0d flops and %0d lockup latches probed, %0d wrong", $time, cycle + 1,
                 flops_probed, lockups_probed, probe_errors);
      end
      if (cycle % 200 == 199) begin
        $display("[%0t] shift %0d: %0d bits checked at scan_out, %0d wrong", $time, cycle + 1, checked_bits,
                 mismatches);
      end
      #(SAMPLE_BEFORE_EDGE);
    end
    harness.scan_en = 1'b0;

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %0d flops, %0d lockup, %0d bits checked, %0d wrong", chain, chain_flops[chain],
               chain_lockups[chain], chain_checked[chain], chain_errors[chain]);
    end
    if (mismatches > 0 || probe_errors > 0 || flops_probed == 0 || checked_bits == 0) begin
      $display("SCAN FAIL: %0d of %0d bits wrong at scan_out (%0d unknown), %0d of %0d probes wrong", mismatches,
               checked_bits, unknowns, probe_errors, flops_probed + lockups_probed);
      $error("scan shift does not match the chain definition");
    end else begin
      $display("SCAN PASS: %0d bits checked at scan_out over %0d chains, %0d flops and %0d lockup latches probed",
               checked_bits, CHAINS, flops_probed, lockups_probed);
    end
    $finish;
  end

endmodule
