// History SRAM wrapper (fakeram_256x128)
module zre_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro's clock pin draws its internal power on every edge, ce_in or not, so the
  // macro is clocked only in the cycles of its own accesses. The gate's test enable is held
  // low, so the macro sees the same edges in every mode.
  logic macro_clk;

  zre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

  // a clock edge in exactly the cycles of an access
`ifndef SYNTHESIS
  assert property (@(negedge clk) !$isunknown($past(enable)) |-> macro_clk == $past(enable))
    else $error("zre_sram_256x128: macro clock edge and access differ");
`endif

endmodule
