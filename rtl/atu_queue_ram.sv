// Queue operand memory with MBIST access

module atu_queue_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        mbist_active,
  input  logic        mbist_ce,
  input  logic        mbist_we,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_wbit,
  input  logic        mbist_check,
  input  logic        mbist_ebit,
  input  logic [7:0]  mbist_check_addr,
  input  logic        mbist_clear,
  output logic        mbist_fail,
  output logic [7:0]  mbist_fail_addr
);

  logic        mbist_in_range;
  logic        check_in_range;
  logic        mbist_write;
  logic        mbist_read;
  logic        macro_wen;
  logic        macro_ren;
  logic [4:0]  macro_waddr;
  logic [4:0]  macro_raddr;
  logic [45:0] macro_wdata;
  logic [45:0] macro_wmask;
  logic [45:0] macro_rdata;
  logic        observe_enable;
  logic        observe_clk;
  logic [45:0] observe_d;
  logic [45:0] observe;
  logic        mismatch;
  logic [7:0]  mismatch_addr;

  // Take part only in the lowest 32 addresses
  assign mbist_in_range = mbist_addr[7:5] == 3'd0;
  assign check_in_range = mbist_check_addr[7:5] == 3'd0;
  assign mbist_write = mbist_ce && mbist_we && mbist_in_range;
  assign mbist_read = mbist_ce && !mbist_we && mbist_in_range;

  // Select MBIST or functional access, no access during shift
  assign macro_wen = (mbist_active ? mbist_write : wen) && !scan_en;
  assign macro_ren = (mbist_active ? mbist_read : ren) && !scan_en;
  assign macro_waddr = mbist_active ? mbist_addr[4:0] : waddr;
  assign macro_raddr = mbist_active ? mbist_addr[4:0] : raddr;
  assign macro_wdata = mbist_active ? {46{mbist_wbit}} : wdata;
  assign macro_wmask = '1;

  fakeregfile_32x46 u_macro (
    .wclk(clk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask),
    .rclk(clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(macro_rdata)
  );

  // Fold the macro controls into the low observe bits
  assign observe_d = macro_wdata ^ {34'd0, macro_raddr, macro_waddr, macro_ren, macro_wen};

  // Retime test_mode into clk ahead of the clock gate
  // test_mode comes from tck, and the gate's enable must change just after a clk edge.
  always_ff @(posedge clk) begin
    observe_enable <= test_mode;
  end

  atu_clock_gate u_observe_gate (
    .clk         (clk),
    .enable      (observe_enable),
    .test_enable (scan_en),
    .gclk        (observe_clk)
  );

  // Observe the macro pins in scan capture
  always_ff @(posedge observe_clk) begin
    observe <= observe_d;
  end

  // Return the observed value as read data in scan mode
  assign rdata = test_mode ? observe : macro_rdata;

  // Register the comparison next to the macro outputs
  always_ff @(posedge clk) begin
    mismatch <= mbist_check && check_in_range && rdata != {46{mbist_ebit}};
    mismatch_addr <= mbist_check_addr;
  end

  // Keep the first failing address
  always_ff @(posedge clk) begin
    if (mbist_clear) begin
      mbist_fail <= 1'b0;
      mbist_fail_addr <= '0;
    end else if (mismatch && !mbist_fail) begin
      mbist_fail <= 1'b1;
      mbist_fail_addr <= mismatch_addr;
    end
  end

endmodule
