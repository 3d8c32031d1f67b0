// Slot choice, request stages and conflict queue

module retry_unit #(
  parameter bit ASSERT_INVARIANTS = 1'b0,
  parameter bit ASSUME_INVARIANTS = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         admit_enable,
  input  logic                         retry_enable,
  input  logic                         engine_need,
  input  logic                         engine_idle,
  input  logic                         rsp_handshake,

  input  logic                         req_valid,
  input  logic [31:0]                  req_addr,
  input  logic [1:0]                   req_sector,
  input  logic [2:0]                   req_op,
  input  logic [2:0]                   req_format,
  input  logic [3:0]                   req_word_mask,
  input  logic [7:0]                   req_half_mask,
  input  logic [255:0]                 req_operand,
  input  logic [255:0]                 req_compare,
  input  logic [11:0]                  req_tag,

  input  logic [7:0]                   format_enable,
  input  logic                         overlap,
  input  logic                         hit0,
  input  logic                         hit1,
  input  logic [137:0]                 queue_rdata,

  output logic [4:0]                   slot_last_copy,
  output logic                         req_ready,
  output logic                         retry_go,
  output logic                         engine_go,

  output logic [31:0]                  in_line_a,
  output logic [1:0]                   in_sector_a,
  output logic [3:0]                   in_mask_a,
  output logic [31:0]                  in_line_b,
  output logic [1:0]                   in_sector_b,
  output logic [3:0]                   in_mask_b,
  output logic                         st_new,
  output logic                         st_retry,
  output logic                         st_request,
  output logic [31:0]                  s_line,
  output logic [1:0]                   s_sector,
  output logic [3:0]                   s_mask,
  output logic [31:0]                  s1_line,
  output logic [1:0]                   s1_sector,
  output logic [3:0]                   s1_mask,
  output logic                         s1_write_hit,
  output logic                         engine_start,
  output logic                         s2_request,
  output logic                         s2_go,
  output logic                         s2_park,
  output logic [31:0]                  s2_line,
  output logic [1:0]                   s2_sector,
  output logic [3:0]                   s2_mask,
  output logic [11:0]                  s2_tag,
  output logic [3:0]                   s2_status,
  output logic [2:0]                   s2_op,
  output logic [2:0]                   s2_format,
  output logic [7:0]                   s2_half,
  output logic [255:0]                 s2_operand,
  output logic [255:0]                 s2_compare,
  output logic [3:0]                   lane_valid,
  output logic [3:0]                   lane_write,
  output logic                         s4_write,
  output logic                         s4_way,
  output logic [5:0]                   s4_set,
  output logic                         s4_row,
  output logic                         s4_parity,

  output logic [15:0]                  entry_valid,
  output logic [15:0][31:0]            entry_line,
  output logic [15:0][1:0]             entry_sector,
  output logic [15:0][1:0]             entry_word,
  output logic                         queue_empty,
  output logic                         retry_loaded,
  output logic                         queue_wen,
  output logic [4:0]                   queue_waddr,
  output logic [137:0]                 queue_wdata,
  output logic                         queue_ren,
  output logic [4:0]                   queue_raddr
);

  logic [2:0]   in_words;
  logic         s2_retry;
  logic         s2_alloc;
  logic         s2_done;
  logic [2:0]   s2_alloc_words;
  logic [4:0]   queue_used;
  logic [3:0]   park_used;
  logic         retry_ready;
  logic [31:0]  retry_line;
  logic [1:0]   retry_sector;
  logic [3:0]   retry_mask;
  logic [2:0]   retry_op;
  logic [2:0]   retry_format;
  logic [7:0]   retry_half;
  logic [255:0] retry_operand;
  logic [255:0] retry_compare;
  logic [11:0]  retry_tag;

  // Constrain the queue macro outputs.
  // The read data changes only at an edge after a read or while the queue is empty, which is
  // the only time that MBIST owns the macros.
  logic [137:0] rdata_before;
  logic         read_before;
  logic         empty_before;
  logic         started;

  always_ff @(posedge clk) begin
    rdata_before <= queue_rdata;
    read_before <= queue_ren;
    empty_before <= queue_empty;
    started <= 1'b1;
  end

  always_comb begin
    if (started && !read_before && !empty_before) begin
      assume (queue_rdata == rdata_before);
    end
  end

  atu_slot_ctrl u_slot_ctrl (
    .clk            (clk),
    .rst            (rst),
    .admit_enable   (admit_enable),
    .retry_enable   (retry_enable),
    .engine_need    (engine_need),
    .retry_ready    (retry_ready),
    .engine_idle    (engine_idle),
    .s0_response    (st_request),
    .s0_words       (in_words),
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
  atu_request_stage u_request_stage (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .slot_last      (slot_last_copy[0]),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_sector     (req_sector),
    .req_op         (req_op),
    .req_format     (req_format),
    .req_word_mask  (req_word_mask),
    .req_half_mask  (req_half_mask),
    .req_operand    (req_operand),
    .req_compare    (req_compare),
    .req_tag        (req_tag),
    .retry_go       (retry_go),
    .retry_line     (retry_line),
    .retry_sector   (retry_sector),
    .retry_mask     (retry_mask),
    .retry_op       (retry_op),
    .retry_format   (retry_format),
    .retry_half     (retry_half),
    .retry_operand  (retry_operand),
    .retry_compare  (retry_compare),
    .retry_tag      (retry_tag),
    .format_enable  (format_enable),
    .overlap        (overlap),
    .hit0           (hit0),
    .hit1           (hit1),
    .engine_idle    (engine_idle),
    .queue_empty    (queue_empty),
    .in_line_a      (in_line_a),
    .in_sector_a    (in_sector_a),
    .in_mask_a      (in_mask_a),
    .in_line_b      (in_line_b),
    .in_sector_b    (in_sector_b),
    .in_mask_b      (in_mask_b),
    .in_words       (in_words),
    .st_new         (st_new),
    .st_retry       (st_retry),
    .st_request     (st_request),
    .s_line         (s_line),
    .s_sector       (s_sector),
    .s_mask         (s_mask),
    .s1_line        (s1_line),
    .s1_sector      (s1_sector),
    .s1_mask        (s1_mask),
    .s1_write_hit   (s1_write_hit),
    .engine_start   (engine_start),
    .s2_request     (s2_request),
    .s2_retry       (s2_retry),
    .s2_go          (s2_go),
    .s2_park        (s2_park),
    .s2_alloc       (s2_alloc),
    .s2_done        (s2_done),
    .s2_alloc_words (s2_alloc_words),
    .s2_line        (s2_line),
    .s2_sector      (s2_sector),
    .s2_mask        (s2_mask),
    .s2_tag         (s2_tag),
    .s2_status      (s2_status),
    .s2_op          (s2_op),
    .s2_format      (s2_format),
    .s2_half        (s2_half),
    .s2_operand     (s2_operand),
    .s2_compare     (s2_compare),
    .lane_valid     (lane_valid),
    .lane_write     (lane_write),
    .s4_write       (s4_write),
    .s4_way         (s4_way),
    .s4_set         (s4_set),
    .s4_row         (s4_row),
    .s4_parity      (s4_parity)
  );

  atu_queue u_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .slot_last     (slot_last_copy[1]),
    .s2_alloc      (s2_alloc),
    .s2_done       (s2_done),
    .s2_retry      (s2_retry),
    .s2_line       (s2_line),
    .s2_sector     (s2_sector),
    .s2_mask       (s2_mask),
    .s2_tag        (s2_tag),
    .s2_op         (s2_op),
    .s2_format     (s2_format),
    .s2_half       (s2_half),
    .s2_operand    (s2_operand),
    .s2_compare    (s2_compare),
    .retry_go      (retry_go),
    .st_retry      (st_retry),
    .entry_valid   (entry_valid),
    .entry_line    (entry_line),
    .entry_sector  (entry_sector),
    .entry_word    (entry_word),
    .queue_used    (queue_used),
    .park_used     (park_used),
    .queue_empty   (queue_empty),
    .retry_ready   (retry_ready),
    .retry_loaded  (retry_loaded),
    .retry_line    (retry_line),
    .retry_sector  (retry_sector),
    .retry_mask    (retry_mask),
    .retry_op      (retry_op),
    .retry_format  (retry_format),
    .retry_half    (retry_half),
    .retry_operand (retry_operand),
    .retry_compare (retry_compare),
    .retry_tag     (retry_tag),
    .ram_wen       (queue_wen),
    .ram_waddr     (queue_waddr),
    .ram_wdata     (queue_wdata),
    .ram_ren       (queue_ren),
    .ram_raddr     (queue_raddr),
    .ram_rdata     (queue_rdata)
  );

  // Invariants of the conflict queue and its retry buffer
  // Prove them on the original RTL with ASSERT_INVARIANTS before a miter assumes them of its
  // original copy. They name registers inside the units, which a mutant need not keep.
  localparam int INVARIANTS = 17;

  logic [INVARIANTS-1:0] invariant;
  logic [11:0]           head_tag_before;
  logic [4:0]            head;
  logic [4:0]            tail;
  logic [4:0]            queue_loaded;
  logic [6:0]            queue_booked;
  logic [15:0]           entry_last;
  logic [15:0][3:0]      take_expected;
  logic                  load_busy;
  logic                  windows_closed;
  logic                  last_in_read;

  // Keep the head entry's tag of the cycle before
  always_ff @(posedge clk) begin
    head_tag_before <= u_queue.entry_tag[u_queue.head[3:0]];
  end

  assign head = u_queue.head;
  assign tail = u_queue.tail;
  assign entry_last = u_queue.entry_last;
  assign load_busy = u_queue.load_active || u_queue.retry_loaded;
  assign queue_loaded = u_queue.load_ptr - head;

  // Count the words booked in the queue: its own, the park in S2, the request in S0 and four
  // for a request admitted in this slot
  assign queue_booked = 7'(queue_used) + 7'(s2_alloc_words) + 7'(in_words) + (req_ready ? 7'd4 : 7'd0);

  // Expect each entry to take the lane that the parked request numbers for it
  for (genvar entry = 0; entry < 16; entry++) begin : g_take
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign take_expected[entry][lane] = u_queue.alloc_write && s2_mask[lane]
                                          && u_queue.lane_entry[lane][3:0] == 4'(entry);
    end
  end

  // Check every four words from the head for a last word
  always_comb begin
    windows_closed = 1'b1;
    for (int offset = 0; offset <= 12; offset++) begin
      if (5'(offset + 4) <= queue_used
          && entry_last[4'(head[3:0] + 4'(offset))] == 1'b0
          && entry_last[4'(head[3:0] + 4'(offset + 1))] == 1'b0
          && entry_last[4'(head[3:0] + 4'(offset + 2))] == 1'b0
          && entry_last[4'(head[3:0] + 4'(offset + 3))] == 1'b0) begin
        windows_closed = 1'b0;
      end
    end
  end

  // Check that the words read so far hold no last word but the final one
  always_comb begin
    last_in_read = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      if (5'(offset) + 5'(u_queue.load_issued) < queue_loaded
          && entry_last[4'(head[3:0] + 4'(offset))]) begin
        last_in_read = 1'b1;
      end
    end
  end

  always_comb begin
    // slot phase and owners
    invariant[0] = slot_last_copy == {5{u_slot_ctrl.slot_last}};
    invariant[1] = slot_last_copy[0] || !(req_ready || retry_go);
    invariant[2] = u_queue.alloc_write == (slot_last_copy[0] && s2_alloc)
                   && (!u_queue.alloc_write || u_queue.alloc_written == s2_alloc_words);
    invariant[3] = !(st_new && st_retry) && !(req_ready && retry_go)
                   && !(retry_go && (st_retry || s2_retry)) && !(st_retry && s2_retry);
    invariant[4] = !(slot_last_copy[0] && st_new) || s1_mask == u_request_stage.in_mask;
    // admission and allocation
    invariant[5] = queue_booked <= 7'd16;
    invariant[6] = u_queue.entry_take == take_expected;
    invariant[7] = queue_empty || entry_last[4'(tail[3:0] - 4'd1)];
    invariant[8] = windows_closed;
    // load of the retry buffer
    invariant[9] = !u_queue.load_start || (!load_busy && !queue_empty);
    invariant[10] = !load_busy || (!queue_empty && !(u_queue.load_active && u_queue.retry_loaded));
    invariant[11] = !u_queue.read_pending
                    || (u_queue.load_active && u_queue.read_last == u_queue.load_issued
                        && u_queue.read_last == entry_last[4'(u_queue.load_ptr[3:0] - 4'd1)]);
    invariant[12] = !load_busy
                    || (5'(u_queue.retry_count) + 5'(u_queue.read_pending) == queue_loaded
                        && queue_loaded <= queue_used && queue_loaded <= 5'd4 && !last_in_read
                        && (!u_queue.load_issued
                            || (queue_loaded != 5'd0 && entry_last[4'(u_queue.load_ptr[3:0] - 4'd1)]))
                        && (u_queue.load_issued || queue_loaded < queue_used)
                        && (!u_queue.retry_loaded || (u_queue.load_issued && !u_queue.read_pending)));
    invariant[13] = !(retry_go || st_retry || (s2_retry && !slot_last_copy[0])) || u_queue.retry_loaded;
    // retry buffer contents
    invariant[14] = !(u_queue.load_start || load_busy)
                    || u_queue.entry_tag[head[3:0]] == head_tag_before;
    invariant[15] = !load_busy || u_queue.retry_tag == u_queue.entry_tag[head[3:0]];
    invariant[16] = !u_queue.retry_loaded
                    || (started && !read_before && !empty_before
                        && u_queue.retry_op == rdata_before[130:128]);
  end

  // Assert or assume each invariant
  for (genvar check = 0; check < INVARIANTS; check++) begin : g_invariant
    if (ASSUME_INVARIANTS) begin : g_assume
      always_comb begin
        holds: assume (invariant[check]);
      end
    end else if (ASSERT_INVARIANTS) begin : g_assert
      always_comb begin
        holds: assert (invariant[check]);
      end
    end
  end

endmodule
