// Line engine: eviction, write-back, fill and flush walk

module atu_line_engine (
  input  logic             clk,
  input  logic             rst,
  input  logic             slot_last,

  input  logic             engine_go,
  output logic             engine_need,
  output logic             engine_idle,

  // miss of the request that heads the queue, in S1
  input  logic             engine_start,
  input  logic [31:0]      start_line,
  input  logic             victim_way,
  input  logic [25:0]      victim_tag,
  input  logic             victim_dirty,

  // flush walk over every set
  input  logic             walk_start,
  output logic             walk_done,
  input  logic [1:0]       way_valid,
  input  logic [1:0]       way_dirty,
  input  logic [1:0][25:0] way_tag,

  // engine slot operations
  output logic             op_flush_tag,
  output logic             op_tag_write,
  output logic             op_read,
  output logic             op_read_half,
  output logic             op_capture,
  output logic             op_capture_half,
  output logic             op_fill,
  output logic [1:0]       op_fill_beat,
  output logic [5:0]       engine_set,
  output logic             engine_way,
  output logic [25:0]      engine_target_tag,

  // write-back buffer
  input  logic             wb_busy,
  input  logic             pending_full,
  input  logic             pending_empty,
  input  logic             pending_match,
  output logic             wb_reserve,
  output logic [31:0]      wb_line,
  output logic [31:0]      target_line,

  // fill register and L2 read
  input  logic             fill_held,
  input  logic [1:0]       fill_beat,
  output logic             release_beat,
  output logic             read_accepted,
  output logic             l2_rd_valid,
  input  logic             l2_rd_ready,
  output logic [31:0]      l2_rd_addr
);

  typedef enum logic [3:0] {
    IDLE         = 4'd0,
    WB_WAIT      = 4'd1,
    VICTIM_READ  = 4'd2,
    READ_REQUEST = 4'd3,
    FILL         = 4'd4,
    TAG          = 4'd5,
    TAG_WAIT     = 4'd6,
    WALK_TAG     = 4'd7,
    WALK_CAPTURE = 4'd8,
    WALK_WAY     = 4'd9,
    WALK_NEXT    = 4'd10,
    WALK_END     = 4'd11,
    WB_RESERVE   = 4'd12
  } engine_state_t;

  typedef enum logic [1:0] {
    OP_READ      = 2'd0,
    OP_FILL      = 2'd1,
    OP_TAG_WRITE = 2'd2,
    OP_FLUSH_TAG = 2'd3
  } engine_op_t;

  engine_state_t state;

  logic        fill_mode;
  logic        start_seen;
  logic        start_dirty;
  logic [25:0] victim_line_tag;
  logic        read_half;
  logic        request_checked;
  logic        fill_slot_pending;
  logic [1:0]  beats_written;
  logic        walk_way;
  logic [1:0]       walk_valid;
  logic [1:0]       walk_dirty;
  logic [1:0][25:0] walk_tag;

  logic        slot_valid;
  engine_op_t  slot_op;
  logic [1:0]  slot_arg;
  logic        read_stage_valid;
  engine_op_t  read_stage_op;
  logic [1:0]  read_stage_arg;
  logic        write_stage_valid;
  engine_op_t  write_stage_op;
  logic [1:0]  write_stage_arg;

  engine_op_t  next_op;
  logic [1:0]  next_arg;
  logic        slot_edge_grant;
  logic        read_done;
  logic        ops_idle;

  assign engine_idle = state == IDLE && !start_seen;
  assign target_line = {engine_target_tag, engine_set};
  assign wb_line = {victim_line_tag, engine_set};
  assign l2_rd_addr = target_line;

  // Ask for a slot when the next operation can go
  always_comb begin
    case (state)
      VICTIM_READ: engine_need = 1'b1;
      FILL: engine_need = fill_held && !fill_slot_pending;
      TAG: engine_need = 1'b1;
      WALK_TAG: engine_need = 1'b1;
      default: engine_need = 1'b0;
    endcase
  end

  always_comb begin
    next_arg = '0;
    case (state)
      VICTIM_READ: begin
        next_op = OP_READ;
        next_arg = {1'b0, read_half};
      end
      FILL: begin
        next_op = OP_FILL;
        next_arg = fill_beat;
      end
      TAG: next_op = OP_TAG_WRITE;
      default: next_op = OP_FLUSH_TAG;
    endcase
  end

  assign slot_edge_grant = slot_last && engine_go;

  // Carry the operation of each engine slot beside the request pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      read_stage_valid <= 1'b0;
      write_stage_valid <= 1'b0;
    end else if (slot_last) begin
      slot_valid <= engine_go;
      read_stage_valid <= slot_valid;
      write_stage_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_last) begin
      slot_op <= next_op;
      slot_arg <= next_arg;
      read_stage_op <= slot_op;
      read_stage_arg <= slot_arg;
      write_stage_op <= read_stage_op;
      write_stage_arg <= read_stage_arg;
    end
  end

  assign op_flush_tag = slot_valid && slot_op == OP_FLUSH_TAG;
  assign op_tag_write = slot_valid && slot_op == OP_TAG_WRITE;
  assign op_read = slot_valid && slot_op == OP_READ;
  assign op_read_half = slot_arg[0];
  assign op_capture = !slot_last && read_stage_valid && read_stage_op == OP_READ;
  assign op_capture_half = read_stage_arg[0];
  assign op_fill = write_stage_valid && write_stage_op == OP_FILL;
  assign op_fill_beat = write_stage_arg;
  assign release_beat = !slot_last && op_fill;

  // Reserve the write-back buffer and queue the line for its done pulse
  assign wb_reserve = state == WB_RESERVE;

  assign read_accepted = l2_rd_valid && l2_rd_ready;

  // Keep the way and set until the last victim read of the walk is captured
  assign ops_idle = !engine_go && !slot_valid && !read_stage_valid;
  assign read_done = slot_edge_grant && read_half;

  // Sequence the line operations
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      walk_done <= 1'b0;
      l2_rd_valid <= 1'b0;
      fill_slot_pending <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start_seen) begin
            state <= start_dirty ? WB_WAIT : READ_REQUEST;
          end else if (walk_start) begin
            state <= WALK_TAG;
          end
        end
        WB_WAIT: begin
          if (!wb_busy && !pending_full) begin
            state <= WB_RESERVE;
          end
        end
        WB_RESERVE: begin
          state <= VICTIM_READ;
        end
        VICTIM_READ: begin
          if (read_done) begin
            state <= fill_mode ? READ_REQUEST : WALK_NEXT;
          end
        end
        READ_REQUEST: begin
          l2_rd_valid <= request_checked && !pending_match && !read_accepted;
          if (read_accepted) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (slot_edge_grant) begin
            fill_slot_pending <= 1'b1;
          end
          if (release_beat) begin
            fill_slot_pending <= 1'b0;
            if (beats_written == 2'd3) begin
              state <= TAG;
            end
          end
        end
        TAG: begin
          if (slot_edge_grant) begin
            state <= TAG_WAIT;
          end
        end
        TAG_WAIT: begin
          if (slot_last && op_tag_write) begin
            state <= IDLE;
          end
        end
        WALK_TAG: begin
          if (slot_edge_grant) begin
            state <= WALK_CAPTURE;
          end
        end
        WALK_CAPTURE: begin
          if (slot_last && op_flush_tag) begin
            state <= WALK_WAY;
          end
        end
        WALK_WAY: begin
          state <= walk_valid[walk_way] && walk_dirty[walk_way] ? WB_WAIT : WALK_NEXT;
        end
        WALK_NEXT: begin
          if (!ops_idle) begin
            state <= WALK_NEXT;
          end else if (!walk_way) begin
            state <= WALK_WAY;
          end else if (engine_set == 6'd63) begin
            state <= WALK_END;
          end else begin
            state <= WALK_TAG;
          end
        end
        WALK_END: begin
          if (!wb_busy && pending_empty) begin
            state <= IDLE;
            walk_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Wait one cycle in READ_REQUEST so that the write-back match sees the new line
  always_ff @(posedge clk) begin
    if (rst) begin
      request_checked <= 1'b0;
    end else begin
      request_checked <= state == READ_REQUEST;
    end
  end

  // Register the start, so that the tag compare only drives one flop here
  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= engine_start;
    end
  end

  // Hold the line, victim and walk position
  // An idle engine takes the line and victim of every cycle, whether or not it starts. The
  // values of the S1 that starts it are the last ones taken.
  always_ff @(posedge clk) begin
    if (state == IDLE && walk_start) begin
      engine_set <= '0;
      fill_mode <= 1'b0;
    end else if (state == IDLE && !start_seen) begin
      engine_set <= start_line[5:0];
      engine_target_tag <= start_line[31:6];
      engine_way <= victim_way;
      victim_line_tag <= victim_tag;
      start_dirty <= victim_dirty;
      fill_mode <= 1'b1;
    end else if (state == WALK_WAY) begin
      engine_way <= walk_way;
      victim_line_tag <= walk_tag[walk_way];
    end else if (state == WALK_NEXT && ops_idle && walk_way && engine_set != 6'd63) begin
      engine_set <= engine_set + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_CAPTURE && slot_last && op_flush_tag) begin
      walk_valid <= way_valid;
      walk_dirty <= way_dirty;
      walk_tag <= way_tag;
      walk_way <= 1'b0;
    end else if (state == WALK_NEXT && ops_idle && !walk_way) begin
      walk_way <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_reserve) begin
      read_half <= 1'b0;
    end else if (slot_edge_grant && state == VICTIM_READ) begin
      read_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accepted) begin
      beats_written <= '0;
    end else if (release_beat) begin
      beats_written <= beats_written + 2'd1;
    end
  end

endmodule
