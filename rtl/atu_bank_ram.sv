// Data bank with MBIST access

module atu_bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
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

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        observe_enable;
  logic        observe_clk;
  logic [63:0] observe_d;
  logic [63:0] observe;
  logic        mismatch;
  logic [7:0]  mismatch_addr;

  // Select MBIST or functional access, no access during shift
  assign macro_ce = (mbist_active ? mbist_ce : ce) && !scan_en;
  assign macro_we = mbist_active ? mbist_we : we;
  assign macro_addr = mbist_active ? mbist_addr : addr;
  assign macro_wdata = mbist_active ? {64{mbist_wbit}} : wdata;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  // Fold the macro controls into the low observe bits
  assign observe_d = macro_wdata ^ {54'd0, macro_addr, macro_we, macro_ce};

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
    mismatch <= mbist_check && rdata != {64{mbist_ebit}};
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
