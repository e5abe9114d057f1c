`timescale 1ns/1ps

// Reference arithmetic for the gemv_engine testbench

package gemv_engine_ref;

  // Weight code to its value, with the reserved code 10 read as zero
  function automatic int ternary(input logic [1:0] code);
    case (code)
      2'b01:   return 1;
      2'b11:   return -1;
      default: return 0;
    endcase
  endfunction

  function automatic bit bf16_special(input logic [15:0] value);
    return value[14:7] == 8'hFF;
  endfunction

  // Row sum times both scales, rounded once to nearest even
  function automatic logic [15:0] bf16_scale(input int row_sum, input logic [15:0] row_scale,
                                             input logic [15:0] vec_scale);
    logic sign;
    longint unsigned magnitude;
    longint unsigned kept;
    longint unsigned rest;
    longint unsigned half;
    int exponent;
    int top;
    int shift;

    if (bf16_special(row_scale) || bf16_special(vec_scale))
      return 16'h7FC0;

    // subnormal scales read as zero
    if (row_sum == 0 || row_scale[14:7] == 8'd0 || vec_scale[14:7] == 8'd0)
      return 16'h0000;

    // exact product as magnitude x 2^exponent
    sign = (row_sum < 0) ^ row_scale[15] ^ vec_scale[15];
    magnitude = longint'(row_sum < 0 ? -row_sum : row_sum);
    magnitude = magnitude * {57'd1, row_scale[6:0]} * {57'd1, vec_scale[6:0]};
    exponent = int'(row_scale[14:7]) + int'(vec_scale[14:7]) - 2 * 127 - 14;

    top = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (magnitude[bit_index])
        top = bit_index;

    // round to 8 significant bits
    if (top > 7) begin
      shift = top - 7;
      kept = magnitude >> shift;
      rest = magnitude & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 1;
      if (kept == 256) begin
        kept = 128;
        shift = shift + 1;
      end
      exponent = exponent + shift;
    end else begin
      kept = magnitude << (7 - top);
      exponent = exponent - (7 - top);
    end

    // the leading bit now weighs 2^(exponent + 7)
    exponent = exponent + 7;
    if (exponent < -126)
      return {sign, 15'h0000};
    if (exponent > 127)
      return {sign, 15'h7F80};
    return {sign, 8'(exponent + 127), kept[6:0]};
  endfunction

endpackage
