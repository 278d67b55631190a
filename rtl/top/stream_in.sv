// Registered input buffer of one stream at the north edge
//
// ready is a flip-flop: it is high in a cycle only if the consumer said, in
// the cycle before, that a beat may be taken (allow). The consumer gives allow
// only when this register is empty or is emptied at the edge that would take
// the new beat, and it never stalls a beat, so no skid entry is needed and a
// beat taken at edge n is in out_data from cycle n + 1 on. The data register's
// clock is gated by the take itself (valid and ready), so the stream's late
// valid reaches one clock gate rather than the data enables, and the data hold
// until the next beat. Side information (the beat's place, from the consumer)
// is stored with the beat. ready and out_valid are cleared by the compute
// reset.
module stream_in #(
  parameter int WIDTH      = 256,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,
  input  logic [SIDE_WIDTH-1:0] in_side,

  input  logic                  allow,
  input  logic                  out_pop,
  output logic                  fire,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  output logic [SIDE_WIDTH-1:0] out_side
);

  logic ready_q;
  logic valid_q;
  logic data_clock;

  assign fire     = in_valid & ready_q;
  assign in_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= allow;
      if (fire)
        valid_q <= 1'b1;
      else if (out_pop)
        valid_q <= 1'b0;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= in_data;
    out_side <= in_side;
  end

  assign out_valid = valid_q;

endmodule
