// Test access port controller

module atu_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         test_mode,
  output logic         mbist_go,
  input  logic         mbist_done,
  input  logic         mbist_pass,
  input  logic [12:0]  mbist_fail,
  input  logic [103:0] mbist_fail_addr
);

  // Controller states as in IEEE 1149.1
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  // Instruction codes, with the 3-bit length, the 001 capture and BYPASS at
  // 111 as in section "TAP Description" of the BSDL model "MT93L00AV"
  // (BSDL Files Library for JTAG)
  localparam logic [2:0] IR_IDCODE = 3'b001;
  localparam logic [2:0] IR_MBIST_START = 3'b010;
  localparam logic [2:0] IR_MBIST_STATUS = 3'b011;
  localparam logic [2:0] IR_SCAN_MODE = 3'b100;
  localparam logic [2:0] IR_CAPTURE = 3'b001;

  // Version, part number, manufacturer and the mandatory 1, laid out as in
  // section "ID code" of the same BSDL model
  localparam logic [31:0] IDCODE = {4'h3, 16'hA7B0, 11'h2A5, 1'b1};

  localparam int STATUS_BITS = 119;
  localparam int IDCODE_BITS = 32;

  tap_state_t state;
  tap_state_t state_next;

  logic [2:0]             ir_shift;
  logic [2:0]             ir;
  logic [STATUS_BITS-1:0] dr_shift;
  logic                   bypass_shift;
  logic                   done_tck;
  logic [STATUS_BITS-1:0] status_capture;
  logic                   select_idcode;
  logic                   select_status;
  logic                   dr_shift_top_in;
  logic                   dr_shift_idcode_in;
  logic                   tdo_next;

  // Move the state machine on TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[2:1]};
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Drive test mode from a flop so that it never glitches
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      test_mode <= ir_shift == IR_SCAN_MODE;
    end
  end

  // Clear the MBIST start flag on every instruction update and set it in
  // Run-Test/Idle, so that each load of MBIST_START gives a new rising edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_go <= 1'b0;
    end else if (state == TEST_LOGIC_RESET || state == UPDATE_IR) begin
      mbist_go <= 1'b0;
    end else if (state == RUN_TEST_IDLE && ir == IR_MBIST_START) begin
      mbist_go <= 1'b1;
    end
  end

  // Synchronize done and qualify the static status fields with it
  atu_sync u_done_sync (
    .clk(tck),
    .d(mbist_done),
    .q(done_tck)
  );

  always_comb begin
    status_capture = '0;
    if (done_tck) begin
      status_capture = {mbist_fail_addr, mbist_fail, mbist_pass, 1'b1};
    end
  end

  // Data registers
  assign select_idcode = ir == IR_IDCODE;
  assign select_status = ir == IR_MBIST_STATUS;
  assign dr_shift_top_in = select_status ? tdi : 1'b0;
  assign dr_shift_idcode_in = select_idcode ? tdi : dr_shift[IDCODE_BITS];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR && select_idcode) begin
      dr_shift <= {{(STATUS_BITS - IDCODE_BITS){1'b0}}, IDCODE};
    end else if (state == CAPTURE_DR && select_status) begin
      dr_shift <= status_capture;
    end else if (state == SHIFT_DR && (select_idcode || select_status)) begin
      dr_shift <= {dr_shift_top_in, dr_shift[STATUS_BITS-1:IDCODE_BITS+1], dr_shift_idcode_in, dr_shift[IDCODE_BITS-1:1]};
    end
  end

  // BYPASS, MBIST_START, SCAN_MODE and the unused codes share one bit
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass_shift <= tdi;
    end
  end

  // Drive tdo from the falling edge, low outside the shift states
  always_comb begin
    tdo_next = 1'b0;
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR && (select_idcode || select_status)) begin
      tdo_next = dr_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
