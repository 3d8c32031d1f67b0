// Core and AXI reset control

module atu_reset_ctrl (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_rst,
  output logic axi_rst,
  output logic core_quiet,
  output logic axi_quiet
);

  logic core_request;
  logic axi_request;
  logic core_sync;
  logic axi_sync;
  logic core_scan_hold;
  logic axi_scan_hold;
  logic core_release_hold;
  logic axi_release_hold;
  logic core_hold;
  logic axi_hold;

  // Synchronize assertion and release in each clock
  assign core_request = !rst_n;
  assign axi_request = !axi_rst_n;

  atu_sync u_core_sync (
    .clk(clk),
    .d(core_request),
    .q(core_sync)
  );

  atu_sync u_axi_sync (
    .clk(axi_clk),
    .d(axi_request),
    .q(axi_sync)
  );

  // Note each scan shift until the pin is next pulsed
  // A shift leaves pattern data in the domain's registers, so only a pulse of the pin, seen
  // through the synchronizer while the pin is still low, may let the domain out of reset
  // afterwards. The synchronizer flops are in the scan chains and can leave shift mode
  // holding a 1, hence the pin itself in the clear.
  always_ff @(posedge clk) begin
    if (test_mode && scan_en) begin
      core_scan_hold <= 1'b1;
    end else if (core_sync && core_request) begin
      core_scan_hold <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (test_mode && scan_en) begin
      axi_scan_hold <= 1'b1;
    end else if (axi_sync && axi_request) begin
      axi_scan_hold <= 1'b0;
    end
  end

  // Hold each domain in reset while test mode is high and release it through two flops
  // test_mode may come up high at power-up and fall only at a later TAP reset, after the
  // reset pins were pulsed. Leaving test mode with no shift since the last pulse then
  // resets the domain once more and releases it at a clock edge; after a shift, the
  // release waits for the next pulse of the pin.
  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      core_release_hold <= 1'b1;
      core_hold <= 1'b1;
    end else begin
      core_release_hold <= core_scan_hold;
      core_hold <= core_release_hold;
    end
  end

  always_ff @(posedge axi_clk or posedge test_mode) begin
    if (test_mode) begin
      axi_release_hold <= 1'b1;
      axi_hold <= 1'b1;
    end else begin
      axi_release_hold <= axi_scan_hold;
      axi_hold <= axi_release_hold;
    end
  end

  // Bypass the synchronizers in test mode
  atu_reset_bypass u_core_bypass (
    .test_mode  (test_mode),
    .pin_reset  (core_request),
    .sync_reset (core_sync || core_hold),
    .reset      (core_rst)
  );

  atu_reset_bypass u_axi_bypass (
    .test_mode  (test_mode),
    .pin_reset  (axi_request),
    .sync_reset (axi_sync || axi_hold),
    .reset      (axi_rst)
  );

  // Quiet the handshake outputs from registers only
  // A domain leaving test mode is held by its hold flop at once, without a clock edge,
  // and the raw pin never reaches an output port.
  assign core_quiet = test_mode || core_sync || core_hold;
  assign axi_quiet = test_mode || axi_sync || axi_hold;

endmodule
