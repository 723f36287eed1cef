// The block with its data inputs idle and its outputs on wires; the bench that includes it
// drives clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode and scan_in.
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
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);
