// Simulation model of fakeregfile_32x46; stuck bit: +stuck_macro=<substring of the instance path> +stuck_row=R +stuck_bit=B +stuck_value=V

module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  localparam int DEPTH = 32;
  localparam int WIDTH = 46;

  logic [WIDTH-1:0] memory [DEPTH];
  bit               stuck;
  int               stuck_row;
  int               stuck_bit;
  int               stuck_value;
  string            path;
  string            pattern;

  // Power up with random contents and look for a stuck bit
  initial begin
    path = $sformatf("%m");
    for (int row = 0; row < DEPTH; row++) begin
      memory[row] = WIDTH'({$urandom, $urandom});
    end
    rdata_out = WIDTH'({$urandom, $urandom});
    stuck = 1'b0;
    stuck_row = 0;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_macro=%s", pattern)) begin
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          stuck = 1'b1;
        end
      end
    end
    if (stuck) begin
      void'($value$plusargs("stuck_row=%d", stuck_row));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("%m: bit %0d of row %0d stuck at %0d", stuck_bit, stuck_row, stuck_value);
    end
  end

  // Read one row through the stuck bit
  function automatic logic [WIDTH-1:0] read_row(input int row);
    logic [WIDTH-1:0] data;
    data = memory[row];
    if (stuck && row == stuck_row) begin
      data[stuck_bit] = stuck_value[0];
    end
    return data;
  endfunction

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the old contents on a same-edge write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_row(int'(raddr_in));
    end
  end

endmodule
