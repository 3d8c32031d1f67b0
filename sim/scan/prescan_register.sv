// Register of the pre-scan netlist

// Stands for the kit's DFFHQN cells in the pre-scan netlist, with a state variable
// that the capture testbench can set by name before the capture edge.
module prescan_register (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  logic state;

  assign QN = !state;

  always @(posedge CLK) begin
    state <= D;
  end

endmodule
