// Tag sweep, flush and MBIST hand-over

module atu_mode_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       slot_last,

  input  logic       l2_idle,
  input  logic       flush_start,
  input  logic       mbist_request,
  input  logic       mbist_active,
  input  logic       mbist_end,

  input  logic       pipeline_idle,
  input  logic       engine_idle,
  input  logic       walk_done,

  output logic       sweep_write,
  output logic [5:0] sweep_row,
  output logic       admit_enable,
  output logic       retry_enable,
  output logic       walk_start,
  output logic       flush_busy,
  output logic       drained
);

  logic sweep_active;
  logic rows_done;
  logic l2_idle_seen;
  logic flush_start_seen;
  logic mbist_request_seen;
  logic mbist_mode;
  logic mbist_flushed;
  logic walk_active;
  logic walk_pending;

  // Write every tag row invalid after reset and after MBIST, then wait for an idle L2
  assign sweep_write = sweep_active && !rows_done && slot_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      rows_done <= 1'b0;
      sweep_row <= '0;
      l2_idle_seen <= 1'b0;
    end else begin
      l2_idle_seen <= l2_idle;
      if (mbist_end) begin
        sweep_active <= 1'b1;
        rows_done <= 1'b0;
        sweep_row <= '0;
      end else begin
        if (sweep_write) begin
          sweep_row <= sweep_row + 6'd1;
          rows_done <= sweep_row == 6'd63;
        end
        if (sweep_active && rows_done && l2_idle_seen) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // Take a flush on the first cycle of the AXI pulse, and ignore it while busy
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_start_seen <= 1'b0;
      mbist_request_seen <= 1'b0;
    end else begin
      flush_start_seen <= flush_start;
      mbist_request_seen <= mbist_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_busy <= 1'b0;
      mbist_mode <= 1'b0;
      mbist_flushed <= 1'b0;
      walk_active <= 1'b0;
      drained <= 1'b0;
    end else begin
      if (flush_start && !flush_start_seen && !flush_busy) begin
        flush_busy <= 1'b1;
      end else if (walk_done) begin
        flush_busy <= 1'b0;
      end
      if (mbist_request && !mbist_request_seen) begin
        mbist_mode <= 1'b1;
      end else if (mbist_end) begin
        mbist_mode <= 1'b0;
      end
      if (mbist_end) begin
        mbist_flushed <= 1'b0;
      end else if (walk_done && mbist_mode) begin
        mbist_flushed <= 1'b1;
      end
      if (walk_start) begin
        walk_active <= 1'b1;
      end else if (walk_done) begin
        walk_active <= 1'b0;
      end
      drained <= mbist_mode && mbist_flushed && !mbist_end;
    end
  end

  // Walk the store once the pipeline, the queue and the engine are empty
  // mbist_active rises two edges after MBIST's own walk is done, so the walk is held off from
  // that point on. A flush taken in between would otherwise walk the tags under March.
  assign walk_pending = flush_busy || (mbist_mode && !mbist_flushed);
  assign walk_start = walk_pending && !walk_active && !sweep_active && !mbist_active
                      && !(mbist_mode && mbist_flushed) && pipeline_idle && engine_idle;

  assign admit_enable = !sweep_active && !walk_pending && !walk_active && !mbist_mode;
  assign retry_enable = !sweep_active && !mbist_active;

endmodule
