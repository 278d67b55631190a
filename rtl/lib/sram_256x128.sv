// 256 x 128 single-port SRAM: wrapper of the fakeram_256x128 macro
//
// One cycle from address to read data. A write replaces the word; the read
// data of a write cycle, or of a cycle with ce low, is undefined.
module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
