// Beats held back by the correction units
// Counts the cycles in which a resampler offers a beat that its channel's correction unit does
// not take, which happens only when beats come closer together than the unit's 7 cycles. The
// run fails if no beat was ever held back, since then the unit's hold path went unexercised.
module correction_hold;

  int held [2];
  int taken [2];

  always @(posedge lewisia_zre_tb.dut.clk) begin
    if (lewisia_zre_tb.dut.u_channel0.u_correction.in_valid) begin
      if (lewisia_zre_tb.dut.u_channel0.u_correction.in_ready) taken[0]++;
      else held[0]++;
    end
    if (lewisia_zre_tb.dut.u_channel1.u_correction.in_valid) begin
      if (lewisia_zre_tb.dut.u_channel1.u_correction.in_ready) taken[1]++;
      else held[1]++;
    end
  end

  final begin
    $display("correction hold: channel 0 took %0d beats and held one back for %0d cycles, channel 1 took %0d and held for %0d",
             taken[0], held[0], taken[1], held[1]);
    if (held[0] == 0 || held[1] == 0) begin
      $error("correction hold: a channel never held a beat back");
    end else begin
      $display("correction hold: passed");
    end
  end

endmodule
