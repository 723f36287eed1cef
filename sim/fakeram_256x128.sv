// Simulation model of the 256x128 history macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // A write replaces the word, where the kit's model ORs it into the old one. The read
  // port is undefined after a write cycle, so a design that relies on it fails in simulation.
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
