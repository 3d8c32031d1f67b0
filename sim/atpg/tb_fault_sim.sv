// Stuck-at fault simulation of sampled faults

`timescale 1ns/1ps

module tb_fault_sim;

`include "fault_sizes.svh"

  localparam int W = 64;

  // Fault-free and faulty copies of the capture and shift frames
  int good_fault;
  int bad_fault;

  atu_fault_model #(.W(W)) good (.fault(good_fault));
  atu_fault_model #(.W(W)) bad (.fault(bad_fault));

  // Patterns, 64 to a word, and the observations that each fault can reach
  logic [W-1:0] state_words [WORDS * STATES];
  logic [W-1:0] pin_words [WORDS * PINS];
  logic [W-1:0] control_words [WORDS * 4];
  logic [31:0]  cone_start [FAULTS + 2];
  logic [31:0]  cone_entries [CONE_ENTRIES];
  logic [31:0]  targets [FAULTS + 1];
  int           detected_at [FAULTS + 1];

  string folder;
  string cones;
  int    good_file;
  int    result_file;
  int    detections;
  int    simulated;

  // Lowest set bit of a word
  function automatic int lowest(input bit [W-1:0] value);
    for (int index = 0; index < W; index++) begin
      if (value[index]) return index;
    end
    return -1;
  endfunction

  // Load one word of patterns into both copies
  task automatic apply_word(input int word);
    for (int index = 0; index < STATES; index++) begin
      good.state[index] = state_words[word * STATES + index];
      bad.state[index] = state_words[word * STATES + index];
    end
    for (int index = 0; index < PINS; index++) begin
      good.pin[index] = pin_words[word * PINS + index];
      bad.pin[index] = pin_words[word * PINS + index];
    end
    good.pulse_clk = control_words[word * 4];
    bad.pulse_clk = control_words[word * 4];
    good.pulse_axi = control_words[word * 4 + 1];
    bad.pulse_axi = control_words[word * 4 + 1];
  endtask

  initial begin
    bit [W-1:0] capture;
    bit [W-1:0] valid;
    bit [W-1:0] hits;
    bit [W-1:0] difference;
    int         observation;

    if (!$value$plusargs("words=%s", folder) || !$value$plusargs("cones=%s", cones)) begin
      $error("give +words=FOLDER and +cones=FOLDER");
      $finish;
    end
    $readmemh({folder, "/state.hex"}, state_words);
    $readmemh({folder, "/pin.hex"}, pin_words);
    $readmemh({folder, "/control.hex"}, control_words);
    $readmemh({folder, "/targets.hex"}, targets);
    $readmemh({cones, "/cone_start.hex"}, cone_start);
    $readmemh({cones, "/cone_entries.hex"}, cone_entries);
    good_file = $fopen({folder, "/good.txt"}, "w");
    result_file = $fopen({folder, "/detected.txt"}, "w");
    if (good_file == 0 || result_file == 0) begin
      $error("cannot write into %s", folder);
      $finish;
    end
    for (int fault = 0; fault <= FAULTS; fault++) begin
      detected_at[fault] = -1;
    end
    good_fault = 0;
    bad_fault = 0;

    // Simulate each word, then each fault that is still undetected
    for (int word = 0; word < WORDS; word++) begin
      apply_word(word);
      capture = control_words[word * 4 + 2];
      valid = control_words[word * 4 + 3];
      bad_fault = 0;
      #1;
      for (int index = 0; index < OBSERVATIONS; index++) begin
        $fwrite(good_file, "%b\n", good.obs[index]);
      end
      for (int fault = 1; fault <= FAULTS; fault++) begin
        if (targets[fault] == 0 || detected_at[fault] >= 0) continue;
        bad_fault = fault;
        #1;
        simulated++;
        hits = '0;
        for (int entry = cone_start[fault]; entry < cone_start[fault + 1]; entry++) begin
          observation = cone_entries[entry];
          difference = good.obs[observation] ^ bad.obs[observation];
          hits |= observation >= STATES ? difference & capture : difference;
        end
        hits &= valid;
        if (hits != '0) begin
          detected_at[fault] = word * W + lowest(hits);
          detections++;
        end
      end
      bad_fault = 0;
      $display("word %0d of %0d: %0d faults detected so far", word + 1, WORDS, detections);
    end

    for (int fault = 1; fault <= FAULTS; fault++) begin
      if (detected_at[fault] >= 0) $fwrite(result_file, "%0d %0d\n", fault, detected_at[fault]);
    end
    $fwrite(result_file, "end\n");
    $fclose(result_file);
    $fclose(good_file);
    $display("FAULT SIMULATION DONE: %0d words, %0d fault runs, %0d faults detected", WORDS, simulated, detections);
    $finish;
  end

endmodule
