  // Scan bench timing and harness

  localparam int CHAINS = 16;
  localparam real SHIFT_HALF = 5.0;
  localparam real SAMPLE_BEFORE_EDGE = 1.0;
  localparam real TCK_HALF = 20.0;
  localparam real TAP_RESET_NS = 10.0;
  localparam int REPORT_LIMIT = 20;

  atu_harness #(
    .RUN_CLOCKS(1'b0),
    .TCK_HALF(TCK_HALF)
  ) harness ();
