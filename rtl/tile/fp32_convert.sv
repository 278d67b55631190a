// FP32 converter
module fp32_convert (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        convert_load,
  input  logic        result_load,
  input  logic [47:0] sum,
  input  logic        nan,

  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  logic        convert_clock;
  logic        result_clock;

  logic [47:0] magnitude;
  logic [5:0]  leading_zeros;

  logic [47:0] magnitude_q;
  (* keep *) logic [1:0][5:0] leading_zeros_q;
  logic        negative_q;
  logic        zero_q;
  logic        nan_q;

  logic [47:0] shifted [7];
  logic [46:0] normalized;
  logic        round_up;
  logic [7:0]  exponent;
  logic [30:0] rounded;
  logic [31:0] result_q;

  // Take the magnitude and count its leading zeros
  assign magnitude = sum[47] ? -sum : sum;

  always_comb begin
    leading_zeros = 6'd0;
    for (int position = 0; position < 48; position++) begin
      if (magnitude[position]) begin
        leading_zeros = 6'(47 - position);
      end
    end
  end

  clock_gate u_gate_convert (
    .clk         (clk),
    .enable      (convert_load),
    .test_enable (scan_en),
    .gated_clock (convert_clock)
  );

  always_ff @(posedge convert_clock) begin
    magnitude_q <= magnitude;
    leading_zeros_q <= {2{leading_zeros}};
    negative_q <= sum[47];
    zero_q <= sum == 48'd0;
    nan_q <= nan;
  end

  // Normalize in six shift steps.
  // The count is held twice, each copy steering half of the bits, to keep its fan-out low.
  always_comb begin
    shifted[0] = magnitude_q;
    for (int step = 0; step < 6; step++) begin
      for (int position = 0; position < 48; position++) begin
        if (leading_zeros_q[position / 24][step] && position >= 2 ** step) begin
          shifted[step + 1][position] = shifted[step][position - 2 ** step];
        end else if (leading_zeros_q[position / 24][step]) begin
          shifted[step + 1][position] = 1'b0;
        end else begin
          shifted[step + 1][position] = shifted[step][position];
        end
      end
    end
  end

  assign normalized = shifted[6][46:0];

  // Round to nearest, ties to even.
  // The sum's LSB is 2^-18, so a leading one at bit 47 - z has the biased exponent 156 - z.
  // A carry out of the rounded mantissa moves into the exponent.
  assign round_up = normalized[23] && (normalized[24] || |normalized[22:0]);
  assign exponent = 8'd156 - {2'b0, leading_zeros_q[0]};
  assign rounded = {exponent, normalized[46:24]} + {30'd0, round_up};

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (nan_q) begin
      result_q <= QUIET_NAN;
    end else if (zero_q) begin
      result_q <= 32'd0;
    end else begin
      result_q <= {negative_q, rounded};
    end
  end

  assign result = result_q;

endmodule
