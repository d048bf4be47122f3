// ----------------------------------------------------------------------------
// command_path.sv   control_regs and table_access as wired in the top
// ----------------------------------------------------------------------------

module command_path
  import geneve_decap_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_early,
  input  logic         rst,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:2]  request_address,
  input  logic [31:0]  request_data,
  input  logic [31:0]  counter_value,
  input  logic [63:0]  option_bucket_rdata,
  input  logic [31:0]  option_action_rdata,
  input  logic [63:0]  vni_bank0_rdata,
  input  logic [63:0]  vni_bank1_rdata,
  output logic [502:0] outputs,
  output logic         request_busy,
  output logic         request_done,
  output logic         table_cmd_done
);

  logic        response_error;
  logic [31:0] response_data;
  logic        core_busy;
  logic        table_cmd_valid;
  logic        table_cmd_read;
  logic [1:0]  table_cmd_table;
  logic [7:0]  table_cmd_index;
  logic [95:0] table_cmd_data;
  logic [95:0] table_read_data;
  logic        table_clearing;
  logic [2:0]  counter_index;
  logic [3:0]  drop_rules;
  logic [23:0] option_seed;
  logic [23:0] vni_seed0;
  logic [23:0] vni_seed1;
  logic        option_claim;
  logic        option_write;
  logic [7:0]  option_index;
  logic [63:0] option_bucket;
  logic [31:0] option_action;
  logic        vni_claim;
  logic        vni_write;
  logic [1:0]  vni_bank;
  logic [7:0]  vni_index;
  logic [63:0] vni_entry;

  // ==========================================================================
  // Registers
  // ==========================================================================

  if (MUTANT) begin : g_mutant
    control_regs_mutant u_control_regs (.*);
  end else begin : g_original
    control_regs u_control_regs (.*);
  end

  // ==========================================================================
  // Table port
  // ==========================================================================

  table_access u_table_access (.*);

  // ==========================================================================
  // Every output of both modules
  // ==========================================================================

  assign outputs = {request_busy, request_done, response_error, response_data, core_busy,
                    table_cmd_valid, table_cmd_read, table_cmd_table, table_cmd_index,
                    table_cmd_data, table_cmd_done, table_read_data, table_clearing,
                    counter_index, drop_rules, option_seed, vni_seed0, vni_seed1,
                    option_claim, option_write, option_index, option_bucket, option_action,
                    vni_claim, vni_write, vni_bank, vni_index, vni_entry};

endmodule
