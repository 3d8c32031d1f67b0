// Simulation model of fakeregfile_32x46

module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  atu_macro_array #(
    .DEPTH(32),
    .WIDTH(46)
  ) array (
    .write_clk(wclk),
    .write_enable(wen_in),
    .write_addr(waddr_in),
    .write_data(wdata_in),
    .write_mask(wmask_in),
    .read_clk(rclk),
    .read_enable(ren_in),
    .read_addr(raddr_in),
    .read_data(rdata_out)
  );

endmodule
