// Fabric reset taken one edge late by some of the AHB-Lite slave's flip-flops
//
// hresetn may fall at any time. A fall shortly before an hclk edge reaches the
// slave's flip-flops over paths of different delay, so at that edge some take
// their reset value and the others the value that they would take with hresetn
// high. An RTL simulation gives every flip-flop the reset at the same edge, so
// the ports cannot show the difference.
//
// This model stands in for the different delays. While the bench's
// tear_enable is set, it makes the first hclk edge after each fall of hresetn
// a torn one: each bit of every flip-flop of u_ahb that hresetn resets takes,
// with even odds, the value that it would have taken with hresetn still high.
// A shadow copy of the slave, with the same inputs and a reset held high over
// that one edge, gives those values. Each torn bit is forced from just after
// the edge to the falling edge, and then keeps its value until the next edge,
// which takes the reset at every flip-flop (hresetn stays low for at least one
// hclk cycle). The shadow is reset there too, and from then on equals the slave
// again. The bench's test reset_fabric_edges sets tear_enable.
module fabric_reset_tear (
  input logic        hclk,
  input logic        hresetn,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic        ahb_hready,
  input logic [31:0] ahb_hwdata,
  input logic        in_reset,
  input logic        command_idle,
  input logic        answer_valid,
  input logic        answer_ok,
  input logic [1:0]  status_queued,
  input logic [15:0] status_done
);
  timeunit 1ns;
  timeprecision 1ps;

  `define TEAR_SLAVE wragby_ssa_tb.dut.u_ahb

  bit armed = 0;
  int unsigned state = 32'h1234_5678;
  logic hresetn_late;

  assign hresetn_late = hresetn | armed;

  // outputs of the shadow, which drive nothing
  logic [31:0] shadow_hrdata;
  logic        shadow_hreadyout;
  logic        shadow_hresp;
  logic        shadow_start;
  logic [4:0]  shadow_pairs;
  logic        shadow_dense;
  logic        shadow_clear;
  logic        shadow_drain;
  logic [15:0] shadow_tiles;

  ahb_regs u_shadow (
    .hclk          (hclk),
    .hresetn       (hresetn_late),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (shadow_hrdata),
    .ahb_hreadyout (shadow_hreadyout),
    .ahb_hresp     (shadow_hresp),
    .in_reset      (in_reset),
    .command_idle  (command_idle),
    .command_start (shadow_start),
    .command_pairs (shadow_pairs),
    .command_dense (shadow_dense),
    .command_clear (shadow_clear),
    .command_drain (shadow_drain),
    .command_tiles (shadow_tiles),
    .answer_valid  (answer_valid),
    .answer_ok     (answer_ok),
    .status_queued (status_queued),
    .status_done   (status_done)
  );

  initial begin
    $display("reset tear model: bound in %m");
    wragby_ssa_tb.tear_model_present = 1;
  end

  // one draw of a 32-bit xorshift generator
  function automatic logic [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // the draws follow the bench's seed
  always @(negedge hresetn)
    if (wragby_ssa_tb.tear_enable) begin
      if (wragby_ssa_tb.tear_count == 0) state = 32'h1234_5678 ^ (32'(wragby_ssa_tb.seed) * 32'h9E37_79B9);
      armed = 1;
    end

  // The value that each torn flip-flop is held at, from just after the edge to the falling edge
  logic [2:0]  hold_phase;
  logic [2:0]  hold_data_phase_addr;
  logic        hold_ahb_hreadyout;
  logic        hold_ahb_hresp;
  logic [5:0]  hold_layer_pairs;
  logic        hold_layer_dense;
  logic        hold_layer_clear;
  logic        hold_layer_drain;
  logic [15:0] hold_tiles;
  logic        hold_command_waited;

  string late_bits;
  logic [31:0] mask;

  // Each bit from the shadow (late) or the slave (reset), with even odds
  `define TEAR(NAME) \
    mask = draw(); \
    hold_``NAME = (u_shadow.NAME & mask[$bits(hold_``NAME)-1:0]) | (`TEAR_SLAVE.NAME & ~mask[$bits(hold_``NAME)-1:0]); \
    if (hold_``NAME !== `TEAR_SLAVE.NAME) late_bits = $sformatf("%s %s=%b", late_bits, `"NAME`", hold_``NAME); \
    force `TEAR_SLAVE.NAME = type(`TEAR_SLAVE.NAME)'(hold_``NAME);

  always @(posedge hclk) begin
    if (armed) begin
      armed <= 0;
      #0.001;
      late_bits = "";
      `TEAR(phase)
      `TEAR(data_phase_addr)
      `TEAR(ahb_hreadyout)
      `TEAR(ahb_hresp)
      `TEAR(layer_pairs)
      `TEAR(layer_dense)
      `TEAR(layer_clear)
      `TEAR(layer_drain)
      `TEAR(tiles)
      `TEAR(command_waited)
      wragby_ssa_tb.tear_count++;
      $display("reset tear model: edge at %0.3f ns torn, late bits:%s", $realtime - 0.001, late_bits == "" ? " none" : late_bits);
      @(negedge hclk);
      release `TEAR_SLAVE.phase;
      release `TEAR_SLAVE.data_phase_addr;
      release `TEAR_SLAVE.ahb_hreadyout;
      release `TEAR_SLAVE.ahb_hresp;
      release `TEAR_SLAVE.layer_pairs;
      release `TEAR_SLAVE.layer_dense;
      release `TEAR_SLAVE.layer_clear;
      release `TEAR_SLAVE.layer_drain;
      release `TEAR_SLAVE.tiles;
      release `TEAR_SLAVE.command_waited;
    end
  end

  `undef TEAR
  `undef TEAR_SLAVE
endmodule

bind wragby_ssa fabric_reset_tear u_reset_tear (
  .hclk          (hclk),
  .hresetn       (hresetn),
  .ahb_hsel      (ahb_hsel),
  .ahb_haddr     (ahb_haddr),
  .ahb_htrans    (ahb_htrans),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_hsize     (ahb_hsize),
  .ahb_hready    (ahb_hready),
  .ahb_hwdata    (ahb_hwdata),
  .in_reset      (fabric_in_reset),
  .command_idle  (fabric_command_idle),
  .answer_valid  (fabric_answer_valid),
  .answer_ok     (fabric_answer_ok),
  .status_queued (fabric_queued),
  .status_done   (fabric_done)
);
