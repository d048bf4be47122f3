// ----------------------------------------------------------------------------
// command_miter.sv   Mutant 9 against control_regs, with table_access
// ----------------------------------------------------------------------------

module command_miter
  import geneve_decap_pkg::*;
#(
  parameter bit FROM_RESET = 1'b1
) (
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_data,
  input  logic [31:0] counter_value,
  input  logic [63:0] option_bucket_rdata,
  input  logic [31:0] option_action_rdata,
  input  logic [63:0] vni_bank0_rdata,
  input  logic [63:0] vni_bank1_rdata
);

  // ==========================================================================
  // Start
  // ==========================================================================

  // With FROM_RESET the flops start anywhere and rst is held in the first
  // cycle. Without it every flop starts at zero, as in the sign-off's proof.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (FROM_RESET && !started) begin
      assume (rst);
    end
  end

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  logic [502:0] original_out;
  logic [502:0] mutant_out;
  logic         original_busy;
  logic         original_done;
  logic         original_cmd_done;

  command_path #(.MUTANT(1'b0)) u_original (
    .clk                (clk),
    .rst_early          (rst_early),
    .rst                (rst),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .counter_value      (counter_value),
    .option_bucket_rdata(option_bucket_rdata),
    .option_action_rdata(option_action_rdata),
    .vni_bank0_rdata    (vni_bank0_rdata),
    .vni_bank1_rdata    (vni_bank1_rdata),
    .outputs            (original_out),
    .request_busy       (original_busy),
    .request_done       (original_done),
    .table_cmd_done     (original_cmd_done)
  );

  command_path #(.MUTANT(1'b1)) u_mutant (
    .clk                (clk),
    .rst_early          (rst_early),
    .rst                (rst),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .counter_value      (counter_value),
    .option_bucket_rdata(option_bucket_rdata),
    .option_action_rdata(option_action_rdata),
    .vni_bank0_rdata    (vni_bank0_rdata),
    .vni_bank1_rdata    (vni_bank1_rdata),
    .outputs            (mutant_out),
    .request_busy       (),
    .request_done       (),
    .table_cmd_done     ()
  );

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Outputs are compared only from a start of zeros, because the two copies
  // would otherwise start their unreset flops from different values
  always_comb begin
    if (!FROM_RESET) begin
      assert (original_out == mutant_out);
    end
  end

  // A table answer after reset and the 256-cycle clear, so that the proof is
  // not vacuous
  always_comb begin
    if (started) begin
      cover (original_cmd_done);
    end
  end

  // A table answer comes only while its command is open
  always_comb begin
    if (started || !FROM_RESET) begin
      assert (!original_cmd_done || (original_busy && !original_done));
    end
  end

endmodule
