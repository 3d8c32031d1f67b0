// Floating-point adder, two stages

module atu_fp_add #(
  parameter int EXPONENT_BITS = 8,
  parameter int FRACTION_BITS = 23,
  parameter int SHIFT_BITS = 5
) (
  input  logic                                 clk,
  input  logic [EXPONENT_BITS+FRACTION_BITS:0] a,
  input  logic [EXPONENT_BITS+FRACTION_BITS:0] b,
  output logic [EXPONENT_BITS+FRACTION_BITS:0] sum
);

  localparam int WIDTH = EXPONENT_BITS + FRACTION_BITS + 1;
  localparam int SIGNIFICAND_BITS = FRACTION_BITS + 1;
  localparam int ALIGN_BITS = 2 * SIGNIFICAND_BITS + 2;
  localparam int ALIGN_LIMIT = SIGNIFICAND_BITS + 2;
  localparam int SUM_BITS = SIGNIFICAND_BITS + 4;
  localparam int COUNT_WIDTH = 2 ** SHIFT_BITS;
  localparam logic [EXPONENT_BITS-1:0] EXPONENT_MAX = '1;
  localparam logic [WIDTH-1:0] QUIET_NAN = {1'b0, EXPONENT_MAX, 1'b1, {(FRACTION_BITS - 1){1'b0}}};

  // unpack operands
  logic                     a_sign;
  logic                     b_sign;
  logic [EXPONENT_BITS-1:0] a_exponent;
  logic [EXPONENT_BITS-1:0] b_exponent;
  logic [FRACTION_BITS-1:0] a_fraction;
  logic [FRACTION_BITS-1:0] b_fraction;

  assign a_sign = a[WIDTH-1];
  assign b_sign = b[WIDTH-1];
  assign a_exponent = a[WIDTH-2:FRACTION_BITS];
  assign b_exponent = b[WIDTH-2:FRACTION_BITS];
  assign a_fraction = a[FRACTION_BITS-1:0];
  assign b_fraction = b[FRACTION_BITS-1:0];

  // classify operands
  logic a_nan;
  logic b_nan;
  logic a_infinity;
  logic b_infinity;
  logic a_normal;
  logic b_normal;

  assign a_nan = (a_exponent == EXPONENT_MAX) & (|a_fraction);
  assign b_nan = (b_exponent == EXPONENT_MAX) & (|b_fraction);
  assign a_infinity = (a_exponent == EXPONENT_MAX) & ~(|a_fraction);
  assign b_infinity = (b_exponent == EXPONENT_MAX) & ~(|b_fraction);
  assign a_normal = |a_exponent;
  assign b_normal = |b_exponent;

  // order by magnitude
  logic a_larger;
  logic magnitude_equal;

  assign a_larger = a[WIDTH-2:0] > b[WIDTH-2:0];
  assign magnitude_equal = a[WIDTH-2:0] == b[WIDTH-2:0];

  // subnormals take exponent 1 and no hidden bit
  logic [EXPONENT_BITS-1:0]    a_scale;
  logic [EXPONENT_BITS-1:0]    b_scale;
  logic [EXPONENT_BITS-1:0]    a_minus_b;
  logic [EXPONENT_BITS-1:0]    b_minus_a;
  logic [SIGNIFICAND_BITS-1:0] a_significand;
  logic [SIGNIFICAND_BITS-1:0] b_significand;

  assign a_scale = a_normal ? a_exponent : EXPONENT_BITS'(1);
  assign b_scale = b_normal ? b_exponent : EXPONENT_BITS'(1);
  assign a_minus_b = a_scale - b_scale;
  assign b_minus_a = b_scale - a_scale;
  assign a_significand = {a_normal, a_fraction};
  assign b_significand = {b_normal, b_fraction};

  // swap so the larger magnitude comes first
  logic                        large_sign;
  logic [EXPONENT_BITS-1:0]    large_scale;
  logic [EXPONENT_BITS-1:0]    difference;
  logic [SIGNIFICAND_BITS-1:0] large_significand;
  logic [SIGNIFICAND_BITS-1:0] small_significand;
  logic                        subtract;

  assign large_sign = a_larger ? a_sign : b_sign;
  assign large_scale = a_larger ? a_scale : b_scale;
  assign difference = a_larger ? a_minus_b : b_minus_a;
  assign large_significand = a_larger ? a_significand : b_significand;
  assign small_significand = a_larger ? b_significand : a_significand;
  assign subtract = a_sign ^ b_sign;

  // align the smaller significand, keeping guard, round and sticky
  logic [SHIFT_BITS-1:0]       align_shift;
  logic [ALIGN_BITS-1:0]       align_wide;
  logic [SIGNIFICAND_BITS+2:0] aligned;

  assign align_shift = (difference > EXPONENT_BITS'(ALIGN_LIMIT)) ? SHIFT_BITS'(ALIGN_LIMIT) : difference[SHIFT_BITS-1:0];
  assign align_wide = {small_significand, {(SIGNIFICAND_BITS + 2){1'b0}}} >> align_shift;
  assign aligned = {align_wide[ALIGN_BITS-1:SIGNIFICAND_BITS], |align_wide[SIGNIFICAND_BITS-1:0]};

  // add or subtract significands
  logic [SUM_BITS-1:0] large_extended;
  logic [SUM_BITS-1:0] small_extended;
  logic [SUM_BITS-1:0] raw_sum;

  assign large_extended = {1'b0, large_significand, 3'b000};
  assign small_extended = {1'b0, aligned} ^ {SUM_BITS{subtract}};
  assign raw_sum = large_extended + small_extended + SUM_BITS'(subtract);

  // mark the position where normalisation reaches exponent 1
  logic [SUM_BITS-1:0] limit_mask;

  for (genvar i = 0; i < SUM_BITS; i++) begin : g_limit
    assign limit_mask[i] = large_scale == EXPONENT_BITS'(SUM_BITS - 1 - i);
  end

  // count the normalisation shift
  logic [COUNT_WIDTH-1:0] count_input;
  logic [SHIFT_BITS-1:0]  normal_shift;

  assign count_input = {raw_sum | limit_mask, {(COUNT_WIDTH - SUM_BITS){1'b1}}};

  atu_leading_zeros #(
    .WIDTH      (COUNT_WIDTH),
    .COUNT_BITS (SHIFT_BITS)
  ) u_leading_zeros (
    .value    (count_input),
    .all_zero (),
    .count    (normal_shift)
  );

  // select special results
  logic overflow;
  logic result_nan;
  logic result_infinity;
  logic result_sign;

  assign overflow = raw_sum[SUM_BITS-1] & (large_scale == EXPONENT_MAX - EXPONENT_BITS'(1));
  assign result_nan = a_nan | b_nan | (a_infinity & b_infinity & subtract);
  assign result_infinity = a_infinity | b_infinity | overflow;

  // an exact cancellation gives +0
  always_comb begin
    if (a_infinity) begin
      result_sign = a_sign;
    end else if (b_infinity) begin
      result_sign = b_sign;
    end else if (subtract & magnitude_equal) begin
      result_sign = 1'b0;
    end else begin
      result_sign = large_sign;
    end
  end

  // stage register
  logic [SUM_BITS-1:0]      round_sum;
  logic [SHIFT_BITS-1:0]    round_shift;
  logic [EXPONENT_BITS-1:0] round_scale;
  logic                     round_sign;
  logic                     round_nan;
  logic                     round_infinity;

  always_ff @(posedge clk) begin
    round_sum <= raw_sum;
    round_shift <= normal_shift;
    round_scale <= large_scale + EXPONENT_BITS'(1);
    round_sign <= result_sign;
    round_nan <= result_nan;
    round_infinity <= result_infinity;
  end

  // normalise
  logic [SUM_BITS-1:0]      normalized;
  logic                     hidden;
  logic [FRACTION_BITS-1:0] fraction;
  logic                     round_bit;
  logic                     sticky;
  logic [EXPONENT_BITS-1:0] exponent;

  assign normalized = round_sum << round_shift;
  assign hidden = normalized[SUM_BITS-1];
  assign fraction = normalized[SUM_BITS-2:4];
  assign round_bit = normalized[3];
  assign sticky = |normalized[2:0];
  assign exponent = hidden ? round_scale - EXPONENT_BITS'(round_shift) : '0;

  // round to nearest even, carrying into the exponent
  logic                                 round_up;
  logic [EXPONENT_BITS+FRACTION_BITS-1:0] magnitude;

  assign round_up = round_bit & (sticky | normalized[4]);
  assign magnitude = {exponent, fraction} + (EXPONENT_BITS + FRACTION_BITS)'(round_up);

  // pack the result
  always_comb begin
    if (round_nan) begin
      sum = QUIET_NAN;
    end else if (round_infinity) begin
      sum = {round_sign, EXPONENT_MAX, {FRACTION_BITS{1'b0}}};
    end else begin
      sum = {round_sign, magnitude};
    end
  end

endmodule
