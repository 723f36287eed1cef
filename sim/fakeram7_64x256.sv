// Simulation model of the 64x256 coefficient macro, for our own runs
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  // The macro's output is not defined after a write, so show it as unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
