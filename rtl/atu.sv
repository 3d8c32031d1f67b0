// Atomic unit top level

module atu
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         trst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_addr,
  input  logic [1:0]   req_sector,
  input  logic [2:0]   req_op,
  input  logic [2:0]   req_format,
  input  logic [3:0]   req_word_mask,
  input  logic [7:0]   req_half_mask,
  input  logic [255:0] req_operand,
  input  logic [255:0] req_compare,
  input  logic [11:0]  req_tag,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_old,
  output logic [11:0]  rsp_tag,
  output logic [3:0]   rsp_status,

  output logic         l2_rd_valid,
  input  logic         l2_rd_ready,
  output logic [31:0]  l2_rd_addr,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [31:0]  l2_fill_addr,
  input  logic [1:0]   l2_fill_beat,
  input  logic [255:0] l2_fill_data,
  output logic         l2_wb_valid,
  input  logic         l2_wb_ready,
  output logic [31:0]  l2_wb_addr,
  output logic [1:0]   l2_wb_beat,
  output logic [255:0] l2_wb_data,
  input  logic         l2_wb_done,
  input  logic         l2_idle,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets and test mode
  logic core_rst;
  logic axi_rst;
  logic test_mode;
  logic core_quiet;
  logic axi_quiet;

  // AXI registers
  logic [7:0]  format_enable;
  logic        flush_start;
  logic        clear_illegal;
  logic        clear_disabled;
  logic        flush_busy;
  logic [31:0] illegal_count;
  logic [31:0] disabled_count;
  logic        illegal_event;
  logic        disabled_event;

  // MBIST
  logic         mbist_go;
  logic         mbist_request;
  logic         mbist_drained;
  logic         mbist_active;
  logic         mbist_done;
  logic         mbist_end;
  logic         mbist_pass;
  logic         mbist_ce;
  logic         mbist_we;
  logic [7:0]   mbist_addr;
  logic         mbist_wbit;
  logic         mbist_check;
  logic         mbist_ebit;
  logic [7:0]   mbist_check_addr;
  logic         mbist_clear;
  logic [12:0]  mbist_fail;
  logic [103:0] mbist_fail_addr;

  // slot control
  logic [4:0] slot_last_copy;
  logic       req_ready_slot;
  logic       retry_go;
  logic       engine_go;
  logic       admit_enable;
  logic       retry_enable;

  // request stages
  logic [31:0]  in_line_a;
  logic [1:0]   in_sector_a;
  logic [3:0]   in_mask_a;
  logic [31:0]  in_line_b;
  logic [1:0]   in_sector_b;
  logic [3:0]   in_mask_b;
  logic [2:0]   in_words;
  logic         st_new;
  logic         st_retry;
  logic         st_request;
  logic [31:0]  s_line;
  logic [1:0]   s_sector;
  logic [3:0]   s_mask;
  logic [31:0]  s1_line;
  logic [1:0]   s1_sector;
  logic [3:0]   s1_mask;
  logic         s1_write_hit;
  logic         engine_start;
  logic         overlap;
  logic         s2_request;
  logic         s2_retry;
  logic         s2_go;
  logic         s2_park;
  logic         s2_alloc;
  logic         s2_done;
  logic [2:0]   s2_alloc_words;
  logic [31:0]  s2_line;
  logic [1:0]   s2_sector;
  logic [3:0]   s2_mask;
  logic [11:0]  s2_tag;
  logic [3:0]   s2_status;
  logic [2:0]   s2_op;
  logic [2:0]   s2_format;
  logic [7:0]   s2_half;
  logic [255:0] s2_operand;
  logic [255:0] s2_compare;
  logic         s4_write;
  logic         s4_way;
  logic [5:0]   s4_set;
  logic         s4_row;
  logic         s4_parity;

  // conflict queue
  logic [QUEUE_WORDS-1:0]       entry_valid;
  logic [QUEUE_WORDS-1:0][31:0] entry_line;
  logic [QUEUE_WORDS-1:0][1:0]  entry_sector;
  logic [QUEUE_WORDS-1:0][1:0]  entry_word;
  logic [4:0]   queue_used;
  logic [3:0]   park_used;
  logic         queue_empty;
  logic         retry_ready;
  logic         retry_loaded;
  logic [31:0]  retry_line;
  logic [1:0]   retry_sector;
  logic [3:0]   retry_mask;
  logic [2:0]   retry_op;
  logic [2:0]   retry_format;
  logic [7:0]   retry_half;
  logic [255:0] retry_operand;
  logic [255:0] retry_compare;
  logic [11:0]  retry_tag;
  logic         queue_wen;
  logic [4:0]   queue_waddr;
  logic [137:0] queue_wdata;
  logic         queue_ren;
  logic [4:0]   queue_raddr;
  logic [137:0] queue_rdata;

  // tag store
  logic [1:0]       tag_ce;
  logic [1:0]       tag_we;
  logic [5:0]       tag_addr;
  logic [1:0][27:0] tag_wdata;
  logic [1:0][27:0] tag_rdata;
  logic             hit0;
  logic             hit1;
  logic [1:0]       way_valid;
  logic [1:0]       way_dirty;
  logic [1:0][25:0] way_tag;
  logic             victim_way;
  logic [25:0]      victim_tag;
  logic             victim_dirty;

  // data banks and lanes
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;
  logic [3:0][63:0] lane_old;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_write;
  logic [3:0]       lane_out_write;
  logic [3:0][63:0] lane_out_data;

  // line engine
  logic         engine_need;
  logic         engine_idle;
  logic         walk_start;
  logic         walk_done;
  logic         op_flush_tag;
  logic         op_tag_write;
  logic         op_read;
  logic         op_read_half;
  logic         op_capture;
  logic         op_capture_half;
  logic         op_fill;
  logic [1:0]   op_fill_beat;
  logic [5:0]   engine_set;
  logic         engine_way;
  logic [25:0]  engine_target_tag;
  logic         wb_busy;
  logic         pending_full;
  logic         pending_empty;
  logic         pending_match;
  logic         wb_reserve;
  logic [31:0]  wb_line;
  logic [31:0]  target_line;
  logic         fill_held;
  logic [1:0]   fill_beat;
  logic [255:0] fill_data;
  logic         release_beat;
  logic         read_accepted;
  logic         sweep_write;
  logic [5:0]   sweep_row;
  logic         pipeline_idle;

  // response
  logic rsp_valid_core;
  logic rsp_handshake;
  logic response_busy;

  // core-side handshake outputs before the test-mode hold
  logic l2_rd_valid_core;
  logic l2_fill_ready_core;
  logic l2_wb_valid_core;
  logic s_axi_awready_core;
  logic s_axi_wready_core;
  logic s_axi_bvalid_core;
  logic s_axi_arready_core;
  logic s_axi_rvalid_core;

  atu_reset_ctrl u_reset_ctrl (
    .clk        (clk),
    .axi_clk    (axi_clk),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .core_rst   (core_rst),
    .axi_rst    (axi_rst),
    .core_quiet (core_quiet),
    .axi_quiet  (axi_quiet)
  );

  atu_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (test_mode),
    .mbist_go        (mbist_go),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr)
  );

  atu_axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .axi_rst        (axi_rst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready_core),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready_core),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid_core),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready_core),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid_core),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .format_enable  (format_enable),
    .flush_start    (flush_start),
    .clear_illegal  (clear_illegal),
    .clear_disabled (clear_disabled),
    .flush_busy     (flush_busy),
    .core_in_reset  (core_rst),
    .mbist_active   (mbist_active),
    .illegal_count  (illegal_count),
    .disabled_count (disabled_count)
  );

  atu_counters u_counters (
    .clk            (clk),
    .rst            (core_rst),
    .illegal_event  (illegal_event),
    .disabled_event (disabled_event),
    .clear_illegal  (clear_illegal),
    .clear_disabled (clear_disabled),
    .illegal_count  (illegal_count),
    .disabled_count (disabled_count)
  );

  atu_mbist_ctrl u_mbist_ctrl (
    .clk              (clk),
    .rst              (core_rst),
    .mbist_go         (mbist_go),
    .mbist_request    (mbist_request),
    .drained          (mbist_drained),
    .mbist_active     (mbist_active),
    .mbist_done       (mbist_done),
    .mbist_end        (mbist_end),
    .mbist_pass       (mbist_pass),
    .mbist_ce         (mbist_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr),
    .mbist_wbit       (mbist_wbit),
    .mbist_check      (mbist_check),
    .mbist_ebit       (mbist_ebit),
    .mbist_check_addr (mbist_check_addr),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (mbist_fail)
  );

  // Choose slot owners
  atu_slot_ctrl u_slot_ctrl (
    .clk            (clk),
    .rst            (core_rst),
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
    .req_ready      (req_ready_slot),
    .retry_go       (retry_go),
    .engine_go      (engine_go)
  );

  // Request register, S0 and S1
  atu_request_stage u_request_stage (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .slot_last      (slot_last_copy[0]),
    .req_valid      (req_valid),
    .req_ready      (req_ready_slot),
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

  atu_overlap u_overlap (
    .clk          (clk),
    .rst          (core_rst),
    .slot_last    (slot_last_copy[0]),
    .st_new       (st_new),
    .st_retry     (st_retry),
    .in_line_a    (in_line_a),
    .in_sector_a  (in_sector_a),
    .in_mask_a    (in_mask_a),
    .in_line_b    (in_line_b),
    .in_sector_b  (in_sector_b),
    .in_mask_b    (in_mask_b),
    .s_line       (s_line),
    .s_sector     (s_sector),
    .s_mask       (s_mask),
    .s2_request   (s2_request),
    .s2_park      (s2_park),
    .s2_line      (s2_line),
    .s2_sector    (s2_sector),
    .s2_mask      (s2_mask),
    .entry_valid  (entry_valid),
    .entry_line   (entry_line),
    .entry_sector (entry_sector),
    .entry_word   (entry_word),
    .overlap      (overlap)
  );

  atu_queue u_queue (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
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

  atu_tag_ctrl u_tag_ctrl (
    .clk               (clk),
    .rst               (core_rst),
    .slot_last         (slot_last_copy[2]),
    .sweep_write       (sweep_write),
    .sweep_row         (sweep_row),
    .st_request        (st_request),
    .s_set             (s_line[5:0]),
    .s1_line           (s1_line),
    .s1_write_hit      (s1_write_hit),
    .engine_start      (engine_start),
    .engine_flush_tag  (op_flush_tag),
    .engine_tag_write  (op_tag_write),
    .engine_set        (engine_set),
    .engine_way        (engine_way),
    .engine_target_tag (engine_target_tag),
    .tag_ce            (tag_ce),
    .tag_we            (tag_we),
    .tag_addr          (tag_addr),
    .tag_wdata         (tag_wdata),
    .tag_rdata         (tag_rdata),
    .hit0              (hit0),
    .hit1              (hit1),
    .way_valid         (way_valid),
    .way_dirty         (way_dirty),
    .way_tag           (way_tag),
    .victim_way        (victim_way),
    .victim_tag        (victim_tag),
    .victim_dirty      (victim_dirty)
  );

  atu_bank_ctrl u_bank_ctrl (
    .slot_last        (slot_last_copy[2]),
    .st_request       (st_request),
    .s1_set           (s1_line[5:0]),
    .s1_sector        (s1_sector),
    .s1_mask          (s1_mask),
    .hit1             (hit1),
    .engine_read      (op_read),
    .engine_read_half (op_read_half),
    .engine_way       (engine_way),
    .engine_set       (engine_set),
    .s4_way           (s4_way),
    .s4_set           (s4_set),
    .s4_row           (s4_row),
    .s4_parity        (s4_parity),
    .lane_out_write   (lane_out_write),
    .lane_out_data    (lane_out_data),
    .engine_fill      (op_fill),
    .engine_fill_beat (op_fill_beat),
    .fill_data        (fill_data),
    .s2_parity        (s2_sector[0]),
    .lane_old         (lane_old),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    atu_lane u_lane (
      .clk        (clk),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .in_valid   (lane_valid[lane]),
      .in_write   (lane_write[lane]),
      .in_op      (s2_op),
      .in_format  (s2_format),
      .in_half    (s2_half[2*lane+:2]),
      .in_old     (lane_old[lane]),
      .in_operand (s2_operand[64*lane+:64]),
      .in_compare (s2_compare[64*lane+:64]),
      .out_write  (lane_out_write[lane]),
      .out_data   (lane_out_data[lane])
    );
  end

  // Line engine, write-back and fill
  atu_line_engine u_line_engine (
    .clk               (clk),
    .rst               (core_rst),
    .slot_last         (slot_last_copy[3]),
    .engine_go         (engine_go),
    .engine_need       (engine_need),
    .engine_idle       (engine_idle),
    .engine_start      (engine_start),
    .start_line        (s1_line),
    .victim_way        (victim_way),
    .victim_tag        (victim_tag),
    .victim_dirty      (victim_dirty),
    .walk_start        (walk_start),
    .walk_done         (walk_done),
    .way_valid         (way_valid),
    .way_dirty         (way_dirty),
    .way_tag           (way_tag),
    .op_flush_tag      (op_flush_tag),
    .op_tag_write      (op_tag_write),
    .op_read           (op_read),
    .op_read_half      (op_read_half),
    .op_capture        (op_capture),
    .op_capture_half   (op_capture_half),
    .op_fill           (op_fill),
    .op_fill_beat      (op_fill_beat),
    .engine_set        (engine_set),
    .engine_way        (engine_way),
    .engine_target_tag (engine_target_tag),
    .wb_busy           (wb_busy),
    .pending_full      (pending_full),
    .pending_empty     (pending_empty),
    .pending_match     (pending_match),
    .wb_reserve        (wb_reserve),
    .wb_line           (wb_line),
    .target_line       (target_line),
    .fill_held         (fill_held),
    .fill_beat         (fill_beat),
    .release_beat      (release_beat),
    .read_accepted     (read_accepted),
    .l2_rd_valid       (l2_rd_valid_core),
    .l2_rd_ready       (l2_rd_ready),
    .l2_rd_addr        (l2_rd_addr)
  );

  atu_writeback u_writeback (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .reserve       (wb_reserve),
    .reserve_line  (wb_line),
    .capture       (op_capture),
    .capture_half  (op_capture_half),
    .bank_rdata    (bank_rdata),
    .l2_wb_valid   (l2_wb_valid_core),
    .l2_wb_ready   (l2_wb_ready),
    .l2_wb_addr    (l2_wb_addr),
    .l2_wb_beat    (l2_wb_beat),
    .l2_wb_data    (l2_wb_data),
    .l2_wb_done    (l2_wb_done),
    .target_line   (target_line),
    .wb_busy       (wb_busy),
    .pending_full  (pending_full),
    .pending_empty (pending_empty),
    .pending_match (pending_match)
  );

  atu_fill u_fill (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready_core),
    .l2_fill_addr     (l2_fill_addr),
    .l2_fill_beat     (l2_fill_beat),
    .l2_fill_data     (l2_fill_data),
    .read_accepted    (read_accepted),
    .target_line      (target_line),
    .release_beat     (release_beat),
    .fill_held        (fill_held),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data)
  );

  // Sweep, flush and MBIST hand-over
  assign pipeline_idle = !req_ready_slot && !retry_go && !engine_go && !st_request && !s2_request
                         && !response_busy && !s4_write && queue_empty && !retry_loaded;

  atu_mode_ctrl u_mode_ctrl (
    .clk           (clk),
    .rst           (core_rst),
    .slot_last     (slot_last_copy[4]),
    .l2_idle       (l2_idle),
    .flush_start   (flush_start),
    .mbist_request (mbist_request),
    .mbist_active  (mbist_active),
    .mbist_end     (mbist_end),
    .pipeline_idle (pipeline_idle),
    .engine_idle   (engine_idle),
    .walk_done     (walk_done),
    .sweep_write   (sweep_write),
    .sweep_row     (sweep_row),
    .admit_enable  (admit_enable),
    .retry_enable  (retry_enable),
    .walk_start    (walk_start),
    .flush_busy    (flush_busy),
    .drained       (mbist_drained)
  );

  atu_response u_response (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .slot_last      (slot_last_copy[4]),
    .s2_go          (s2_go),
    .s2_mask        (s2_mask),
    .s2_tag         (s2_tag),
    .s2_status      (s2_status),
    .lane_old       (lane_old),
    .rsp_valid      (rsp_valid_core),
    .rsp_ready      (rsp_ready),
    .rsp_old        (rsp_old),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_handshake  (rsp_handshake),
    .illegal_event  (illegal_event),
    .disabled_event (disabled_event),
    .response_busy  (response_busy)
  );

  // Data banks: bank 4h+j in column j
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    atu_bank_ram u_bank (
      .clk              (clk),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .ce               (bank_ce[bank]),
      .we               (bank_we[bank]),
      .addr             (bank_addr[bank]),
      .wdata            (bank_wdata[bank]),
      .rdata            (bank_rdata[bank]),
      .mbist_active     (mbist_active),
      .mbist_ce         (mbist_ce),
      .mbist_we         (mbist_we),
      .mbist_addr       (mbist_addr),
      .mbist_wbit       (mbist_wbit),
      .mbist_check      (mbist_check),
      .mbist_ebit       (mbist_ebit),
      .mbist_check_addr (mbist_check_addr),
      .mbist_clear      (mbist_clear),
      .mbist_fail       (mbist_fail[bank]),
      .mbist_fail_addr  (mbist_fail_addr[8*bank+:8])
    );
  end

  // Tag macros, one per way
  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    atu_tag_ram u_tag (
      .clk              (clk),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .ce               (tag_ce[way]),
      .we               (tag_we[way]),
      .addr             (tag_addr),
      .wdata            (tag_wdata[way]),
      .rdata            (tag_rdata[way]),
      .mbist_active     (mbist_active),
      .mbist_ce         (mbist_ce),
      .mbist_we         (mbist_we),
      .mbist_addr       (mbist_addr),
      .mbist_wbit       (mbist_wbit),
      .mbist_check      (mbist_check),
      .mbist_ebit       (mbist_ebit),
      .mbist_check_addr (mbist_check_addr),
      .mbist_clear      (mbist_clear),
      .mbist_fail       (mbist_fail[8+way]),
      .mbist_fail_addr  (mbist_fail_addr[8*(8+way)+:8])
    );
  end

  // Queue macros, 46 bits of each parked row
  for (genvar part = 0; part < 3; part++) begin : g_queue
    atu_queue_ram u_queue_ram (
      .clk              (clk),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .wen              (queue_wen),
      .waddr            (queue_waddr),
      .wdata            (queue_wdata[46*part+:46]),
      .ren              (queue_ren),
      .raddr            (queue_raddr),
      .rdata            (queue_rdata[46*part+:46]),
      .mbist_active     (mbist_active),
      .mbist_ce         (mbist_ce),
      .mbist_we         (mbist_we),
      .mbist_addr       (mbist_addr),
      .mbist_wbit       (mbist_wbit),
      .mbist_check      (mbist_check),
      .mbist_ebit       (mbist_ebit),
      .mbist_check_addr (mbist_check_addr),
      .mbist_clear      (mbist_clear),
      .mbist_fail       (mbist_fail[10+part]),
      .mbist_fail_addr  (mbist_fail_addr[8*(10+part)+:8])
    );
  end

  // Hold every valid and ready output low in test mode and in reset
  // The resets can rise without a clock edge (test mode exit), so the registers alone are not enough.
  assign req_ready = req_ready_slot && !core_quiet;
  assign rsp_valid = rsp_valid_core && !core_quiet;
  assign l2_rd_valid = l2_rd_valid_core && !core_quiet;
  assign l2_fill_ready = l2_fill_ready_core && !core_quiet;
  assign l2_wb_valid = l2_wb_valid_core && !core_quiet;
  assign s_axi_awready = s_axi_awready_core && !axi_quiet;
  assign s_axi_wready = s_axi_wready_core && !axi_quiet;
  assign s_axi_bvalid = s_axi_bvalid_core && !axi_quiet;
  assign s_axi_arready = s_axi_arready_core && !axi_quiet;
  assign s_axi_rvalid = s_axi_rvalid_core && !axi_quiet;

  assign scan_out = '0;

endmodule
