// Leading-zero counter

module atu_leading_zeros #(
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = 5
) (
  input  logic [WIDTH-1:0]      value,
  output logic                  all_zero,
  output logic [COUNT_BITS-1:0] count
);

  if (WIDTH == 2) begin : g_leaf
    assign all_zero = ~value[1] & ~value[0];
    assign count = ~value[1];
  end else begin : g_split
    logic                  upper_zero;
    logic                  lower_zero;
    logic [COUNT_BITS-2:0] upper_count;
    logic [COUNT_BITS-2:0] lower_count;

    atu_leading_zeros #(
      .WIDTH      (WIDTH / 2),
      .COUNT_BITS (COUNT_BITS - 1)
    ) u_upper (
      .value    (value[WIDTH-1:WIDTH/2]),
      .all_zero (upper_zero),
      .count    (upper_count)
    );

    atu_leading_zeros #(
      .WIDTH      (WIDTH / 2),
      .COUNT_BITS (COUNT_BITS - 1)
    ) u_lower (
      .value    (value[WIDTH/2-1:0]),
      .all_zero (lower_zero),
      .count    (lower_count)
    );

    assign all_zero = upper_zero & lower_zero;
    assign count = upper_zero ? {1'b1, lower_count} : {1'b0, upper_count};
  end

endmodule
