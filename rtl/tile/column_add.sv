// Column sum adder
module column_add (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load,
  input  logic [39:0] partial_sum,
  input  logic [39:0] partial_carry,
  input  logic        partial_nan,

  output logic [39:0] column_sum,
  output logic        column_nan
);

  logic        sum_clock;
  logic [39:0] column_sum_q;
  logic        column_nan_q;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  // Resolve the carry-save column sum, which always fits 40 bits
  always_ff @(posedge sum_clock) begin
    column_sum_q <= partial_sum + partial_carry;
    column_nan_q <= partial_nan;
  end

  assign column_sum = column_sum_q;
  assign column_nan = column_nan_q;

endmodule
