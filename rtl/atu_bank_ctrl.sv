// Bank addresses, enables and the bank-to-lane multiplexer

module atu_bank_ctrl
  import atu_pkg::*;
(
  input  logic              slot_last,

  // request read in S1
  input  logic              st_request,
  input  logic [5:0]        s1_set,
  input  logic [1:0]        s1_sector,
  input  logic [3:0]        s1_mask,
  input  logic              hit1,

  // victim read by the line engine
  input  logic              engine_read,
  input  logic              engine_read_half,
  input  logic              engine_way,
  input  logic [5:0]        engine_set,

  // request write in cycle 4
  input  logic              s4_way,
  input  logic [5:0]        s4_set,
  input  logic              s4_row,
  input  logic              s4_parity,
  input  logic [3:0]        lane_out_write,
  input  logic [3:0][63:0]  lane_out_data,

  // fill write by the line engine
  input  logic              engine_fill,
  input  logic [1:0]        engine_fill_beat,
  input  logic [255:0]      fill_data,

  // read data to the lanes in cycle 2
  input  logic              s2_parity,
  output logic [3:0][63:0]  lane_old,

  output logic [7:0]        bank_ce,
  output logic [7:0]        bank_we,
  output logic [7:0][7:0]   bank_addr,
  output logic [7:0][63:0]  bank_wdata,
  input  logic [7:0][63:0]  bank_rdata
);

  logic [7:0] read_ce;
  logic [7:0] write_we;
  logic [7:0] read_addr;
  logic [7:0] write_addr;

  // Bank 4h+j holds word j of every sector with parity h
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int LANE = bank % 4;
    localparam logic HALF = 1'(bank / 4);

    assign read_ce[bank] = engine_read || (st_request && s1_mask[LANE] && s1_sector[0] == HALF);
    assign write_we[bank] = (lane_out_write[LANE] && s4_parity == HALF)
                            || (engine_fill && engine_fill_beat[0] == HALF);

    // Read on even edges, write on odd edges
    assign bank_ce[bank] = slot_last ? read_ce[bank] : write_we[bank];
    assign bank_we[bank] = !slot_last && write_we[bank];
    assign bank_addr[bank] = slot_last ? read_addr : write_addr;
    assign bank_wdata[bank] = engine_fill ? fill_data[64*LANE+:64] : lane_out_data[LANE];
  end

  // Form the row {way, set, sector / 2}, where only the way bit waits for the tag compare
  assign read_addr = engine_read ? {engine_way, engine_set, engine_read_half}
                                 : {hit1, s1_set, s1_sector[1]};
  assign write_addr = engine_fill ? {engine_way, engine_set, engine_fill_beat[1]}
                                  : {s4_way, s4_set, s4_row};

  // Select bank j or 4+j for lane j
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_old[lane] = s2_parity ? bank_rdata[lane + 4] : bank_rdata[lane];
  end

endmodule
