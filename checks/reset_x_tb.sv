// Four-state reset check: no control output is unknown once both resets have acted
`timescale 1ns/1ps
module reset_x_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trig_ready;
  logic        rep0_tvalid;
  logic        rep1_tvalid;
  logic        ring_out_valid;
  logic [31:0] rep0_tdata;
  logic [31:0] rep1_tdata;
  logic [31:0] ring_out_data;
  logic        rep0_tlast;
  logic        rep1_tlast;
  logic [15:0] scan_out;

  always #0.4069 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  lewisia_zre dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cap_tvalid     (1'b0),
    .cap_tuser      (1'b0),
    .cap_tdata      (32'd0),
    .trig_valid     (1'b0),
    .trig_data      (64'd0),
    .trig_ready     (trig_ready),
    .rep0_tvalid    (rep0_tvalid),
    .rep0_tready    (1'b1),
    .rep0_tdata     (rep0_tdata),
    .rep0_tlast     (rep0_tlast),
    .rep1_tvalid    (rep1_tvalid),
    .rep1_tready    (1'b1),
    .rep1_tdata     (rep1_tdata),
    .rep1_tlast     (rep1_tlast),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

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
