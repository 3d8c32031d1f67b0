// March C- memory test controller

module atu_mbist_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        mbist_go,
  output logic        mbist_request,
  input  logic        drained,
  output logic        mbist_active,
  output logic        mbist_done,
  output logic        mbist_end,
  output logic        mbist_pass,
  output logic        mbist_ce,
  output logic        mbist_we,
  output logic [7:0]  mbist_addr,
  output logic        mbist_wbit,
  output logic        mbist_check,
  output logic        mbist_ebit,
  output logic [7:0]  mbist_check_addr,
  output logic        mbist_clear,
  input  logic [12:0] mbist_fail
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    RUN     = 2'd2,
    SETTLE  = 2'd3
  } mbist_state_t;

  // Cycles from the last operation until every wrapper flag is final
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  mbist_state_t state;

  logic       go_clk;
  logic       go_seen;
  logic       start;

  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [2:0] settle_count;

  logic       pair_element;
  logic       down_element;
  logic       element_bit;
  logic       op_read;
  logic       op_bit;
  logic       element_last_address;
  logic       next_element_down;
  logic       run_last;

  logic       read_issued;
  logic       read_ebit;

  // Detect a new MBIST_START in the clk domain
  atu_sync u_go_sync (
    .clk(clk),
    .d(mbist_go),
    .q(go_clk)
  );

  // Track the flag through reset so that only a later rising edge starts a run
  always_ff @(posedge clk) begin
    go_seen <= go_clk;
  end

  assign start = go_clk && !go_seen && state == IDLE && !rst;

  // Sequence the request, run and settle phases
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      mbist_request <= 1'b0;
      mbist_active <= 1'b0;
      mbist_end <= 1'b0;
      settle_count <= '0;
    end else begin
      mbist_end <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            mbist_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (drained) begin
            state <= RUN;
            mbist_active <= 1'b1;
          end
        end
        RUN: begin
          settle_count <= '0;
          if (run_last) begin
            state <= SETTLE;
          end
        end
        default: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == SETTLE_CYCLES) begin
            state <= IDLE;
            mbist_request <= 1'b0;
            mbist_active <= 1'b0;
            mbist_end <= 1'b1;
          end
        end
      endcase
    end
  end

  // Report done until the next start or reset
  always_ff @(posedge clk) begin
    if (rst || start) begin
      mbist_done <= 1'b0;
    end else if (state == SETTLE && settle_count == SETTLE_CYCLES) begin
      mbist_done <= 1'b1;
    end
  end

  // Clear the results as a run takes the macros, and set pass with done
  // The TAP reads the results only while its synchronized copy of done is high, which lags done
  // by up to three tck edges. A reset or a start clears done at once but leaves the results, so
  // they hold still until that copy has fallen. The store's walk ahead of the run gives that time.
  always_ff @(posedge clk) begin
    if (state == REQUEST && drained && !rst) begin
      mbist_pass <= 1'b0;
    end else if (state == SETTLE && settle_count == SETTLE_CYCLES && !rst) begin
      mbist_pass <= mbist_fail == '0;
    end
  end

  always_ff @(posedge clk) begin
    mbist_clear <= state == REQUEST && drained && !rst;
  end

  // Decode the March C- element: {up w0} {up r0,w1} {up r1,w0}
  // {down r0,w1} {down r1,w0} {up r0}
  assign pair_element = element != 3'd0 && element != LAST_ELEMENT;
  assign down_element = element == 3'd3 || element == 3'd4;
  assign element_bit = element == 3'd2 || element == 3'd4;
  assign op_read = element == LAST_ELEMENT || (pair_element && !second);
  assign op_bit = op_read ? element_bit : !element_bit && element != 3'd0;
  assign element_last_address = down_element ? address == 8'd0 : address == 8'd255;
  assign next_element_down = element == 3'd2 || element == 3'd3;
  assign run_last = element == LAST_ELEMENT && element_last_address;

  // Step through the addresses of each element
  always_ff @(posedge clk) begin
    if (state != RUN) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (pair_element && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (element_last_address) begin
        element <= element + 3'd1;
        address <= next_element_down ? 8'd255 : 8'd0;
      end else if (down_element) begin
        address <= address - 8'd1;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  // Register the operation for the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_ce <= 1'b0;
      mbist_we <= 1'b0;
    end else begin
      mbist_ce <= state == RUN;
      mbist_we <= state == RUN && !op_read;
    end
  end

  always_ff @(posedge clk) begin
    mbist_addr <= address;
    mbist_wbit <= op_bit;
    read_ebit <= op_bit;
  end

  // Check the read data in the cycle after the read edge
  assign read_issued = mbist_ce && !mbist_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_check <= 1'b0;
    end else begin
      mbist_check <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    mbist_ebit <= read_ebit;
    mbist_check_addr <= mbist_addr;
  end

endmodule
