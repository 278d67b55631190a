// Behavioral simulation model of the ASAP7 kit macro fakeram_256x128
// (256 words of 128 bits, single port), written for Wragby-SSA.
//
// - All inputs are sampled at the rising edge of clk.
// - ce_in high, we_in high: the word at addr_in is replaced by wd_in.
// - ce_in high, we_in low: rd_out holds the word at addr_in from this edge
//   until the next edge (one cycle from address to data).
// - The Liberty view gives an unconditional clk -> rd_out arc and says nothing
//   of the output while the macro is idle or writing, so rd_out is unknown
//   after every edge that is not a read.
// - An unknown enable, write enable or address at an enabled edge corrupts
//   the whole array.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer     k;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (k = 0; k < 256; k = k + 1)
          mem[k] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= {128{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else begin
      for (k = 0; k < 256; k = k + 1)
        mem[k] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
  end

endmodule
