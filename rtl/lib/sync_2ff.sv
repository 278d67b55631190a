// Two-stage synchronizer
//
// The first stage takes the foreign signal and feeds only the second stage.
// Neither stage has a reset, so nothing but the clock gates the chain.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
