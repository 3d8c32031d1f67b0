// Tag store access, compare and victim choice

module atu_tag_ctrl
  import atu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              slot_last,

  input  logic              sweep_write,
  input  logic [5:0]        sweep_row,

  input  logic              st_request,
  input  logic [5:0]        s_set,
  input  logic [31:0]       s1_line,
  input  logic              s1_write_hit,
  input  logic              engine_start,

  input  logic              engine_flush_tag,
  input  logic              engine_tag_write,
  input  logic [5:0]        engine_set,
  input  logic              engine_way,
  input  logic [25:0]       engine_target_tag,

  // tag macros, row = {valid, dirty, tag}
  output logic [1:0]        tag_ce,
  output logic [1:0]        tag_we,
  output logic [5:0]        tag_addr,
  output logic [1:0][27:0]  tag_wdata,
  input  logic [1:0][27:0]  tag_rdata,

  output logic              hit0,
  output logic              hit1,
  output logic [1:0]        way_valid,
  output logic [1:0]        way_dirty,
  output logic [1:0][25:0]  way_tag,
  output logic              victim_way,
  output logic [25:0]       victim_tag,
  output logic              victim_dirty
);

  logic [SETS-1:0] round_robin;
  logic            round_robin_set;
  logic            toggle;
  logic [5:0]      toggle_set;
  logic            toggle_value;
  logic [1:0]      hit;
  logic [1:0]      request_we;
  logic [1:0]      engine_we;
  logic            read_enable;

  // Split the rows read at the odd edge
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_valid[way] = tag_rdata[way][27];
    assign way_dirty[way] = tag_rdata[way][26];
    assign way_tag[way] = tag_rdata[way][25:0];
    assign hit[way] = way_valid[way] && way_tag[way] == s1_line[31:6];
  end

  assign hit0 = hit[0];
  assign hit1 = hit[1];

  // Choose an invalid way, way 0 first, else the round-robin way of the set
  always_ff @(posedge clk) begin
    if (!slot_last) begin
      round_robin_set <= round_robin[s_set];
    end
  end

  always_comb begin
    if (!way_valid[0]) begin
      victim_way = 1'b0;
    end else if (!way_valid[1]) begin
      victim_way = 1'b1;
    end else begin
      victim_way = round_robin_set;
    end
  end

  assign victim_tag = victim_way ? way_tag[1] : way_tag[0];
  assign victim_dirty = victim_way ? way_valid[1] && way_dirty[1] : way_valid[0] && way_dirty[0];

  // Toggle the round-robin bit one cycle after the engine starts, off the compare path
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle <= 1'b0;
    end else begin
      toggle <= engine_start && way_valid == 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    toggle_set <= s1_line[5:0];
    toggle_value <= !round_robin_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin <= '0;
    end else if (toggle) begin
      round_robin[toggle_set] <= toggle_value;
    end
  end

  // Write the dirty bit on a writing hit, invalidate the victim on a miss
  for (genvar way = 0; way < WAYS; way++) begin : g_write
    assign request_we[way] = (s1_write_hit && hit[way] && !way_dirty[way])
                             || (engine_start && victim_way == 1'(way));
    assign engine_we[way] = engine_flush_tag || (engine_tag_write && engine_way == 1'(way));
  end

  // Read on odd edges, write on even edges
  assign read_enable = st_request || engine_flush_tag;

  always_comb begin
    tag_addr = s_set;
    tag_ce = '0;
    tag_we = '0;
    tag_wdata[0] = {hit[0], hit[0], s1_line[31:6]};
    tag_wdata[1] = {hit[1], hit[1], s1_line[31:6]};
    if (!slot_last) begin
      if (engine_flush_tag) begin
        tag_addr = engine_set;
      end
      tag_ce = {2{read_enable}};
    end else if (sweep_write) begin
      tag_addr = sweep_row;
      tag_ce = 2'b11;
      tag_we = 2'b11;
      tag_wdata = '0;
    end else if (engine_flush_tag || engine_tag_write) begin
      tag_addr = engine_set;
      tag_ce = engine_we;
      tag_we = engine_we;
      tag_wdata[0] = {engine_tag_write, 1'b0, engine_target_tag};
      tag_wdata[1] = {engine_tag_write, 1'b0, engine_target_tag};
    end else begin
      tag_addr = s1_line[5:0];
      tag_ce = request_we;
      tag_we = request_we;
    end
  end

endmodule
