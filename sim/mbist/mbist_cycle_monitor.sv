// MBIST run length monitor

`timescale 1ns/1ps

module mbist_cycle_monitor (
  input logic clk,
  input logic mbist_go,
  input logic mbist_request,
  input logic mbist_active,
  input logic mbist_done,
  input logic mbist_ce
);

  longint cycle = 0;
  longint go_cycle = 0;
  longint request_cycle = 0;
  longint active_cycle = 0;
  longint operations = 0;
  logic   go_seen = 1'b0;
  logic   request_seen = 1'b0;
  logic   active_seen = 1'b0;
  logic   done_seen = 1'b0;

  // Count core cycles and macro operations
  always @(posedge clk) begin
    cycle++;
    if (mbist_ce === 1'b1) begin
      operations++;
    end

    // Report each phase as it begins
    if (mbist_go === 1'b1 && go_seen !== 1'b1) begin
      go_cycle = cycle;
      operations = 0;
    end
    if (mbist_request === 1'b1 && request_seen !== 1'b1) begin
      request_cycle = cycle;
      $display("MBIST CYCLES request %0d after the start flag", request_cycle - go_cycle);
    end
    if (mbist_active === 1'b1 && active_seen !== 1'b1) begin
      active_cycle = cycle;
      $display("MBIST CYCLES drain and flush %0d", active_cycle - request_cycle);
    end
    if (mbist_active === 1'b0 && active_seen === 1'b1) begin
      $display("MBIST CYCLES active %0d with %0d macro operations", cycle - active_cycle, operations);
    end
    if (mbist_done === 1'b1 && done_seen !== 1'b1) begin
      $display("MBIST CYCLES start flag to done %0d", cycle - go_cycle);
    end

    go_seen <= mbist_go;
    request_seen <= mbist_request;
    active_seen <= mbist_active;
    done_seen <= mbist_done;
  end

endmodule

// Watch the controller wherever it is instantiated
bind atu_mbist_ctrl mbist_cycle_monitor u_cycle_monitor (
  .clk           (clk),
  .mbist_go      (mbist_go),
  .mbist_request (mbist_request),
  .mbist_active  (mbist_active),
  .mbist_done    (mbist_done),
  .mbist_ce      (mbist_ce)
);
