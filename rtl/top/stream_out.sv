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

  logic         output_valid;
  logic [127:0] output_data;
  logic [127:0] skid [2];
  logic [1:0]   skid_count;
  logic         skid_write;
  logic         skid_read;
  logic         output_free;
  logic         skid_occupied;
  logic         push;
  logic         pop;
  logic         output_clock;

  assign output_free   = ~output_valid | result_ready;
  assign skid_occupied = (skid_count != 2'd0);
  assign pop           = output_free & skid_occupied;
  assign push          = in_valid & ~(output_free & ~skid_occupied);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_count   <= 2'd0;
      skid_write   <= 1'b0;
      skid_read    <= 1'b0;
    end else begin
      if (output_free)
        output_valid <= skid_occupied | in_valid;
      skid_count <= skid_count + (push ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);
      if (push)
        skid_write <= ~skid_write;
      if (pop)
        skid_read <= ~skid_read;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      skid[skid_write] <= in_data;
  end

  clock_gate u_o_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock)
    output_data <= skid_occupied ? skid[skid_read] : in_data;

  assign count        = output_valid + skid_count;
  assign result_valid = output_valid;
  assign result_data  = output_data;

endmodule
