// Reset of the miter in the first cycle

module harness (
  input clock
);

  reg started = 1'b0;
  (* anyseq *) wire reset_later;

  always @(posedge clock) begin
    started <= 1'b1;
  end

  miter u_miter (
    .in_clk (clock),
    .in_rst (!started || reset_later)
  );

endmodule

// Reset of a single unit in the first cycle

module harness_unit (
  input clock
);

  reg started = 1'b0;
  (* anyseq *) wire reset_later;

  always @(posedge clock) begin
    started <= 1'b1;
  end

  unit u_unit (
    .clk (clock),
    .rst (!started || reset_later)
  );

endmodule
