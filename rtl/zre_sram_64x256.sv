// Coefficient SRAM, 64 rows of 256 bits
module zre_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Clocked only on its own accesses, as the history macros are
  logic macro_clk;

  zre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // a clock edge in exactly the cycles of an access
`ifndef SYNTHESIS
  assert property (@(negedge clk) !$isunknown($past(enable)) |-> macro_clk == $past(enable))
    else $error("zre_sram_64x256: macro clock edge and access differ");
`endif

endmodule
