// Four-state reset check: no control output is unknown once both resets have acted
`timescale 1ns/1ps
module reset_x_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  always #0.4069 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  `include "checks/lewisia_zre_idle.svh"

  // Each reset at its minimum length, from an unknown state
  int unknown = 0;

  task automatic sample(string when);
    logic [3:0] control;
    control = {trig_ready, rep0_tvalid, rep1_tvalid, ring_out_valid};
    if ($isunknown(control)) begin
      $display("unknown control output %s: trig_ready=%b rep0_tvalid=%b rep1_tvalid=%b ring_out_valid=%b",
               when, trig_ready, rep0_tvalid, rep1_tvalid, ring_out_valid);
      unknown++;
    end
  endtask

  initial begin
    repeat (32) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;

    // Outputs settle within eight cycles of each domain after release
    repeat (8) @(posedge ring_clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      sample($sformatf("in clk cycle %0d after release", cycle));
    end

    if (unknown == 0) begin
      $display("reset check: passed");
    end else begin
      $display("reset check: FAILED, %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
