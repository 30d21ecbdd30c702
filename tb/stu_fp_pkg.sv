package stu_fp_pkg;

  // Bit 0 of the fixed-point sum weighs 2^-266, the lowest bit of the smallest BF16 product.
  localparam int FIXED_WIDTH = 544;
  localparam int FIXED_OFFSET = 266;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] POSITIVE_ZERO = 32'h0000_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // OPERAND CLASSES
  localparam int CLASS_ZERO = 0;
  localparam int CLASS_FINITE = 1;
  localparam int CLASS_INFINITY = 2;
  localparam int CLASS_NAN = 3;

  typedef logic [FIXED_WIDTH-1:0] fixed_t;

  // Static methods, so that simulators keep one copy of the wide arithmetic
  // instead of expanding it at every call.
  class stu_fp;

    // DECODE
    // A subnormal input reads as a zero of its own sign.
    static function void decode_bf16(input logic [15:0] bits, output int kind, output bit sign,
                                     output logic [23:0] significand, output int exponent);
      int biased;
      sign = bits[15];
      biased = int'(bits[14:7]);
      significand = '0;
      exponent = 0;
      if (biased == 255)
        kind = (bits[6:0] != 0) ? CLASS_NAN : CLASS_INFINITY;
      else if (biased == 0)
        kind = CLASS_ZERO;
      else begin
        kind = CLASS_FINITE;
        significand = {16'h0, 1'b1, bits[6:0]};
        exponent = biased - 134;
      end
    endfunction

    static function void decode_fp32(input logic [31:0] bits, output int kind, output bit sign,
                                     output logic [23:0] significand, output int exponent);
      int biased;
      sign = bits[31];
      biased = int'(bits[30:23]);
      significand = '0;
      exponent = 0;
      if (biased == 255)
        kind = (bits[22:0] != 0) ? CLASS_NAN : CLASS_INFINITY;
      else if (biased == 0)
        kind = CLASS_ZERO;
      else begin
        kind = CLASS_FINITE;
        significand = {1'b1, bits[22:0]};
        exponent = biased - 150;
      end
    endfunction

    static function bit is_zero_bf16(input logic [15:0] bits);
      return bits[14:0] == 0;
    endfunction

    // EXACT PRODUCT
    static function void multiply(input logic [15:0] left, input logic [15:0] right, output int kind,
                                  output bit sign, output logic [23:0] significand, output int exponent);
      int left_kind, right_kind, left_exponent, right_exponent;
      bit left_sign, right_sign;
      logic [23:0] left_significand, right_significand;
      decode_bf16(left, left_kind, left_sign, left_significand, left_exponent);
      decode_bf16(right, right_kind, right_sign, right_significand, right_exponent);
      sign = left_sign ^ right_sign;
      significand = '0;
      exponent = 0;
      if (left_kind == CLASS_NAN || right_kind == CLASS_NAN)
        kind = CLASS_NAN;
      else if (left_kind == CLASS_INFINITY || right_kind == CLASS_INFINITY)
        kind = (left_kind == CLASS_ZERO || right_kind == CLASS_ZERO) ? CLASS_NAN : CLASS_INFINITY;
      else if (left_kind == CLASS_ZERO || right_kind == CLASS_ZERO)
        kind = CLASS_ZERO;
      else begin
        kind = CLASS_FINITE;
        significand = left_significand * right_significand;
        exponent = left_exponent + right_exponent;
      end
    endfunction

    // SINGLE ROUNDING
    // The magnitude is rounded once to 24 bits, nearest even, and only then held to the FP32 range.
    static function logic [31:0] round_fixed(input bit sign, input fixed_t magnitude, input int top);
      int leading;
      int shift;
      int exponent;
      logic [24:0] kept;
      bit round_bit;
      bit sticky;
      fixed_t below;

      leading = -1;
      for (int bit_index = top; bit_index >= 0; bit_index--)
        if (magnitude[bit_index]) begin
          leading = bit_index;
          break;
        end

      // Anything under 24 bits of this window lies far below 2^-126.
      if (leading < 24)
        return {sign, 31'h0};

      shift = leading - 23;
      kept = {1'b0, 24'(magnitude >> shift)};
      round_bit = magnitude[shift-1];
      sticky = 1'b0;
      if (shift > 1) begin
        below = magnitude << (FIXED_WIDTH - shift + 1);
        sticky = below != 0;
      end
      if (round_bit && (sticky || kept[0]))
        kept = kept + 1;
      if (kept[24]) begin
        kept = kept >> 1;
        shift = shift + 1;
      end

      exponent = shift - FIXED_OFFSET + 23;
      if (exponent > 127)
        return {sign, 8'hFF, 23'h0};
      if (exponent < -126)
        return {sign, 31'h0};
      return {sign, 8'(exponent + 127), kept[22:0]};
    endfunction

    // ACCUMULATE STEP
    static function logic [31:0] multiply_add(input logic [31:0] accumulator, input logic [15:0] weight0,
                                              input logic [15:0] activation0, input logic [15:0] weight1,
                                                 input logic [15:0] activation1);
      int kind [3];
      bit sign [3];
      logic [23:0] significand [3];
      int exponent [3];
      bit positive_infinity;
      bit negative_infinity;
      bit all_negative_zero;
      bit any_finite;
      fixed_t total;
      fixed_t term;
      int top;

      decode_fp32(accumulator, kind[0], sign[0], significand[0], exponent[0]);
      multiply(weight0, activation0, kind[1], sign[1], significand[1], exponent[1]);
      multiply(weight1, activation1, kind[2], sign[2], significand[2], exponent[2]);

      positive_infinity = 1'b0;
      negative_infinity = 1'b0;
      all_negative_zero = 1'b1;
      any_finite = 1'b0;
      for (int operand = 0; operand < 3; operand++) begin
        if (kind[operand] == CLASS_NAN)
          return CANONICAL_NAN;
        if (kind[operand] == CLASS_INFINITY) begin
          if (sign[operand])
            negative_infinity = 1'b1;
          else
            positive_infinity = 1'b1;
        end
        if (kind[operand] != CLASS_ZERO || !sign[operand])
          all_negative_zero = 1'b0;
        if (kind[operand] == CLASS_FINITE)
          any_finite = 1'b1;
      end
      if (positive_infinity && negative_infinity)
        return CANONICAL_NAN;
      if (positive_infinity)
        return 32'h7F80_0000;
      if (negative_infinity)
        return 32'hFF80_0000;

      // EXACT SUM
      total = '0;
      top = 0;
      if (any_finite) begin
        for (int operand = 0; operand < 3; operand++)
          if (kind[operand] == CLASS_FINITE) begin
            term = fixed_t'(significand[operand]) << (exponent[operand] + FIXED_OFFSET);
            total = sign[operand] ? total - term : total + term;
            if (exponent[operand] + FIXED_OFFSET + 25 > top)
              top = exponent[operand] + FIXED_OFFSET + 25;
          end
        if (top > FIXED_WIDTH - 2)
          top = FIXED_WIDTH - 2;
        if (total[FIXED_WIDTH-1])
          return round_fixed(1'b1, -total, top);
        if (total != 0)
          return round_fixed(1'b0, total, top);
      end

      // An exact zero is +0 unless all three operands are -0.
      return all_negative_zero ? NEGATIVE_ZERO : POSITIVE_ZERO;
    endfunction

  endclass

endpackage
