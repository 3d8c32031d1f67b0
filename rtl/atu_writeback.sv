// Write-back buffer and L2 write-back channel

module atu_writeback (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              reserve,
  input  logic [31:0]       reserve_line,
  input  logic              capture,
  input  logic              capture_half,
  input  logic [7:0][63:0]  bank_rdata,

  output logic              l2_wb_valid,
  input  logic              l2_wb_ready,
  output logic [31:0]       l2_wb_addr,
  output logic [1:0]        l2_wb_beat,
  output logic [255:0]      l2_wb_data,
  input  logic              l2_wb_done,

  input  logic [31:0]       target_line,
  output logic              wb_busy,
  output logic              pending_full,
  output logic              pending_empty,
  output logic              pending_match
);

  localparam int PENDING = 4;

  logic [15:0][63:0] line_word;
  logic              beat_done;
  logic              last_beat;
  logic              done_seen;

  logic [PENDING-1:0]       pending_valid;
  logic [PENDING-1:0][31:0] pending_line;
  logic [1:0]               push_ptr;
  logic [1:0]               pop_ptr;
  logic                     pending_pop;
  logic [PENDING-1:0]       pending_hit;

  assign beat_done = l2_wb_valid && l2_wb_ready;
  assign last_beat = beat_done && l2_wb_beat == 2'd3;

  // Collect the victim's 16 words, eight per read slot, and shift one beat per handshake
  // Each half is gated, because the buffer loads only for write-backs.
  logic low_clk;
  logic high_clk;

  atu_clock_gate u_low_gate (
    .clk         (clk),
    .enable      ((capture && !capture_half) || beat_done),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  atu_clock_gate u_high_gate (
    .clk         (clk),
    .enable      ((capture && capture_half) || beat_done),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  logic [7:0][63:0] low_word;
  logic [7:0][63:0] high_word;

  always_ff @(posedge low_clk) begin
    for (int word = 0; word < 8; word++) begin
      low_word[word] <= capture ? bank_rdata[word] : line_word[word+4];
    end
  end

  always_ff @(posedge high_clk) begin
    for (int word = 0; word < 4; word++) begin
      high_word[word] <= capture ? bank_rdata[word] : high_word[word+4];
    end
    for (int word = 4; word < 8; word++) begin
      high_word[word] <= capture ? bank_rdata[word] : 64'd0;
    end
  end

  assign line_word = {high_word, low_word};

  assign l2_wb_data = {line_word[3], line_word[2], line_word[1], line_word[0]};

  // Send four beats once both halves are in
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_busy <= 1'b0;
      l2_wb_valid <= 1'b0;
      l2_wb_beat <= '0;
    end else begin
      if (reserve) begin
        wb_busy <= 1'b1;
      end else if (last_beat) begin
        wb_busy <= 1'b0;
      end
      if (capture && capture_half) begin
        l2_wb_valid <= 1'b1;
      end else if (last_beat) begin
        l2_wb_valid <= 1'b0;
      end
      if (beat_done) begin
        l2_wb_beat <= l2_wb_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      l2_wb_addr <= reserve_line;
    end
  end

  // Track write-backs until the L2 reports them done, in order
  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= l2_wb_done;
    end
  end

  assign pending_pop = done_seen && pending_valid[pop_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      push_ptr <= '0;
      pop_ptr <= '0;
    end else begin
      if (pending_pop) begin
        pending_valid[pop_ptr] <= 1'b0;
        pop_ptr <= pop_ptr + 2'd1;
      end
      if (reserve) begin
        pending_valid[push_ptr] <= 1'b1;
        push_ptr <= push_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      pending_line[push_ptr] <= reserve_line;
    end
  end

  assign pending_full = &pending_valid;
  assign pending_empty = pending_valid == '0;

  // Register the match of the line to fill against outstanding write-backs
  for (genvar entry = 0; entry < PENDING; entry++) begin : g_pending
    assign pending_hit[entry] = pending_valid[entry] && pending_line[entry] == target_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_match <= 1'b0;
    end else begin
      pending_match <= |pending_hit;
    end
  end

endmodule
