// Request register and tag stages

module atu_request_stage
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slot_last,

  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [31:0]  req_addr,
  input  logic [1:0]   req_sector,
  input  logic [2:0]   req_op,
  input  logic [2:0]   req_format,
  input  logic [3:0]   req_word_mask,
  input  logic [7:0]   req_half_mask,
  input  logic [255:0] req_operand,
  input  logic [255:0] req_compare,
  input  logic [11:0]  req_tag,

  input  logic         retry_go,
  input  logic [31:0]  retry_line,
  input  logic [1:0]   retry_sector,
  input  logic [3:0]   retry_mask,
  input  logic [2:0]   retry_op,
  input  logic [2:0]   retry_format,
  input  logic [7:0]   retry_half,
  input  logic [255:0] retry_operand,
  input  logic [255:0] retry_compare,
  input  logic [11:0]  retry_tag,

  input  logic [7:0]   format_enable,
  input  logic         overlap,
  input  logic         hit0,
  input  logic         hit1,
  input  logic         engine_idle,
  input  logic         queue_empty,

  // IN register copies for the queue comparators
  output logic [31:0]  in_line_a,
  output logic [1:0]   in_sector_a,
  output logic [3:0]   in_mask_a,
  output logic [31:0]  in_line_b,
  output logic [1:0]   in_sector_b,
  output logic [3:0]   in_mask_b,
  output logic [2:0]   in_words,

  // slot in S0 and S1
  output logic         st_new,
  output logic         st_retry,
  output logic         st_request,
  output logic [31:0]  s_line,
  output logic [1:0]   s_sector,
  output logic [3:0]   s_mask,
  output logic [31:0]  s1_line,
  output logic [1:0]   s1_sector,
  output logic [3:0]   s1_mask,
  output logic         s1_write_hit,
  output logic         engine_start,

  // slot in S2
  output logic         s2_request,
  output logic         s2_retry,
  output logic         s2_go,
  output logic         s2_park,
  output logic         s2_alloc,
  output logic         s2_done,
  output logic [2:0]   s2_alloc_words,
  output logic [31:0]  s2_line,
  output logic [1:0]   s2_sector,
  output logic [3:0]   s2_mask,
  output logic [11:0]  s2_tag,
  output logic [3:0]   s2_status,
  output logic [2:0]   s2_op,
  output logic [2:0]   s2_format,
  output logic [7:0]   s2_half,
  output logic [255:0] s2_operand,
  output logic [255:0] s2_compare,

  // lane inputs in cycle 2
  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_write,

  // bank write slot in cycle 4
  output logic         s4_write,
  output logic         s4_way,
  output logic [5:0]   s4_set,
  output logic         s4_row,
  output logic         s4_parity
);

  // IN register
  logic [31:0]  in_line;
  logic [1:0]   in_sector;
  logic [2:0]   in_op;
  logic [2:0]   in_format;
  logic [3:0]   in_mask;
  logic [7:0]   in_half;
  logic [255:0] in_operand;
  logic [255:0] in_compare;
  logic [11:0]  in_tag;

  // Keep the comparator copies apart so that synthesis does not merge them
  (* keep *) logic [31:0] line_copy_a;
  (* keep *) logic [1:0]  sector_copy_a;
  (* keep *) logic [3:0]  mask_copy_a;
  (* keep *) logic [31:0] line_copy_b;
  (* keep *) logic [1:0]  sector_copy_b;
  (* keep *) logic [3:0]  mask_copy_b;

  logic [2:0]   s_op;
  logic [2:0]   s_format;
  logic [2:0]   s1_op;
  logic [2:0]   s1_format;
  logic [11:0]  s_tag;
  logic [3:0]   s1_status;
  logic         s1_status_ok;
  logic         s1_mask_any;
  logic         s1_miss;
  logic         s1_park;
  logic         s1_queue_empty;
  logic         s2_way;
  logic         s2_new;

  // Load the request straight from the port through a gated clock
  logic in_clk;
  logic operand_clk;

  atu_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (req_ready),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_line <= req_addr;
    in_sector <= req_sector;
    in_op <= req_op;
    in_format <= req_format;
    in_mask <= req_word_mask;
    in_half <= req_half_mask;
    in_operand <= req_operand;
    in_compare <= req_compare;
    in_tag <= req_tag;
    line_copy_a <= req_addr;
    sector_copy_a <= req_sector;
    mask_copy_a <= req_word_mask;
    line_copy_b <= req_addr;
    sector_copy_b <= req_sector;
    mask_copy_b <= req_word_mask;
  end

  assign in_line_a = line_copy_a;
  assign in_sector_a = sector_copy_a;
  assign in_mask_a = mask_copy_a;
  assign in_line_b = line_copy_b;
  assign in_sector_b = sector_copy_b;
  assign in_mask_b = mask_copy_b;

  // Start a slot at every other edge
  always_ff @(posedge clk) begin
    if (rst) begin
      st_new <= 1'b0;
      st_retry <= 1'b0;
    end else if (slot_last) begin
      st_new <= req_ready && req_valid;
      st_retry <= retry_go;
    end
  end

  assign st_request = st_new || st_retry;
  assign in_words = st_new ? 3'(in_mask[0]) + 3'(in_mask[1]) + 3'(in_mask[2]) + 3'(in_mask[3]) : 3'd0;

  // Select the request of the slot, new or retried
  assign s_line = st_retry ? retry_line : in_line;
  assign s_sector = st_retry ? retry_sector : in_sector;
  assign s_mask = st_retry ? retry_mask : in_mask;
  assign s_op = st_retry ? retry_op : in_op;
  assign s_format = st_retry ? retry_format : in_format;
  assign s_tag = st_retry ? retry_tag : in_tag;

  // Register the selected request for S1, so that the tag compare starts from flops
  always_ff @(posedge clk) begin
    if (!slot_last) begin
      s1_line <= s_line;
      s1_sector <= s_sector;
      s1_mask <= s_mask;
      s1_op <= s_op;
      s1_format <= s_format;
    end
  end

  // Decide the status in S1, a disabled format before an illegal operation
  always_comb begin
    if (!format_enable[s1_format]) begin
      s1_status = STATUS_DISABLED;
    end else if (!op_legal(s1_op, s1_format)) begin
      s1_status = STATUS_ILLEGAL;
    end else begin
      s1_status = STATUS_OK;
    end
  end

  assign s1_status_ok = s1_status == STATUS_OK;
  assign s1_mask_any = |s1_mask;
  assign s1_miss = !(hit0 || hit1);

  // Park on an overlap or a miss, but never a request without words
  assign s1_park = st_request && s1_mask_any && (overlap || s1_miss);

  // Mark the line dirty when the request will write it
  assign s1_write_hit = slot_last && st_request && s1_mask_any && s1_status_ok && !overlap;

  // Start the line engine for the request that heads the queue
  assign s1_queue_empty = queue_empty && !s2_alloc;
  assign engine_start = slot_last && st_request && s1_mask_any && s1_miss && engine_idle
                        && (st_retry || s1_queue_empty);

  // Move the slot to S2
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_request <= 1'b0;
      s2_new <= 1'b0;
      s2_retry <= 1'b0;
      s2_go <= 1'b0;
      s2_park <= 1'b0;
    end else if (slot_last) begin
      s2_request <= st_request;
      s2_new <= st_new;
      s2_retry <= st_retry;
      s2_go <= st_request && !s1_park;
      s2_park <= s1_park;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_last) begin
      s2_line <= s1_line;
      s2_sector <= s1_sector;
      s2_mask <= s1_mask;
      s2_tag <= s_tag;
      s2_status <= s1_status;
      s2_way <= hit1;
    end
  end

  // Hold the operands for the lanes through cycles 2 and 3
  atu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (slot_last && st_request),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    s2_op <= s1_op;
    s2_format <= s1_format;
    s2_half <= st_retry ? retry_half : in_half;
    s2_operand <= st_retry ? retry_operand : in_operand;
    s2_compare <= st_retry ? retry_compare : in_compare;
  end

  assign s2_alloc = s2_park && s2_new;
  assign s2_done = s2_retry && s2_go;
  assign s2_alloc_words = s2_alloc ? 3'(s2_mask[0]) + 3'(s2_mask[1]) + 3'(s2_mask[2]) + 3'(s2_mask[3]) : 3'd0;

  // Present the words to the lanes in cycle 2
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_valid[lane] = !slot_last && s2_go && s2_mask[lane];
    assign lane_write[lane] = lane_valid[lane] && s2_status == STATUS_OK;
  end

  // Keep the bank row for the write in cycle 4
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_write <= 1'b0;
    end else if (slot_last) begin
      s4_write <= s2_go;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_last) begin
      s4_way <= s2_way;
      s4_set <= s2_line[5:0];
      s4_row <= s2_sector[1];
      s4_parity <= s2_sector[0];
    end
  end

endmodule
