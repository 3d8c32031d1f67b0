// AXI4-Lite register slave

module atu_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  // Only byte 0 of the data holds register bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic [7:0]  format_enable,
  output logic        flush_start,
  output logic        clear_illegal,
  output logic        clear_disabled,
  input  logic        flush_busy,
  input  logic        core_in_reset,
  input  logic        mbist_active,
  input  logic [31:0] illegal_count,
  input  logic [31:0] disabled_count
);

  localparam logic [11:0] ADDR_FORMAT_ENABLE = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ILLEGAL_COUNT = 12'h010;
  localparam logic [11:0] ADDR_DISABLED_COUNT = 12'h014;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;

  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_held;
  logic [7:0]  w_data;
  logic        w_byte_enable;

  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        write_now;

  logic        write_format_enable;
  logic        write_control;
  logic        write_status;
  logic        write_illegal_count;
  logic        write_disabled_count;
  logic        write_core_register;
  logic        write_refused;

  logic [31:0] read_data;
  logic        read_error;

  // Drive every handshake output from a register, so that no reset pin
  // reaches an output port through the test mode bypass
  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_done = s_axi_bvalid && s_axi_bready;
  assign r_done = s_axi_rvalid && s_axi_rready;

  // Perform a write once address and data are both held
  assign write_now = aw_held && w_held;

  assign aw_held_next = aw_take || (aw_held && !write_now);
  assign w_held_next = w_take || (w_held && !write_now);
  assign bvalid_next = write_now || (bvalid_q && !b_done);
  assign rvalid_next = ar_take || (rvalid_q && !r_done);

  // Hold the write address and data
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_take) begin
      w_data <= s_axi_wdata[7:0];
      w_byte_enable <= s_axi_wstrb[0];
    end
  end

  // Accept one write and one read at a time
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= !aw_held_next && !bvalid_next;
      wready_q <= !w_held_next && !bvalid_next;
      arready_q <= !rvalid_next;
    end
  end

  // Decode the write
  assign write_format_enable = write_now && aw_addr == ADDR_FORMAT_ENABLE;
  assign write_control = write_now && aw_addr == ADDR_CONTROL;
  assign write_status = write_now && aw_addr == ADDR_STATUS;
  assign write_illegal_count = write_now && aw_addr == ADDR_ILLEGAL_COUNT;
  assign write_disabled_count = write_now && aw_addr == ADDR_DISABLED_COUNT;
  assign write_core_register = write_control || write_illegal_count || write_disabled_count;

  always_comb begin
    write_refused = write_now;
    if (write_format_enable || write_status) begin
      write_refused = 1'b0;
    end
    if (write_core_register && !core_in_reset) begin
      write_refused = 1'b0;
    end
  end

  // Register the write response
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      bvalid_q <= 1'b0;
    end else begin
      bvalid_q <= bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_now) begin
      bresp_q <= write_refused ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Write the format enables under byte strobe 0
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      format_enable <= 8'hFF;
    end else if (write_format_enable && w_byte_enable) begin
      format_enable <= w_data[7:0];
    end
  end

  // Pulse the core commands for one axi_clk cycle
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      flush_start <= 1'b0;
      clear_illegal <= 1'b0;
      clear_disabled <= 1'b0;
    end else begin
      flush_start <= write_control && !core_in_reset && w_byte_enable && w_data[0];
      clear_illegal <= write_illegal_count && !core_in_reset;
      clear_disabled <= write_disabled_count && !core_in_reset;
    end
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (s_axi_araddr)
      ADDR_FORMAT_ENABLE: read_data = {24'd0, format_enable};
      ADDR_CONTROL: read_data = '0;
      ADDR_STATUS: read_data = {29'd0, mbist_active, core_in_reset, flush_busy};
      ADDR_ILLEGAL_COUNT: read_data = illegal_count;
      ADDR_DISABLED_COUNT: read_data = disabled_count;
      default: read_error = 1'b1;
    endcase
  end

  // Register the read response
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      rdata_q <= read_data;
      rresp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
