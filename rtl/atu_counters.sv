// Error counters

module atu_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        illegal_event,
  input  logic        disabled_event,
  input  logic        clear_illegal,
  input  logic        clear_disabled,
  output logic [31:0] illegal_count,
  output logic [31:0] disabled_count
);

  logic clear_illegal_seen;
  logic clear_disabled_seen;
  logic clear_illegal_first;
  logic clear_disabled_first;

  // Act on the first clk cycle of each two-cycle clear pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_illegal_seen <= 1'b0;
      clear_disabled_seen <= 1'b0;
    end else begin
      clear_illegal_seen <= clear_illegal;
      clear_disabled_seen <= clear_disabled;
    end
  end

  assign clear_illegal_first = clear_illegal && !clear_illegal_seen;
  assign clear_disabled_first = clear_disabled && !clear_disabled_seen;

  // Count with saturation; an event in the clearing cycle counts as the first
  always_ff @(posedge clk) begin
    if (rst) begin
      illegal_count <= '0;
    end else if (clear_illegal_first) begin
      illegal_count <= {31'd0, illegal_event};
    end else if (illegal_event && illegal_count != '1) begin
      illegal_count <= illegal_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disabled_count <= '0;
    end else if (clear_disabled_first) begin
      disabled_count <= {31'd0, disabled_event};
    end else if (disabled_event && disabled_count != '1) begin
      disabled_count <= disabled_count + 32'd1;
    end
  end

endmodule
