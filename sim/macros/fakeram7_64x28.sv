// Simulation model of fakeram7_64x28

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  // Write or read on the rising edge
  atu_macro_array #(
    .DEPTH(64),
    .WIDTH(28)
  ) array (
    .write_clk(clk),
    .write_enable(ce_in && we_in),
    .write_addr(addr_in),
    .write_data(wd_in),
    .write_mask('1),
    .read_clk(clk),
    .read_enable(ce_in && !we_in),
    .read_addr(addr_in),
    .read_data(rd_out)
  );

endmodule
