// Drain gather: the central register of the drain results
//
// The per-tile gather registers (in distribution) hold the 32 x COLUMNS bits of
// each tile's drain read. This register joins them into one staging row at the
// staging macros: output channel i x COLUMNS + c, column c of tile i, in bits
// 32(i x COLUMNS + c) + 31 : 32(i x COLUMNS + c). Bits above 256 x COLUMNS are
// zero. The row is written to output staging in the cycle it leaves here.
module drain_gather #(
  parameter int COLUMNS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [8*32*COLUMNS-1:0] gather_result,
  input  logic [7:0]              gather_valid,
  output logic                    row_valid,
  output logic [1023:0]           row_data
);

  localparam int ROW_WIDTH = 8 * 32 * COLUMNS;

  logic [ROW_WIDTH-1:0] row_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= |gather_valid;
  end

  always_ff @(posedge clk)
    row_q <= gather_result;

  if (ROW_WIDTH < 1024) begin : g_pad
    assign row_data = {{(1024 - ROW_WIDTH){1'b0}}, row_q};
  end else begin : g_full
    assign row_data = row_q;
  end

endmodule
