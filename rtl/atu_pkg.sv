// ATU encodings and sizes

package atu_pkg;

  localparam int LANES = 4;
  localparam int QUEUE_WORDS = 16;
  localparam int SETS = 64;
  localparam int WAYS = 2;
  localparam int MACROS = 13;

  // operations
  localparam logic [2:0] OP_CMPXCHG = 3'd0;
  localparam logic [2:0] OP_XCHG    = 3'd1;
  localparam logic [2:0] OP_ADD     = 3'd2;
  localparam logic [2:0] OP_MIN     = 3'd3;
  localparam logic [2:0] OP_MAX     = 3'd4;
  localparam logic [2:0] OP_AND     = 3'd5;
  localparam logic [2:0] OP_OR      = 3'd6;
  localparam logic [2:0] OP_XOR     = 3'd7;

  // formats
  localparam logic [2:0] FMT_R64UI   = 3'd0;
  localparam logic [2:0] FMT_R32UI   = 3'd1;
  localparam logic [2:0] FMT_R32SI   = 3'd2;
  localparam logic [2:0] FMT_R32F    = 3'd3;
  localparam logic [2:0] FMT_RG16F   = 3'd4;
  localparam logic [2:0] FMT_RGBA16F = 3'd5;
  localparam logic [2:0] FMT_UNORM8  = 3'd6;
  localparam logic [2:0] FMT_SNORM8  = 3'd7;

  // response status
  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_ILLEGAL  = 4'd1;
  localparam logic [3:0] STATUS_DISABLED = 4'd2;

  // bitwise operations exist only for the integer formats
  function automatic logic op_legal(input logic [2:0] op, input logic [2:0] format);
    logic integer_format;
    logic bitwise_op;
    integer_format = (format == FMT_R64UI) || (format == FMT_R32UI) || (format == FMT_R32SI);
    bitwise_op = (op == OP_AND) || (op == OP_OR) || (op == OP_XOR);
    return integer_format || !bitwise_op;
  endfunction

  // half mask applies to formats with 32-bit texels
  function automatic logic texel_is_32(input logic [2:0] format);
    return (format != FMT_R64UI) && (format != FMT_RGBA16F);
  endfunction

endpackage
