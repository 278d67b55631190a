// Wragby-SSA bench reference
package ssa_ref_pkg;

  localparam longint SUM_MAX = 64'sh0000_7FFF_FFFF_FFFF;
  localparam longint SUM_MIN = -64'sh0000_8000_0000_0000;
  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  // E4M3 arithmetic

  function automatic bit fp8_is_nan(input logic [7:0] code);
    return code[6:0] == 7'h7F;
  endfunction

  // exact product in units of 2^-18, NaN reported apart
  function automatic longint fp8_product(input logic [7:0] a, input logic [7:0] b);
    longint magnitude;
    int significand_a, significand_b, exponent_a, exponent_b;
    significand_a = (a[6:3] == 4'd0) ? int'(a[2:0]) : 8 + int'(a[2:0]);
    significand_b = (b[6:3] == 4'd0) ? int'(b[2:0]) : 8 + int'(b[2:0]);
    exponent_a = (a[6:3] == 4'd0) ? 1 : int'(a[6:3]);
    exponent_b = (b[6:3] == 4'd0) ? 1 : int'(b[6:3]);
    magnitude = longint'(significand_a * significand_b) << (exponent_a + exponent_b - 2);
    return (a[7] ^ b[7]) ? -magnitude : magnitude;
  endfunction

  function automatic longint saturate(input longint value);
    if (value > SUM_MAX) return SUM_MAX;
    if (value < SUM_MIN) return SUM_MIN;
    return value;
  endfunction

  function automatic logic [31:0] fp32_bits(input longint sum, input bit nan);
    logic [63:0] magnitude, significand, remainder, half;
    int width, shift;
    bit sign;
    if (nan) return FP32_NAN;
    if (sum == 0) return 32'h0;
    sign = sum < 0;
    magnitude = sign ? -sum : sum;
    width = 0;
    for (int index = 0; index < 64; index++)
      if (magnitude[index]) width = index + 1;

    // round to 24 significant bits, ties to even
    shift = width - 24;
    if (shift > 0) begin
      significand = magnitude >> shift;
      remainder = magnitude & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && significand[0])) significand++;
      if (significand[24]) begin
        significand = significand >> 1;
        shift++;
      end
    end else begin
      significand = magnitude << (-shift);
    end
    return {sign, 8'(shift - 18 + 23 + 127), significand[22:0]};
  endfunction

  // PE sum over one activation block
  function automatic longint pe_sum(input logic [43:0] block, input logic [63:0] window, output bit nan);
    longint total;
    logic [7:0] value, activation;
    total = 0;
    nan = 0;
    for (int index = 0; index < 4; index++) begin
      value = block[8*index +: 8];
      activation = window[8*block[32 + 3*index +: 3] +: 8];
      if (fp8_is_nan(value) || fp8_is_nan(activation)) nan = 1;
      else total += fp8_product(value, activation);
    end
    return total;
  endfunction

  function automatic logic [43:0] make_block(input logic [31:0] values, input logic [11:0] offsets);
    return {offsets, values};
  endfunction

  // hash of all products of one first operand, as the model writes it
  function automatic logic [63:0] product_hash(input logic [7:0] a);
    logic [63:0] hash, word;
    hash = 0;
    for (int b = 0; b < 256; b++) begin
      if (fp8_is_nan(a) || fp8_is_nan(8'(b))) word = 64'd1 << 40;
      else word = 64'(fp8_product(a, 8'(b))) & ((64'd1 << 40) - 1);
      hash = hash * 64'h0000_0100_0000_01B3 + word;
    end
    return hash;
  endfunction

  // reproducible random numbers, equal in every simulator

  function automatic logic [63:0] next_state(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic logic [63:0] seed_state(input int seed);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0001_0000_01B3);
    if (state == 0) state = 64'h1;
    for (int index = 0; index < 8; index++) state = next_state(state);
    return state;
  endfunction

endpackage
