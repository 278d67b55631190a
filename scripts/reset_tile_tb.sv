// Reset from unknown state, compute tile
`timescale 1ns/1ps
module ssa_tile_reset_tb;
  localparam int WATCHED_CYCLES = 64;
  localparam int MAX_REPORTS = 20;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         window_valid = 1'b0;
  logic         window_swap = 1'b0;
  logic [63:0]  window_data0 = '0;
  logic [63:0]  window_data1 = '0;
  logic [2:0]   accum_pixel = '0;
  logic         accum_clear = 1'b0;
  logic         weight_valid = 1'b0;
  logic [2:0]   weight_pe = '0;
  logic [43:0]  weight_block = '0;
  logic         drain_valid = 1'b0;
  logic [2:0]   drain_pixel = '0;
  logic [127:0] drain_result;
  logic         drain_result_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  int unknowns = 0;
  int drains = 0;
  bit watching = 1'b0;

  ssa_tile dut (.*);

  // run clk at 666 ps
  always #0.333 clk = ~clk;

  // check the drain strobe at every edge
  always @(posedge clk) if (watching && $isunknown(drain_result_valid)) begin
    unknowns++;
    if (unknowns <= MAX_REPORTS) $display("reset: drain_result_valid is unknown (%b) at %0t ps", drain_result_valid, $realtime);
  end

  // count the drain results
  always @(posedge clk) if (watching && drain_result_valid === 1'b1) drains++;

  initial begin
    // hold the tile in reset from the unknown start
    $display("reset: every register starts unknown; rst_n asserted at 0 ps");
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    $display("reset: rst_n released at %0t ps; watching drain_result_valid", $realtime);
    watching = 1'b1;

    // read every pixel once, with no window write since the reset
    repeat (4) @(negedge clk);
    for (int pixel = 0; pixel < 8; pixel++) begin
      drain_valid = 1'b1;
      drain_pixel = 3'(pixel);
      @(negedge clk);
    end
    drain_valid = 1'b0;
    repeat (WATCHED_CYCLES) @(posedge clk);
    watching = 1'b0;

    $display("reset: %0d drain results seen for 8 drain reads", drains);
    if (drains != 8) begin
      unknowns++;
      $display("reset: expected 8 drain results");
    end
    if (unknowns > MAX_REPORTS) $display("reset: %0d more unknown values not listed", unknowns - MAX_REPORTS);
    if (unknowns == 0) $display("RESET CHECK PASS: drain_result_valid known in every cycle after reset");
    else $error("RESET CHECK FAIL: %0d unknown values", unknowns);
    $finish;
  end
endmodule
