// Processing element
module pe #(
  parameter bit ADD_PARTIAL = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        shadow_write,
  input  logic [43:0] weight_block,
  input  logic        swap,

  output logic [31:0] read_select,
  input  logic [31:0] read_data,
  input  logic        read_valid,

  input  logic        sum_valid,
  input  logic [39:0] partial_sum_in,
  input  logic [39:0] partial_carry_in,
  input  logic        partial_nan_in,
  output logic [39:0] partial_sum,
  output logic [39:0] partial_carry,
  output logic        partial_nan
);

  logic        shadow_clock;
  logic        active_clock;
  logic        product_clock;
  logic        partial_clock;

  logic [43:0] shadow_q;

  logic [31:0] active_select_q;
  logic [15:0] active_significand_q;
  logic [23:0] active_triple_q;
  logic [19:0] active_shift_q;
  logic [3:0]  active_sign_q;
  logic [3:0]  active_nan_q;

  logic [3:0]  product_sign_q;
  logic [31:0] product_significand_q;
  logic [19:0] product_shift_q;
  logic [3:0]  product_nan_q;

  logic [3:0]  product_sign;
  logic [31:0] product_significand;
  logic [19:0] product_shift;
  logic [3:0]  product_nan;

  logic [39:0] aligned [4];
  logic [39:0] compressed_sum;
  logic [39:0] compressed_carry;
  logic        compressed_nan;

  logic [39:0] partial_sum_q;
  logic [39:0] partial_carry_q;
  logic        partial_nan_q;

  // Hold the next block in the shadow register
  clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_write),
    .test_enable (scan_en),
    .gated_clock (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow_q <= weight_block;
  end

  // Decode the shadow block into the active block at a swap.
  // The offsets become one-hot read selects, the significands gain their triples and the
  // exponents become the product's shift less the activation's, to keep this work out of
  // the read and multiply stage.
  clock_gate u_gate_active (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock) begin
    for (int value = 0; value < 4; value++) begin
      logic [3:0] significand;
      significand = {|shadow_q[8*value + 3 +: 4], shadow_q[8*value +: 3]};
      active_select_q[8*value +: 8] <= 8'b1 << shadow_q[32 + 3*value +: 3];
      active_significand_q[4*value +: 4] <= significand;
      active_triple_q[6*value +: 6] <= {1'b0, significand, 1'b0} + {2'b0, significand};
      active_shift_q[5*value +: 5] <= {1'b0, shadow_q[8*value + 4 +: 3], shadow_q[8*value + 3] | ~|shadow_q[8*value + 3 +: 4]} - 5'd2;
      active_sign_q[value] <= shadow_q[8*value + 7];
      active_nan_q[value] <= shadow_q[8*value +: 7] == 7'h7F;
    end
  end

  assign read_select = active_select_q;

  // Multiply the bytes read from the window
  for (genvar value = 0; value < 4; value++) begin : g_multiply
    fp8_multiply u_multiply (
      .activation          (read_data[8*value +: 8]),
      .weight_sign         (active_sign_q[value]),
      .weight_significand  (active_significand_q[4*value +: 4]),
      .weight_triple       (active_triple_q[6*value +: 6]),
      .weight_shift        (active_shift_q[5*value +: 5]),
      .weight_nan          (active_nan_q[value]),
      .product_sign        (product_sign[value]),
      .product_significand (product_significand[8*value +: 8]),
      .product_shift       (product_shift[5*value +: 5]),
      .product_nan         (product_nan[value])
    );
  end

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sign_q <= product_sign;
    product_significand_q <= product_significand;
    product_shift_q <= product_shift;
    product_nan_q <= product_nan;
  end

  // Align each product to a signed word with its LSB at 2^-18.
  // The 9-bit significand is negated before the shift, so that no carry-in is left over.
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      logic [8:0] magnitude;
      logic [8:0] term;
      magnitude = product_nan_q[value] ? 9'd0 : {1'b0, product_significand_q[8*value +: 8]};
      term = product_sign_q[value] ? -magnitude : magnitude;
      aligned[value] = {{31{term[8]}}, term} << product_shift_q[5*value +: 5];
    end
  end

  // Compress the products, and in row 1 the partial sum of row 0, to carry-save
  if (ADD_PARTIAL) begin : g_add_partial
    logic [39:0] level1_sum;
    logic [39:0] level1_carry;
    logic [39:0] level2_sum;
    logic [39:0] level2_carry;
    logic [39:0] level3_sum;
    logic [39:0] level3_carry;

    carry_save_adder #(.WIDTH(40)) u_csa_products (
      .a     (aligned[0]),
      .b     (aligned[1]),
      .c     (aligned[2]),
      .sum   (level1_sum),
      .carry (level1_carry)
    );

    carry_save_adder #(.WIDTH(40)) u_csa_partial (
      .a     (aligned[3]),
      .b     (partial_sum_in),
      .c     (partial_carry_in),
      .sum   (level2_sum),
      .carry (level2_carry)
    );

    carry_save_adder #(.WIDTH(40)) u_csa_merge (
      .a     (level1_sum),
      .b     (level1_carry),
      .c     (level2_sum),
      .sum   (level3_sum),
      .carry (level3_carry)
    );

    carry_save_adder #(.WIDTH(40)) u_csa_final (
      .a     (level3_sum),
      .b     (level3_carry),
      .c     (level2_carry),
      .sum   (compressed_sum),
      .carry (compressed_carry)
    );

    assign compressed_nan = |product_nan_q || partial_nan_in;
  end else begin : g_products_only
    logic [39:0] level1_sum;
    logic [39:0] level1_carry;
    logic        unused_partial;

    carry_save_adder #(.WIDTH(40)) u_csa_products (
      .a     (aligned[0]),
      .b     (aligned[1]),
      .c     (aligned[2]),
      .sum   (level1_sum),
      .carry (level1_carry)
    );

    carry_save_adder #(.WIDTH(40)) u_csa_final (
      .a     (level1_sum),
      .b     (level1_carry),
      .c     (aligned[3]),
      .sum   (compressed_sum),
      .carry (compressed_carry)
    );

    assign compressed_nan = |product_nan_q;
    assign unused_partial = ^{partial_sum_in, partial_carry_in, partial_nan_in};
  end

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_sum_q <= compressed_sum;
    partial_carry_q <= compressed_carry;
    partial_nan_q <= compressed_nan;
  end

  assign partial_sum = partial_sum_q;
  assign partial_carry = partial_carry_q;
  assign partial_nan = partial_nan_q;

  // Value of a product register entry on the 2^-18 grid
  function automatic logic [39:0] held_product(
    input logic       sign,
    input logic [7:0] significand,
    input logic [4:0] shift
  );
    logic [39:0] magnitude;
    magnitude = 40'(significand) << shift;
    return sign ? -magnitude : magnitude;
  endfunction

  // Exact product of an FP8 activation and an active weight on the 2^-18 grid
  function automatic logic [39:0] expected_product(
    input logic [7:0] activation,
    input logic       weight_sign,
    input logic [3:0] weight_significand,
    input logic [4:0] weight_shift
  );
    logic [3:0]  exponent;
    logic [39:0] activation_value;
    logic [39:0] weight_value;
    logic [39:0] magnitude;
    exponent = activation[6:3] == 4'd0 ? 4'd0 : activation[6:3] - 4'd1;
    activation_value = 40'({activation[6:3] != 4'd0, activation[2:0]}) << exponent;
    weight_value = 40'(weight_significand) << (weight_shift + 5'd1);
    magnitude = activation_value * weight_value;
    return activation[7] ^ weight_sign ? -magnitude : magnitude;
  endfunction

  // Check that the product register holds the products of the bytes read in the cycle before
  // The check starts once the PE has seen its reset: from a random start state the history that $past reads
  // is not defined until then, and rst_n reaches the tile through the top's distribution registers some
  // cycles after the top's own reset. The flag is simulation state for the assertion only.
  // synthesis translate_off
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  for (genvar value = 0; value < 4; value++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      read_valid |=>
        product_nan_q[value] == $past(active_nan_q[value] || read_data[8*value +: 7] == 7'h7F)
        && (product_nan_q[value]
            || held_product(product_sign_q[value], product_significand_q[8*value +: 8], product_shift_q[5*value +: 5])
               == $past(expected_product(read_data[8*value +: 8], active_sign_q[value],
                                         active_significand_q[4*value +: 4], active_shift_q[5*value +: 5]))));
  end
  // synthesis translate_on

endmodule
