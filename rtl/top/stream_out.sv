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
// result_ready arrives late in the cycle, so every register that it steers
// takes its next value for both values of result_ready, and result_ready only
// selects between the two. The output data register's clock is gated by
// registers alone (empty, or a beat held or arriving): a clock gate fires about
// 100 ps before the flip-flops behind it and wants its enable 50 ps ahead of
// that, which a late result_ready cannot meet. An arriving beat is always
// written into the skid entry that the write pointer names (free whenever a
// beat arrives, by readout's count).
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
  logic         skid_occupied;
  logic         output_load;
  logic         output_clock;
  logic [127:0] next_data;
  logic [127:0] kept_data;

  // next control state with the output register held or taken
  logic         valid_held;
  logic         valid_taken;
  logic [1:0]   count_held;
  logic [1:0]   count_taken;
  logic         write_held;
  logic         write_taken;
  logic         read_held;
  logic         read_taken;

  assign skid_occupied = (skid_count != 2'd0);

  // A held output register frees only when it is empty
  // A beat enters the skid only while the output register holds one, so an
  // empty output register has an empty skid and takes an arriving beat itself.
  always_comb begin
    valid_held = output_valid;
    count_held = skid_count;
    write_held = skid_write;
    read_held  = skid_read;
    if (!output_valid) begin
      valid_held = in_valid;
    end else if (in_valid) begin
      count_held = skid_count + 2'd1;
      write_held = ~skid_write;
    end
  end

  // A taken output register is free
  always_comb begin
    valid_taken = skid_occupied | in_valid;
    count_taken = skid_count;
    write_taken = skid_write;
    read_taken  = skid_read;
    if (skid_occupied) begin
      count_taken = skid_count - 2'd1 + (in_valid ? 2'd1 : 2'd0);
      read_taken  = ~skid_read;
      if (in_valid)
        write_taken = ~skid_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_count   <= 2'd0;
      skid_write   <= 1'b0;
      skid_read    <= 1'b0;
    end else begin
      output_valid <= result_ready ? valid_taken : valid_held;
      skid_count   <= result_ready ? count_taken : count_held;
      skid_write   <= result_ready ? write_taken : write_held;
      skid_read    <= result_ready ? read_taken : read_held;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      skid[skid_write] <= in_data;
  end

  // output register
  // A held register keeps a valid beat and takes the next one when empty.
  assign next_data   = skid_occupied ? skid[skid_read] : in_data;
  assign kept_data   = output_valid ? output_data : next_data;
  assign output_load = ~output_valid | skid_occupied | in_valid;

  clock_gate u_o_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock)
    output_data <= result_ready ? next_data : kept_data;

  assign count        = output_valid + skid_count;
  assign result_valid = output_valid;
  assign result_data  = output_data;

endmodule
