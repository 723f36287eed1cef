// Reset synchronizer, active-low in and out, bypassed from the pin in test mode
module zre_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Plain flops with a synchronous path, because ASAP7 has no scan flop with an
  // asynchronous clear. Assertion therefore also takes two edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
