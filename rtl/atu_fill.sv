// Fill beat register and L2 fill channel

module atu_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [31:0]  l2_fill_addr,
  input  logic [1:0]   l2_fill_beat,
  input  logic [255:0] l2_fill_data,

  input  logic         read_accepted,
  input  logic [31:0]  target_line,
  input  logic         release_beat,

  output logic         fill_held,
  output logic [1:0]   fill_beat,
  output logic [255:0] fill_data
);

  logic        check;
  logic [31:0] beat_line;
  logic [3:0]  received;
  logic        match;
  logic        take;
  logic        read_outstanding;

  // Take a beat for checking only while a read is outstanding, and drop all others
  assign take = l2_fill_ready && l2_fill_valid && read_outstanding;
  assign match = check && beat_line == target_line && !received[fill_beat];

  // Gate the beat register, which loads only for fills
  logic beat_clk;

  atu_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_line <= l2_fill_addr;
    fill_beat <= l2_fill_beat;
    fill_data <= l2_fill_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_fill_ready <= 1'b0;
      check <= 1'b0;
      fill_held <= 1'b0;
    end else begin
      check <= take;
      if (l2_fill_ready) begin
        l2_fill_ready <= !take;
      end else if ((check && !match) || release_beat) begin
        l2_fill_ready <= 1'b1;
      end else if (!check && !fill_held) begin
        l2_fill_ready <= 1'b1;
      end
      if (match) begin
        fill_held <= 1'b1;
      end else if (release_beat) begin
        fill_held <= 1'b0;
      end
    end
  end

  // Record the beats of the outstanding read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_outstanding <= 1'b0;
      received <= '0;
    end else if (read_accepted) begin
      read_outstanding <= 1'b1;
      received <= '0;
    end else if (match) begin
      received[fill_beat] <= 1'b1;
      if ((received | (4'b0001 << fill_beat)) == 4'b1111) begin
        read_outstanding <= 1'b0;
      end
    end
  end

endmodule
