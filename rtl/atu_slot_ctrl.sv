// Slot owner choice and admission

module atu_slot_ctrl (
  input  logic       clk,
  input  logic       rst,

  input  logic       admit_enable,
  input  logic       retry_enable,
  input  logic       engine_need,
  input  logic       retry_ready,
  input  logic       engine_idle,

  input  logic       s0_response,
  input  logic [2:0] s0_words,
  input  logic       s2_park,
  input  logic [2:0] s2_alloc_words,
  input  logic [4:0] queue_used,
  input  logic [3:0] park_used,
  input  logic       rsp_handshake,

  output logic [4:0] slot_last_copy,
  output logic       req_ready,
  output logic       retry_go,
  output logic       engine_go
);

  // Responses that can be in flight: four FIFO entries and the output register
  localparam logic [2:0] RESPONSE_CAPACITY = 3'd5;
  localparam logic [4:0] QUEUE_LIMIT = 5'd12;
  localparam logic [3:0] PARK_LIMIT = 4'd8;

  logic       slot_last;
  logic [2:0] credit_used;
  logic [3:0] credit_need;
  logic [5:0] queue_need;
  logic [4:0] park_need;
  logic       credit_ok;
  logic       space_ok;
  logic       retry_wanted;
  logic       engine_next;
  logic       retry_next;
  logic       ready_next;
  logic       credit_add;
  logic       credit_park;

  // Alternate slot cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_last <= 1'b0;
    end else begin
      slot_last <= !slot_last;
    end
  end

  // Keep copies of the phase for the units, each driving its own enables
  (* keep *) logic [4:0] phase_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_copy <= '0;
    end else begin
      phase_copy <= ~phase_copy;
    end
  end

  assign slot_last_copy = phase_copy;

  // Count response credits held by slots that will answer
  assign credit_add = !slot_last && s0_response;
  assign credit_park = !slot_last && s2_park;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_used <= '0;
    end else begin
      credit_used <= credit_used + {2'b00, credit_add} - {2'b00, credit_park} - {2'b00, rsp_handshake};
    end
  end

  // Check credit for the slot in S0 and the new one
  assign credit_need = {1'b0, credit_used} + {3'b000, s0_response} + 4'd1;
  assign credit_ok = credit_need <= {1'b0, RESPONSE_CAPACITY};

  // Reserve park space for the slot in S0, the park in S2 and four new words
  assign queue_need = {1'b0, queue_used} + {3'b000, s2_alloc_words} + {3'b000, s0_words};
  assign park_need = {1'b0, park_used} + {2'b00, s2_alloc_words} + {2'b00, s0_words};
  assign space_ok = queue_need <= {1'b0, QUEUE_LIMIT} && park_need <= {1'b0, PARK_LIMIT};

  // Choose the owner of the slot after next: engine, retry, new request
  // A retry waits for the line engine, which only works for the request heading the queue
  assign retry_wanted = retry_enable && retry_ready && engine_idle;
  assign engine_next = engine_need;
  assign retry_next = !engine_need && retry_wanted && credit_ok;
  assign ready_next = !engine_need && !retry_wanted && admit_enable && credit_ok && space_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
      retry_go <= 1'b0;
      engine_go <= 1'b0;
    end else if (slot_last) begin
      req_ready <= 1'b0;
      retry_go <= 1'b0;
      engine_go <= 1'b0;
    end else begin
      req_ready <= ready_next;
      retry_go <= retry_next;
      engine_go <= engine_next;
    end
  end

endmodule
