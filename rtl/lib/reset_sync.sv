// Reset synchronizer of two stages
//
// The raw active-low reset is sampled by two flip-flops without a reset of
// their own, so the output falls two or three edges after rst_n falls and
// rises two edges after it rises. Test mode bypasses both stages.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
