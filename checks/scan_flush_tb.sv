// Scan flush: every chain shifts a random stream from scan_in to scan_out in shift mode
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 1000;
  localparam int CYCLES     = 2 * MAX_LENGTH + 200;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;

  // Both clocks at the shift period, ring_clk a quarter period behind
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  `include "checks/lewisia_zre_idle.svh"

  // Streams in and out, one bit a chain each shift cycle
  logic [CYCLES-1:0] sent     [CHAINS];
  logic [CYCLES-1:0] received [CHAINS];

  // Chain 15 shifts on ring_clk, the others on clk. Inputs change and outputs are
  // sampled on the falling edge of each chain's clock.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (chain == 15) begin
          @(negedge ring_clk);
        end else begin
          @(negedge clk);
        end
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end
  end

  // A chain of length n shows the bit sent n cycles earlier. The kit's scan flop has only
  // an inverted output, so the chain may invert, and both polarities are tried.
  initial begin
    int failures;
    failures = 0;
    repeat (CYCLES + 2) @(negedge ring_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      length = 0;
      inverted = 0;
      for (int n = 1; n <= MAX_LENGTH && length == 0; n++) begin
        for (int polarity = 0; polarity < 2 && length == 0; polarity++) begin
          logic match;
          match = 1'b1;
          for (int cycle = n; cycle < CYCLES; cycle++) begin
            if (received[chain][cycle] !== (sent[chain][cycle-n] ^ 1'(polarity))) begin
              match = 1'b0;
              break;
            end
          end
          if (match) begin
            length = n;
            inverted = polarity;
          end
        end
      end
      if (length == 0) begin
        $display("chain %0d: no flush of any length up to %0d", chain, MAX_LENGTH);
        failures++;
      end else begin
        $display("chain %0d: %0d flops%s", chain, length, inverted ? ", inverting" : "");
      end
    end
    if (failures == 0) begin
      $display("scan flush: passed");
    end else begin
      $display("scan flush: FAILED, %0d chains", failures);
    end
    $finish;
  end

endmodule
