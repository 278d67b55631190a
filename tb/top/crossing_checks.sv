// Crossing checks of the top-level bench

// The status bank may change only at a clk edge with the status loop idle
// before it (sreq_c and sack_c low). A bank that moves while the hclk side can
// copy it still reads as one whole value in simulation, so the ports cannot
// show it. Each cycle with the loop busy counts as a check of the bench.
module status_bank_check (
  input logic        clk,
  input logic        sreq_c,
  input logic        sack_c,
  input logic [17:0] sbank_c
);
  timeunit 1ns;
  timeprecision 1ps;

  bit held = 0;
  logic [17:0] bank_before;
  int clk_cycle = 0;

  initial $display("crossing checks: status bank rule in %m");

  always @(negedge clk) begin
    clk_cycle++;
    if (held) begin
      wragby_ssa_tb.check_count++;
      if (sbank_c !== bank_before)
        wragby_ssa_tb.fail($sformatf("clk cycle %0d: status bank changed with the status loop busy: got %h, expected %h",
                                     clk_cycle, sbank_c, bank_before));
    end
    held = sreq_c === 1'b1 || sack_c === 1'b1;
    bank_before = sbank_c;
  end
endmodule

bind cdc_bridge status_bank_check u_status_bank_check (
  .clk     (clk),
  .sreq_c  (sreq_c),
  .sack_c  (sack_c),
  .sbank_c (sbank_c)
);
