// ----------------------------------------------------------------------------
// sram_64x256.sv   Single-port 64x256 SRAM wrapper
// ----------------------------------------------------------------------------

module sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The macro draws its clock power on every edge, accessed or not, so its
  // clock stops in cycles without an access
  logic macro_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
