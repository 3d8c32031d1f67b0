// Simulation model of fakeram_256x64

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Write or read on the rising edge
  atu_macro_array #(
    .DEPTH(256),
    .WIDTH(64)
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
