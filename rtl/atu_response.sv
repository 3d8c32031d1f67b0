// Response assembly and response FIFO

module atu_response
  import atu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              slot_last,

  input  logic              s2_go,
  input  logic [3:0]        s2_mask,
  input  logic [11:0]       s2_tag,
  input  logic [3:0]        s2_status,
  input  logic [3:0][63:0]  lane_old,

  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [255:0]      rsp_old,
  output logic [11:0]       rsp_tag,
  output logic [3:0]        rsp_status,

  output logic              rsp_handshake,
  output logic              illegal_event,
  output logic              disabled_event,
  output logic              response_busy
);

  localparam int DEPTH = 4;

  logic         old_valid;
  logic [255:0] old_data;
  logic [11:0]  old_tag;
  logic [3:0]   old_status;

  logic [DEPTH-1:0][255:0] fifo_data;
  logic [DEPTH-1:0][11:0]  fifo_tag;
  logic [DEPTH-1:0][3:0]   fifo_status;
  logic [1:0]              write_ptr;
  logic [1:0]              read_ptr;
  logic [2:0]              count;
  logic                    push;
  logic                    pop;

  // Capture the old words at edge 3, zero for words outside the mask
  always_ff @(posedge clk) begin
    if (rst) begin
      old_valid <= 1'b0;
    end else if (!slot_last) begin
      old_valid <= s2_go;
    end
  end

  logic old_clk;

  atu_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (!slot_last && s2_go),
    .test_enable (scan_en),
    .gclk        (old_clk)
  );

  always_ff @(posedge old_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      old_data[64*lane+:64] <= s2_mask[lane] ? lane_old[lane] : 64'd0;
    end
    old_tag <= s2_tag;
    old_status <= s2_status;
  end

  // Write the FIFO at edge 5 and move the head to the output register
  assign push = !slot_last && old_valid;
  assign pop = count != 3'd0 && (!rsp_valid || rsp_ready);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == 2'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [255:0] data;
    logic [11:0]  tag;
    logic [3:0]   status;

    always_ff @(posedge entry_clk) begin
      data <= old_data;
      tag <= old_tag;
      status <= old_status;
    end

    assign fifo_data[entry] = data;
    assign fifo_tag[entry] = tag;
    assign fifo_status[entry] = status;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else if (pop) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  logic output_clk;

  atu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_old <= fifo_data[read_ptr];
    rsp_tag <= fifo_tag[read_ptr];
    rsp_status <= fifo_status[read_ptr];
  end

  // Register the handshake for the credit count and the error events
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_handshake <= 1'b0;
      illegal_event <= 1'b0;
      disabled_event <= 1'b0;
    end else begin
      rsp_handshake <= rsp_valid && rsp_ready;
      illegal_event <= push && old_status == STATUS_ILLEGAL;
      disabled_event <= push && old_status == STATUS_DISABLED;
    end
  end

  assign response_busy = old_valid;

endmodule
