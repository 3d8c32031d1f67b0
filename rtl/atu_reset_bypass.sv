// Reset bypass for test mode

// Kept as a module of its own, so that synthesis cannot fold the raw reset pin
// into the logic behind it, where case analysis of test_mode would no longer cut it.
(* keep_hierarchy *)
module atu_reset_bypass (
  input  logic test_mode,
  input  logic pin_reset,
  input  logic sync_reset,
  output logic reset
);

  assign reset = test_mode ? pin_reset : sync_reset;

endmodule
