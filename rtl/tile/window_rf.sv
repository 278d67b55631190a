// Window register file
module window_rf #(
  parameter int PORTS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               write_valid,
  input  logic [63:0]        write_data,

  input  logic [8*PORTS-1:0] read_select,
  output logic [8*PORTS-1:0] read_data
);

  logic        write_half_q;
  (* keep *) logic [7:0] read_half_q;
  logic [1:0]  half_clock;
  logic [63:0] half0_q;
  logic [63:0] half1_q;
  logic [63:0] read_half_data;

  // Alternate the halves, lower half first, and read the one written last.
  // The read half is held once per byte lane to keep its fan-out off the read path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half_q <= 1'b0;
      read_half_q <= '0;
    end else if (write_valid) begin
      write_half_q <= !write_half_q;
      read_half_q <= {8{write_half_q}};
    end
  end

  // Clock each half only in its own write cycles
  clock_gate u_gate_half0 (
    .clk         (clk),
    .enable      (write_valid && !write_half_q),
    .test_enable (scan_en),
    .gated_clock (half_clock[0])
  );

  clock_gate u_gate_half1 (
    .clk         (clk),
    .enable      (write_valid && write_half_q),
    .test_enable (scan_en),
    .gated_clock (half_clock[1])
  );

  always_ff @(posedge half_clock[0]) begin
    half0_q <= write_data;
  end

  always_ff @(posedge half_clock[1]) begin
    half1_q <= write_data;
  end

  // Select the half once for all ports, so that each byte flop drives a single load.
  // Each port then picks its byte with the one-hot offset from its PE's active block,
  // which together make the 16:1 read by {half, offset}.
  always_comb begin
    for (int offset = 0; offset < 8; offset++) begin
      read_half_data[8*offset +: 8] = read_half_q[offset] ? half1_q[8*offset +: 8] : half0_q[8*offset +: 8];
    end
  end

  always_comb begin
    read_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int offset = 0; offset < 8; offset++) begin
        read_data[8*port +: 8] |= read_half_data[8*offset +: 8] & {8{read_select[8*port + offset]}};
      end
    end
  end

endmodule
