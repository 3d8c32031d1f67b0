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

  // detect exact cancellation
  logic magnitude_equal;

  assign magnitude_equal = a[WIDTH-2:0] == b[WIDTH-2:0];

  // give subnormals exponent 1 and no hidden bit
  logic [EXPONENT_BITS-1:0]    a_scale;
  logic [EXPONENT_BITS-1:0]    b_scale;
  logic [SIGNIFICAND_BITS-1:0] a_significand;
  logic [SIGNIFICAND_BITS-1:0] b_significand;
  logic                        subtract;

  assign a_scale = a_normal ? a_exponent : EXPONENT_BITS'(1);
  assign b_scale = b_normal ? b_exponent : EXPONENT_BITS'(1);
  assign a_significand = {a_normal, a_fraction};
  assign b_significand = {b_normal, b_fraction};
  assign subtract = a_sign ^ b_sign;

  // compare exponents
  logic                     a_borrow;
  logic [EXPONENT_BITS-1:0] a_minus_b;
  logic [EXPONENT_BITS-1:0] b_minus_a;
  logic                     a_first;
  logic [EXPONENT_BITS-1:0] difference;
  logic [EXPONENT_BITS-1:0] large_scale;
  logic                     near;

  assign {a_borrow, a_minus_b} = {1'b0, a_scale} - {1'b0, b_scale};
  assign b_minus_a = b_scale - a_scale;
  assign a_first = ~a_borrow;
  assign difference = a_first ? a_minus_b : b_minus_a;
  assign large_scale = a_first ? a_scale : b_scale;
  assign near = subtract & (difference[EXPONENT_BITS-1:1] == '0);

  // align the smaller significand on the far path, keeping guard, round and sticky bits
  logic                        far_sign;
  logic [SIGNIFICAND_BITS-1:0] far_large;
  logic [SIGNIFICAND_BITS-1:0] far_small;
  logic                        far_beyond;
  logic [SIGNIFICAND_BITS+1:0] far_shifted;
  logic [SIGNIFICAND_BITS-1:0] sticky_mask;
  logic                        far_sticky;
  logic [SUM_BITS-1:0]         far_addend;
  logic [SUM_BITS-1:0]         far_sum;
  logic [SHIFT_BITS-1:0]       far_shift;

  assign far_sign = a_first ? a_sign : b_sign;
  assign far_large = a_first ? a_significand : b_significand;
  assign far_small = a_first ? b_significand : a_significand;
  assign far_beyond = |difference[EXPONENT_BITS-1:SHIFT_BITS];
  assign far_shifted = far_beyond ? '0 : {far_small, 2'b00} >> difference[SHIFT_BITS-1:0];

  // collect the sticky bit beside the shifter
  for (genvar i = 0; i < SIGNIFICAND_BITS; i++) begin : g_sticky
    assign sticky_mask[i] = difference > EXPONENT_BITS'(i + 2);
  end

  assign far_sticky = |(far_small & sticky_mask);
  assign far_addend = {1'b0, far_shifted, far_sticky} ^ {SUM_BITS{subtract}};
  assign far_sum = {1'b0, far_large, 3'b000} + far_addend + SUM_BITS'(subtract);

  // normalise far sums by at most one bit either way
  always_comb begin
    if (far_sum[SUM_BITS-1]) begin
      far_shift = SHIFT_BITS'(0);
    end else if (far_sum[SUM_BITS-2] | (large_scale == EXPONENT_BITS'(1))) begin
      far_shift = SHIFT_BITS'(1);
    end else begin
      far_shift = SHIFT_BITS'(2);
    end
  end

  // subtract both ways on the near path
  // The near path takes subtraction with exponents at most one apart. Both differences are formed and the
  // non-negative one is kept, so no magnitude compare precedes the subtractors.
  logic                        near_odd;
  logic [SIGNIFICAND_BITS:0]   a_minuend;
  logic [SIGNIFICAND_BITS:0]   b_minuend;
  logic [SIGNIFICAND_BITS:0]   a_subtrahend;
  logic [SIGNIFICAND_BITS:0]   b_subtrahend;
  logic                        a_negative;
  logic [SIGNIFICAND_BITS:0]   a_difference;
  logic [SIGNIFICAND_BITS:0]   b_difference;
  logic                        a_kept;
  logic                        near_sign;
  logic [SUM_BITS-1:0]         near_sum;

  assign near_odd = a_scale[0] ^ b_scale[0];
  assign a_minuend = {a_significand, 1'b0};
  assign b_minuend = {b_significand, 1'b0};
  assign a_subtrahend = near_odd ? {1'b0, a_significand} : {a_significand, 1'b0};
  assign b_subtrahend = near_odd ? {1'b0, b_significand} : {b_significand, 1'b0};
  assign {a_negative, a_difference} = {1'b0, a_minuend} - {1'b0, b_subtrahend};
  assign b_difference = b_minuend - a_subtrahend;
  assign a_kept = a_first & ~a_negative;
  assign near_sign = a_kept ? a_sign : b_sign;
  assign near_sum = {1'b0, a_kept ? a_difference : b_difference, 2'b00};

  // limit the shift at exponent 1
  // A bit set where the shift would reach exponent 1 stops the count there, so small results come out
  // subnormal.
  logic [SUM_BITS-1:0] limit_mask;

  for (genvar i = 0; i < SUM_BITS; i++) begin : g_limit
    assign limit_mask[i] = large_scale == EXPONENT_BITS'(SUM_BITS - 1 - i);
  end

  // count the near normalisation shift
  logic [COUNT_WIDTH-1:0] count_input;
  logic [SHIFT_BITS-1:0]  near_shift;

  assign count_input = {near_sum | limit_mask, {(COUNT_WIDTH - SUM_BITS){1'b1}}};

  atu_leading_zeros #(
    .WIDTH      (COUNT_WIDTH),
    .COUNT_BITS (SHIFT_BITS)
  ) u_leading_zeros (
    .value    (count_input),
    .all_zero (),
    .count    (near_shift)
  );

  // select special results
  logic overflow;
  logic result_nan;
  logic result_infinity;
  logic result_sign;

  assign overflow = far_sum[SUM_BITS-1] & (large_scale == EXPONENT_MAX - EXPONENT_BITS'(1));
  assign result_nan = a_nan | b_nan | (a_infinity & b_infinity & subtract);
  assign result_infinity = a_infinity | b_infinity | (overflow & ~near);

  // choose the result sign
  always_comb begin
    if (a_infinity) begin
      result_sign = a_sign;
    end else if (b_infinity) begin
      result_sign = b_sign;
    end else if (near & magnitude_equal) begin
      result_sign = 1'b0;
    end else if (near) begin
      result_sign = near_sign;
    end else begin
      result_sign = far_sign;
    end
  end

  // register the sums at edge 4
  logic [SUM_BITS-1:0]      round_sum;
  logic [SHIFT_BITS-1:0]    round_shift;
  logic [EXPONENT_BITS-1:0] round_scale;
  logic                     round_sign;
  logic                     round_nan;
  logic                     round_infinity;

  always_ff @(posedge clk) begin
    round_sum <= near ? near_sum : far_sum;
    round_shift <= near ? near_shift : far_shift;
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
