// Lane integer, compare and select logic

module atu_lane_alu
  import atu_pkg::*;
(
  input  logic [2:0]  op,
  input  logic [2:0]  format,
  input  logic [1:0]  half,
  input  logic [63:0] old,
  input  logic [63:0] operand,
  input  logic [63:0] compare,
  output logic [63:0] result,
  output logic [1:0]  fp32_select,
  output logic [1:0]  fp16_select
);

  // decode the format
  logic format_64;
  logic format_32;
  logic format_fp32;
  logic format_fp16;
  logic format_8;
  logic format_float;

  assign format_64 = format == FMT_R64UI;
  assign format_32 = (format == FMT_R32UI) || (format == FMT_R32SI);
  assign format_fp32 = format == FMT_R32F;
  assign format_fp16 = (format == FMT_RG16F) || (format == FMT_RGBA16F);
  assign format_8 = (format == FMT_UNORM8) || (format == FMT_SNORM8);
  assign format_float = format_fp32 | format_fp16;

  // keep old texels where the half mask is clear
  logic [1:0] keep;

  assign keep[0] = texel_is_32(format) & ~half[0];
  assign keep[1] = texel_is_32(format) & ~half[1];

  // match the compare value per byte, then per channel
  logic [7:0] match_8;
  logic [3:0] match_16;
  logic [1:0] match_32;
  logic       match_64;
  logic [7:0] match;

  for (genvar i = 0; i < 8; i++) begin : g_match_8
    assign match_8[i] = old[8*i+7:8*i] == compare[8*i+7:8*i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_match_16
    assign match_16[i] = &match_8[2*i+1:2*i];
  end

  for (genvar i = 0; i < 2; i++) begin : g_match_32
    assign match_32[i] = &match_8[4*i+3:4*i];
  end

  assign match_64 = &match_8;

  for (genvar i = 0; i < 8; i++) begin : g_match
    assign match[i] = (format_64 & match_64) | ((format_32 | format_fp32) & match_32[i/4]) | (format_fp16 & match_16[i/2]) | (format_8 & match_8[i]);
  end

  // add integers, cutting carries at channel boundaries
  // A gap bit between bytes passes the carry when set in one addend and blocks it when clear in both. A
  // blocked gap bit holds the carry out of the byte below.
  logic [70:0] add_old;
  logic [70:0] add_operand;
  logic [71:0] add_wide;
  logic [6:0]  carry_pass;

  for (genvar i = 0; i < 7; i++) begin : g_carry_pass
    assign carry_pass[i] = format_64 | ((format_32 | format_fp32) & (i != 3));
  end

  for (genvar i = 0; i < 8; i++) begin : g_add_operands
    assign add_old[9*i+7:9*i] = old[8*i+7:8*i];
    assign add_operand[9*i+7:9*i] = operand[8*i+7:8*i];
    if (i < 7) begin : g_gap
      assign add_old[9*i+8] = carry_pass[i];
      assign add_operand[9*i+8] = 1'b0;
    end
  end

  assign add_wide = {1'b0, add_old} + {1'b0, add_operand};

  // saturate byte sums
  logic [63:0] add_integer;
  logic [63:0] add_unorm;
  logic [63:0] add_snorm;

  for (genvar i = 0; i < 8; i++) begin : g_add_bytes
    logic [7:0] byte_sum;
    logic       carry_out;
    logic       signed_overflow;

    assign byte_sum = add_wide[9*i+7:9*i];
    assign carry_out = add_wide[9*i+8];
    assign signed_overflow = (old[8*i+7] == operand[8*i+7]) & (byte_sum[7] != old[8*i+7]);
    assign add_integer[8*i+7:8*i] = byte_sum;
    assign add_unorm[8*i+7:8*i] = carry_out ? 8'hFF : byte_sum;

    always_comb begin
      if (signed_overflow) begin
        add_snorm[8*i+7:8*i] = old[8*i+7] ? 8'h81 : 8'h7F;
      end else if (byte_sum == 8'h80) begin
        add_snorm[8*i+7:8*i] = 8'h81;
      end else begin
        add_snorm[8*i+7:8*i] = byte_sum;
      end
    end
  end

  // compare old with operand per byte, inverting the sign bits of signed channels
  logic [63:0] sign_flip;
  logic [63:0] order_old;
  logic [63:0] order_operand;
  logic [7:0]  less_8;
  logic [7:0]  equal_8;
  logic [3:0]  less_16;
  logic [3:0]  equal_16;
  logic [1:0]  less_32;
  logic [1:0]  equal_32;
  logic        less_64;

  for (genvar i = 0; i < 8; i++) begin : g_sign_flip
    assign sign_flip[8*i+6:8*i] = '0;
    assign sign_flip[8*i+7] = (format == FMT_SNORM8) | ((format == FMT_R32SI) & (i % 4 == 3));
  end

  assign order_old = old ^ sign_flip;
  assign order_operand = operand ^ sign_flip;

  for (genvar i = 0; i < 8; i++) begin : g_less_8
    assign less_8[i] = order_old[8*i+7:8*i] < order_operand[8*i+7:8*i];
    assign equal_8[i] = order_old[8*i+7:8*i] == order_operand[8*i+7:8*i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_less_16
    assign less_16[i] = less_8[2*i+1] | (equal_8[2*i+1] & less_8[2*i]);
    assign equal_16[i] = equal_8[2*i+1] & equal_8[2*i];
  end

  for (genvar i = 0; i < 2; i++) begin : g_less_32
    assign less_32[i] = less_16[2*i+1] | (equal_16[2*i+1] & less_16[2*i]);
    assign equal_32[i] = equal_16[2*i+1] & equal_16[2*i];
  end

  assign less_64 = less_32[1] | (equal_32[1] & less_32[0]);

  // order floats by sign and magnitude
  logic [1:0] float_less_32;
  logic [1:0] nan_old_32;
  logic [1:0] nan_operand_32;
  logic [3:0] float_less_16;
  logic [3:0] nan_old_16;
  logic [3:0] nan_operand_16;

  for (genvar i = 0; i < 2; i++) begin : g_float_32
    logic old_sign;
    logic operand_sign;

    assign old_sign = old[32*i+31];
    assign operand_sign = operand[32*i+31];
    assign nan_old_32[i] = (&old[32*i+30:32*i+23]) & (|old[32*i+22:32*i]);
    assign nan_operand_32[i] = (&operand[32*i+30:32*i+23]) & (|operand[32*i+22:32*i]);

    always_comb begin
      if (old_sign != operand_sign) begin
        float_less_32[i] = old_sign;
      end else if (old_sign) begin
        float_less_32[i] = ~less_32[i] & ~equal_32[i];
      end else begin
        float_less_32[i] = less_32[i];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_float_16
    logic old_sign;
    logic operand_sign;

    assign old_sign = old[16*i+15];
    assign operand_sign = operand[16*i+15];
    assign nan_old_16[i] = (&old[16*i+14:16*i+10]) & (|old[16*i+9:16*i]);
    assign nan_operand_16[i] = (&operand[16*i+14:16*i+10]) & (|operand[16*i+9:16*i]);

    always_comb begin
      if (old_sign != operand_sign) begin
        float_less_16[i] = old_sign;
      end else if (old_sign) begin
        float_less_16[i] = ~less_16[i] & ~equal_16[i];
      end else begin
        float_less_16[i] = less_16[i];
      end
    end
  end

  // choose old or operand per byte for min and max
  logic       take_max;
  logic [7:0] old_less;
  logic [7:0] nan_old;
  logic [7:0] nan_operand;
  logic [7:0] take_operand;
  logic [7:0] both_nan;

  assign take_max = op == OP_MAX;

  for (genvar i = 0; i < 8; i++) begin : g_take
    assign old_less[i] = (format_64 & less_64) | (format_32 & less_32[i/4]) | (format_fp32 & float_less_32[i/4]) | (format_fp16 & float_less_16[i/2]) | (format_8 & less_8[i]);
    assign nan_old[i] = (format_fp32 & nan_old_32[i/4]) | (format_fp16 & nan_old_16[i/2]);
    assign nan_operand[i] = (format_fp32 & nan_operand_32[i/4]) | (format_fp16 & nan_operand_16[i/2]);
    assign both_nan[i] = nan_old[i] & nan_operand[i];

    always_comb begin
      if (nan_operand[i]) begin
        take_operand[i] = 1'b0;
      end else if (nan_old[i]) begin
        take_operand[i] = 1'b1;
      end else begin
        take_operand[i] = take_max ? old_less[i] : ~old_less[i];
      end
    end
  end

  // return the canonical quiet NaN for two NaN operands
  logic [63:0] quiet_nan;

  assign quiet_nan = format_fp32 ? 64'h7FC00000_7FC00000 : 64'h7E00_7E00_7E00_7E00;

  // select the result per byte
  logic [63:0] operation_result;

  for (genvar i = 0; i < 8; i++) begin : g_result
    logic [7:0] old_byte;
    logic [7:0] operand_byte;

    assign old_byte = old[8*i+7:8*i];
    assign operand_byte = operand[8*i+7:8*i];

    always_comb begin
      case (op)
        OP_CMPXCHG: operation_result[8*i+7:8*i] = match[i] ? operand_byte : old_byte;
        OP_XCHG:    operation_result[8*i+7:8*i] = operand_byte;
        OP_ADD: begin
          if (format == FMT_UNORM8) begin
            operation_result[8*i+7:8*i] = add_unorm[8*i+7:8*i];
          end else if (format == FMT_SNORM8) begin
            operation_result[8*i+7:8*i] = add_snorm[8*i+7:8*i];
          end else begin
            operation_result[8*i+7:8*i] = add_integer[8*i+7:8*i];
          end
        end
        OP_MIN, OP_MAX: begin
          if (both_nan[i]) begin
            operation_result[8*i+7:8*i] = quiet_nan[8*i+7:8*i];
          end else begin
            operation_result[8*i+7:8*i] = take_operand[i] ? operand_byte : old_byte;
          end
        end
        OP_AND:     operation_result[8*i+7:8*i] = old_byte & operand_byte;
        OP_OR:      operation_result[8*i+7:8*i] = old_byte | operand_byte;
        default:    operation_result[8*i+7:8*i] = old_byte ^ operand_byte;
      endcase
    end
  end

  // keep masked texels and route float sums
  logic float_add;

  assign float_add = (op == OP_ADD) & format_float;

  for (genvar i = 0; i < 2; i++) begin : g_half
    assign result[32*i+31:32*i] = keep[i] ? old[32*i+31:32*i] : operation_result[32*i+31:32*i];
    assign fp32_select[i] = float_add & format_fp32 & ~keep[i];
    assign fp16_select[i] = float_add & format_fp16 & ~keep[i];
  end

endmodule
