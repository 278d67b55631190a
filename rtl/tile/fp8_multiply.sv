// FP8 E4M3 multiplier
module fp8_multiply (
  input  logic [7:0] activation,

  input  logic       weight_sign,
  input  logic [3:0] weight_significand,
  input  logic [5:0] weight_triple,
  input  logic [4:0] weight_shift,
  input  logic       weight_nan,

  output logic       product_sign,
  output logic [7:0] product_significand,
  output logic [4:0] product_shift,
  output logic       product_nan
);

  logic       normal;
  logic [3:0] significand;
  logic [4:0] exponent;
  logic [5:0] partial_low;
  logic [5:0] partial_high;

  // Decode the activation as significand times 2^(max(e, 1) - 10)
  assign normal = |activation[6:3];
  assign significand = {normal, activation[2:0]};
  assign exponent = {1'b0, activation[6:4], activation[3] | !normal};

  // Multiply by radix-4 digits of the activation.
  // Each digit picks 0, 1, 2 or 3 times the weight, 3 times being held with the active block,
  // so that one 6-bit add is left in this stage.
  always_comb begin
    case (significand[1:0])
      2'd0: partial_low = 6'd0;
      2'd1: partial_low = {2'b0, weight_significand};
      2'd2: partial_low = {1'b0, weight_significand, 1'b0};
      default: partial_low = weight_triple;
    endcase
    case (significand[3:2])
      2'd0: partial_high = 6'd0;
      2'd1: partial_high = {2'b0, weight_significand};
      2'd2: partial_high = {1'b0, weight_significand, 1'b0};
      default: partial_high = weight_triple;
    endcase
  end

  assign product_significand = {partial_high + {2'b0, partial_low[5:2]}, partial_low[1:0]};

  // Add the exponents.
  // weight_shift holds max(e, 1) - 2 of the weight, so the sum is the product's
  // left shift onto the 2^-18 grid, from 0 to 28.
  assign product_sign = activation[7] ^ weight_sign;
  assign product_shift = exponent + weight_shift;
  assign product_nan = weight_nan || activation[6:0] == 7'h7F;

endmodule
