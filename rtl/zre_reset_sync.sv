// Reset synchronizer, active-low in and out, bypassed from the pin in test mode
module zre_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // Plain flops with a synchronous path, because ASAP7 has no scan flop with an
  // asynchronous clear. Assertion therefore also takes two edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  // The bypass mux is made of kit cells. Left to synthesis, it gained a consensus term
  // that let the raw reset reach the logic with test_mode low.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_sync_n)
  );

endmodule
