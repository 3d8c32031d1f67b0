// Word overlap check in S0

module atu_overlap
  import atu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         slot_last,

  input  logic                         st_new,
  input  logic                         st_retry,
  input  logic [31:0]                  in_line_a,
  input  logic [1:0]                   in_sector_a,
  input  logic [3:0]                   in_mask_a,
  input  logic [31:0]                  in_line_b,
  input  logic [1:0]                   in_sector_b,
  input  logic [3:0]                   in_mask_b,
  input  logic [31:0]                  s_line,
  input  logic [1:0]                   s_sector,
  input  logic [3:0]                   s_mask,

  input  logic                         s2_request,
  input  logic                         s2_park,
  input  logic [31:0]                  s2_line,
  input  logic [1:0]                   s2_sector,
  input  logic [3:0]                   s2_mask,

  input  logic [QUEUE_WORDS-1:0]       entry_valid,
  input  logic [QUEUE_WORDS-1:0][31:0] entry_line,
  input  logic [QUEUE_WORDS-1:0][1:0]  entry_sector,
  input  logic [QUEUE_WORDS-1:0][1:0]  entry_word,

  output logic                         overlap
);

  localparam int HALF = QUEUE_WORDS / 2;

  logic [QUEUE_WORDS-1:0] entry_match;
  logic                   queue_match;
  logic                   ahead_match;
  logic                   ahead_conflict;
  logic                   overlap_next;

  // Compare the new request with every queue entry, half from each copy
  for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_entry
    if (entry < HALF) begin : g_a
      assign entry_match[entry] = entry_valid[entry]
                                  && entry_line[entry] == in_line_a
                                  && entry_sector[entry] == in_sector_a
                                  && in_mask_a[entry_word[entry]];
    end else begin : g_b
      assign entry_match[entry] = entry_valid[entry]
                                  && entry_line[entry] == in_line_b
                                  && entry_sector[entry] == in_sector_b
                                  && in_mask_b[entry_word[entry]];
    end
  end

  assign queue_match = |entry_match;

  // Compare with the request one slot ahead, which writes after this one reads
  assign ahead_match = s2_request && s2_line == s_line && s2_sector == s_sector && |(s2_mask & s_mask);

  // Let a retry, which heads the queue, wait only for an older request ahead that still writes
  assign ahead_conflict = st_retry ? ahead_match && !s2_park : ahead_match;
  assign overlap_next = (st_new && queue_match) || ((st_new || st_retry) && ahead_conflict);

  always_ff @(posedge clk) begin
    if (rst) begin
      overlap <= 1'b0;
    end else if (!slot_last) begin
      overlap <= overlap_next;
    end
  end

endmodule
