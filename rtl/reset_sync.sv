// ----------------------------------------------------------------------------
// reset_sync.sv   Three-stage reset synchronizer
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_early,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  // Assertion is synchronous too, because the kit's scan flops have no reset pin
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  assign rst_early = ~stage2_n;
  assign rst       = ~stage3_n;

endmodule
