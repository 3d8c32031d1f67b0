// Response unit with its slot phase

module response_unit
  import atu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             admit_enable,
  input  logic             retry_enable,
  input  logic             engine_need,
  input  logic             retry_ready,
  input  logic             engine_idle,
  input  logic             s0_response,
  input  logic [2:0]       s0_words,
  input  logic             s2_park,
  input  logic [2:0]       s2_alloc_words,
  input  logic [4:0]       queue_used,
  input  logic [3:0]       park_used,

  input  logic             s2_go,
  input  logic [3:0]       s2_mask,
  input  logic [11:0]      s2_tag,
  input  logic [3:0]       s2_status,
  input  logic [3:0][63:0] lane_old,
  input  logic             rsp_ready,

  output logic             req_ready,
  output logic             retry_go,
  output logic             engine_go,
  output logic             rsp_valid,
  output logic [255:0]     rsp_old,
  output logic [11:0]      rsp_tag,
  output logic [3:0]       rsp_status,
  output logic             illegal_event,
  output logic             disabled_event,
  output logic             response_busy
);

  logic [4:0] slot_last_copy;
  logic       rsp_handshake;

  atu_slot_ctrl u_slot_ctrl (
    .clk            (clk),
    .rst            (rst),
    .admit_enable   (admit_enable),
    .retry_enable   (retry_enable),
    .engine_need    (engine_need),
    .retry_ready    (retry_ready),
    .engine_idle    (engine_idle),
    .s0_response    (s0_response),
    .s0_words       (s0_words),
    .s2_park        (s2_park),
    .s2_alloc_words (s2_alloc_words),
    .queue_used     (queue_used),
    .park_used      (park_used),
    .rsp_handshake  (rsp_handshake),
    .slot_last_copy (slot_last_copy),
    .req_ready      (req_ready),
    .retry_go       (retry_go),
    .engine_go      (engine_go)
  );

  // Hold scan_en low, as in every functional mode
  atu_response u_response (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .slot_last      (slot_last_copy[4]),
    .s2_go          (s2_go),
    .s2_mask        (s2_mask),
    .s2_tag         (s2_tag),
    .s2_status      (s2_status),
    .lane_old       (lane_old),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_old        (rsp_old),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_handshake  (rsp_handshake),
    .illegal_event  (illegal_event),
    .disabled_event (disabled_event),
    .response_busy  (response_busy)
  );

endmodule
