// Memory array of the macro models

module atu_macro_array #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 write_clk,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [WIDTH-1:0]     write_data,
  input  logic [WIDTH-1:0]     write_mask,
  input  logic                 read_clk,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [WIDTH-1:0]     read_data
);

  logic [WIDTH-1:0] memory [DEPTH];
  bit               stuck;
  int               stuck_row;
  int               stuck_bit;
  int               stuck_value;
  string            path;
  string            pattern;

  // Power up with random contents and look for a stuck bit.
  // The bit is set by +stuck_macro=<substring of the instance path> +stuck_row=R +stuck_bit=B +stuck_value=V.
  initial begin
    path = $sformatf("%m");
    for (int row = 0; row < DEPTH; row++) begin
      memory[row] = WIDTH'({$urandom, $urandom});
    end
    read_data = WIDTH'({$urandom, $urandom});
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
  always @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_addr] <= (memory[write_addr] & ~write_mask) | (write_data & write_mask);
    end
  end

  // Read the old contents on a same-edge write
  always @(posedge read_clk) begin
    if (read_enable) begin
      read_data <= read_row(int'(read_addr));
    end
  end

endmodule
