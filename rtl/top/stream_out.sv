// Result stream register at the north edge
//
// result_valid and result_data come straight from the output register. Behind
// it a skid buffer of two entries takes the beats that arrive while the output
// register is held. With the beat in flight from staging, these three entries
// let readout run at one beat a cycle although it cannot see result_ready in
// the cycle it reads. count is the number of beats held (output register and
// skid), which readout counts against the three entries. A beat arriving while
// the skid is empty and the output register is free goes straight to the
// output register.
//
// result_ready arrives late in the cycle, so it does not fan out to the data:
// the output data register's clock is gated by "free" (empty or taken), and
// an arriving beat is always written into the skid entry that the write
// pointer names (free whenever a beat arrives, by readout's count). Only the
// gate's enable and a few control flip-flops see result_ready.
module stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic [1:0]   count,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data
);

  logic         o_valid;
  logic [127:0] o_data;
  logic [127:0] skid [2];
  logic [1:0]   s_count;
  logic         s_wr;
  logic         s_rd;
  logic         o_free;
  logic         s_any;
  logic         push;
  logic         pop;
  logic         o_clk;

  assign o_free = ~o_valid | result_ready;
  assign s_any  = (s_count != 2'd0);
  assign pop    = o_free & s_any;
  assign push   = in_valid & ~(o_free & ~s_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      s_count <= 2'd0;
      s_wr    <= 1'b0;
      s_rd    <= 1'b0;
    end else begin
      if (o_free)
        o_valid <= s_any | in_valid;
      s_count <= s_count + (push ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);
      if (push)
        s_wr <= ~s_wr;
      if (pop)
        s_rd <= ~s_rd;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      skid[s_wr] <= in_data;
  end

  clock_gate u_o_gate (
    .clk         (clk),
    .enable      (o_free),
    .test_enable (scan_en),
    .gated_clock (o_clk)
  );

  always_ff @(posedge o_clk)
    o_data <= s_any ? skid[s_rd] : in_data;

  assign count        = o_valid + s_count;
  assign result_valid = o_valid;
  assign result_data  = o_data;

endmodule
