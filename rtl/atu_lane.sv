// Atomic lane

module atu_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_write,
  input  logic [2:0]  in_op,
  input  logic [2:0]  in_format,
  input  logic [1:0]  in_half,
  input  logic [63:0] in_old,
  input  logic [63:0] in_operand,
  input  logic [63:0] in_compare,
  output logic        out_write,
  output logic [63:0] out_data
);

  // track stage valids and write enables
  logic align_valid;
  logic align_write;
  logic round_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
      align_write <= 1'b0;
      round_write <= 1'b0;
    end else begin
      align_valid <= in_valid;
      align_write <= in_valid & in_write;
      round_write <= align_write;
    end
  end

  assign out_write = round_write;

  // load the input register at edge 3
  logic        align_clk;
  logic [2:0]  align_op;
  logic [2:0]  align_format;
  logic [1:0]  align_half;
  logic [63:0] align_old;
  logic [63:0] align_operand;
  logic [63:0] align_compare;

  atu_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_op <= in_op;
    align_format <= in_format;
    align_half <= in_half;
    align_old <= in_old;
    align_operand <= in_operand;
    align_compare <= in_compare;
  end

  // compute integer, compare and select results
  logic [63:0] alu_result;
  logic [1:0]  alu_fp32_select;
  logic [1:0]  alu_fp16_select;

  atu_lane_alu u_alu (
    .op          (align_op),
    .format      (align_format),
    .half        (align_half),
    .old         (align_old),
    .operand     (align_operand),
    .compare     (align_compare),
    .result      (alu_result),
    .fp32_select (alu_fp32_select),
    .fp16_select (alu_fp16_select)
  );

  // load the round register at edge 4
  logic        round_clk;
  logic [63:0] round_result;
  logic [1:0]  round_fp32_select;
  logic [1:0]  round_fp16_select;

  atu_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_result <= alu_result;
    round_fp32_select <= alu_fp32_select;
    round_fp16_select <= alu_fp16_select;
  end

  // add floats across both stages
  logic [1:0][31:0] fp32_sum;
  logic [3:0][15:0] fp16_sum;

  for (genvar i = 0; i < 2; i++) begin : g_fp32
    atu_fp_add #(
      .EXPONENT_BITS (8),
      .FRACTION_BITS (23),
      .SHIFT_BITS    (5)
    ) u_add (
      .clk (round_clk),
      .a   (align_old[32*i+31:32*i]),
      .b   (align_operand[32*i+31:32*i]),
      .sum (fp32_sum[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_fp16
    atu_fp_add #(
      .EXPONENT_BITS (5),
      .FRACTION_BITS (10),
      .SHIFT_BITS    (4)
    ) u_add (
      .clk (round_clk),
      .a   (align_old[16*i+15:16*i]),
      .b   (align_operand[16*i+15:16*i]),
      .sum (fp16_sum[i])
    );
  end

  // select the new word per texel
  for (genvar i = 0; i < 2; i++) begin : g_out
    always_comb begin
      if (round_fp32_select[i]) begin
        out_data[32*i+31:32*i] = fp32_sum[i];
      end else if (round_fp16_select[i]) begin
        out_data[32*i+31:32*i] = {fp16_sum[2*i+1], fp16_sum[2*i]};
      end else begin
        out_data[32*i+31:32*i] = round_result[32*i+31:32*i];
      end
    end
  end

endmodule
