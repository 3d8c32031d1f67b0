// Conflict queue with park and retry buffers

module atu_queue
  import atu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         slot_last,

  // park of the slot in S2
  input  logic                         s2_alloc,
  input  logic                         s2_done,
  input  logic                         s2_retry,
  input  logic [31:0]                  s2_line,
  input  logic [1:0]                   s2_sector,
  input  logic [3:0]                   s2_mask,
  input  logic [11:0]                  s2_tag,
  input  logic [2:0]                   s2_op,
  input  logic [2:0]                   s2_format,
  input  logic [7:0]                   s2_half,
  input  logic [255:0]                 s2_operand,
  input  logic [255:0]                 s2_compare,

  input  logic                         retry_go,
  input  logic                         st_retry,

  // entry table for the overlap check
  output logic [QUEUE_WORDS-1:0]       entry_valid,
  output logic [QUEUE_WORDS-1:0][31:0] entry_line,
  output logic [QUEUE_WORDS-1:0][1:0]  entry_sector,
  output logic [QUEUE_WORDS-1:0][1:0]  entry_word,

  output logic [4:0]                   queue_used,
  output logic [3:0]                   park_used,
  output logic                         queue_empty,
  output logic                         retry_ready,
  output logic                         retry_loaded,

  // retry buffer
  output logic [31:0]                  retry_line,
  output logic [1:0]                   retry_sector,
  output logic [3:0]                   retry_mask,
  output logic [2:0]                   retry_op,
  output logic [2:0]                   retry_format,
  output logic [7:0]                   retry_half,
  output logic [255:0]                 retry_operand,
  output logic [255:0]                 retry_compare,
  output logic [11:0]                  retry_tag,

  // queue macros, one 138-bit row across the three
  output logic                         ram_wen,
  output logic [4:0]                   ram_waddr,
  output logic [137:0]                 ram_wdata,
  output logic                         ram_ren,
  output logic [4:0]                   ram_raddr,
  input  logic [137:0]                 ram_rdata
);

  localparam int PARK_WORDS = 8;

  logic [QUEUE_WORDS-1:0][11:0] entry_tag;
  logic [QUEUE_WORDS-1:0]       entry_last;
  logic [QUEUE_WORDS-1:0]       entry_written;

  logic [4:0] head;
  logic [4:0] tail;
  logic [4:0] write_ptr;

  logic [PARK_WORDS-1:0][137:0] park_row;

  logic [3:0][137:0] lane_row;
  logic [3:0][4:0]   lane_entry;
  logic [3:0]        lane_last;
  logic [2:0]        alloc_count;
  logic [QUEUE_WORDS-1:0][LANES-1:0] entry_select;
  logic [PARK_WORDS-1:0][LANES-1:0]  park_select;
  logic [QUEUE_WORDS-1:0][LANES-1:0] entry_take;
  logic [PARK_WORDS-1:0][LANES-1:0]  park_take;
  logic                              alloc_write;
  logic [2:0]                        alloc_written;
  logic              alloc;
  logic              pop;

  logic       load_active;
  logic       load_issued;
  logic [4:0] load_ptr;
  logic       read_pending;
  logic       read_last;
  logic [1:0] read_word;
  logic       load_start;
  logic       load_read;
  logic [2:0] retry_count;

  assign alloc = !slot_last && s2_alloc;
  assign pop = !slot_last && s2_done;

  // Number the parked words from the tail, lowest word first
  assign lane_entry[0] = tail;
  assign lane_entry[1] = tail + 5'(s2_mask[0]);
  assign lane_entry[2] = tail + 5'(s2_mask[0]) + 5'(s2_mask[1]);
  assign lane_entry[3] = tail + 5'(s2_mask[0]) + 5'(s2_mask[1]) + 5'(s2_mask[2]);
  assign alloc_count = 3'(s2_mask[0]) + 3'(s2_mask[1]) + 3'(s2_mask[2]) + 3'(s2_mask[3]);

  assign lane_last[3] = s2_mask[3];
  assign lane_last[2] = s2_mask[2] && !s2_mask[3];
  assign lane_last[1] = s2_mask[1] && s2_mask[3:2] == 2'b00;
  assign lane_last[0] = s2_mask[0] && s2_mask[3:1] == 3'b000;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row
    assign lane_row[lane] = {2'(lane), s2_half[2*lane+:2], s2_format, s2_op,
                             s2_compare[64*lane+:64], s2_operand[64*lane+:64]};
  end

  // Allocate entries at the tail and release the head request
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_written <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
        if (pop && 4'(4'(entry) - head[3:0]) < 4'(retry_count)) begin
          entry_valid[entry] <= 1'b0;
        end
        if (|entry_take[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_written[entry] <= 1'b0;
        end
        if (write_ptr != tail && write_ptr[3:0] == 4'(entry)) begin
          entry_written[entry] <= 1'b1;
        end
      end
    end
  end

  // Select the lane that each entry and park row takes, in cycle 2
  for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_entry_select
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign entry_select[entry][lane] = alloc && s2_mask[lane] && lane_entry[lane][3:0] == 4'(entry);
    end
  end

  for (genvar slot = 0; slot < PARK_WORDS; slot++) begin : g_park_select
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign park_select[slot][lane] = alloc && s2_mask[lane] && lane_entry[lane][2:0] == 3'(slot);
    end
  end

  // Write the entries and park rows at edge 4 from the registered selection
  // The S2 registers still hold the parked request in cycle 3.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_take <= '0;
      park_take <= '0;
      alloc_write <= 1'b0;
    end else begin
      entry_take <= entry_select;
      park_take <= park_select;
      alloc_write <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    alloc_written <= alloc_count;
  end

  // Gate the entry flops, which load only when a request parks
  for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_entry
    logic entry_clk;
    logic [1:0] take_lane;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|entry_take[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_comb begin
      take_lane = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry_take[entry][lane]) begin
          take_lane = 2'(lane);
        end
      end
    end

    logic [31:0] line;
    logic [1:0]  sector;
    logic [1:0]  word;
    logic [11:0] tag;
    logic        last;

    always_ff @(posedge entry_clk) begin
      line <= s2_line;
      sector <= s2_sector;
      word <= take_lane;
      tag <= s2_tag;
      last <= lane_last[take_lane];
    end

    assign entry_line[entry] = line;
    assign entry_sector[entry] = sector;
    assign entry_word[entry] = word;
    assign entry_tag[entry] = tag;
    assign entry_last[entry] = last;
  end

  // Hold parked rows until the macros take them, one row a cycle
  for (genvar slot = 0; slot < PARK_WORDS; slot++) begin : g_park
    logic park_clk;
    logic [1:0] take_lane;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|park_take[slot]),
      .test_enable (scan_en),
      .gclk        (park_clk)
    );

    always_comb begin
      take_lane = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (park_take[slot][lane]) begin
          take_lane = 2'(lane);
        end
      end
    end

    logic [137:0] row;

    always_ff @(posedge park_clk) begin
      row <= lane_row[take_lane];
    end

    assign park_row[slot] = row;
  end

  assign ram_wen = write_ptr != tail;
  assign ram_waddr = {1'b0, write_ptr[3:0]};
  assign ram_wdata = park_row[write_ptr[2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      write_ptr <= '0;
    end else begin
      if (alloc_write) begin
        tail <= tail + 5'(alloc_written);
      end
      if (pop) begin
        head <= head + 5'(retry_count);
      end
      if (ram_wen) begin
        write_ptr <= write_ptr + 5'd1;
      end
    end
  end

  assign queue_used = tail - head;
  assign park_used = 4'(tail - write_ptr);
  assign queue_empty = head == tail;

  // Read the head request into the retry buffer once its rows are written
  // Start the load one cycle after the queue becomes non-empty, so that the head compare
  // does not drive the retry buffer enables
  always_ff @(posedge clk) begin
    if (rst) begin
      load_start <= 1'b0;
    end else begin
      load_start <= !retry_loaded && !load_active && !load_start && head != tail;
    end
  end

  assign load_read = load_active && !load_issued && entry_written[load_ptr[3:0]];

  assign ram_ren = load_read;
  assign ram_raddr = {1'b0, load_ptr[3:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_issued <= 1'b0;
      read_pending <= 1'b0;
      retry_loaded <= 1'b0;
    end else begin
      read_pending <= load_read;
      if (load_start) begin
        load_active <= 1'b1;
        load_issued <= 1'b0;
      end else if (load_read && entry_last[load_ptr[3:0]]) begin
        load_issued <= 1'b1;
      end
      if (read_pending && read_last) begin
        load_active <= 1'b0;
        retry_loaded <= 1'b1;
      end
      if (pop) begin
        retry_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_ptr <= head;
    end else if (load_read) begin
      load_ptr <= load_ptr + 5'd1;
    end
    if (load_read) begin
      read_last <= entry_last[load_ptr[3:0]];
    end
  end

  // Collect the words of the head request by word index
  assign read_word = ram_rdata[137:136];

  always_ff @(posedge clk) begin
    if (load_start) begin
      retry_line <= entry_line[head[3:0]];
      retry_sector <= entry_sector[head[3:0]];
      retry_tag <= entry_tag[head[3:0]];
      retry_mask <= '0;
      retry_count <= '0;
    end else if (read_pending) begin
      retry_mask[read_word] <= 1'b1;
      retry_count <= retry_count + 3'd1;
      retry_op <= ram_rdata[130:128];
      retry_format <= ram_rdata[133:131];
    end
  end

  // Gate each word of the retry buffer, which loads only while a retry is read
  for (genvar lane = 0; lane < LANES; lane++) begin : g_retry
    logic retry_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pending && read_word == 2'(lane)),
      .test_enable (scan_en),
      .gclk        (retry_clk)
    );

    logic [1:0]  half;
    logic [63:0] compare;
    logic [63:0] operand;

    always_ff @(posedge retry_clk) begin
      half <= ram_rdata[135:134];
      compare <= ram_rdata[127:64];
      operand <= ram_rdata[63:0];
    end

    assign retry_half[2*lane+:2] = half;
    assign retry_compare[64*lane+:64] = compare;
    assign retry_operand[64*lane+:64] = operand;
  end

  // Allow one retry of the buffer in flight at a time
  assign retry_ready = retry_loaded && !retry_go && !st_retry && !s2_retry;

endmodule
