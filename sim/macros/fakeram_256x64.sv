// Simulation model of fakeram_256x64; stuck bit: +stuck_macro=<substring of the instance path> +stuck_row=R +stuck_bit=B +stuck_value=V

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam int DEPTH = 256;
  localparam int WIDTH = 64;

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
    rd_out = WIDTH'({$urandom, $urandom});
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

  // Write or read on the rising edge
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= read_row(int'(addr_in));
    end
  end

endmodule
