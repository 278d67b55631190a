// 64 x 256 single-port SRAM: wrapper of the fakeram7_64x256 macro
//
// One cycle from address to read data. A write replaces the word; the read
// data of a write cycle, or of a cycle with ce low, is undefined.
module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
