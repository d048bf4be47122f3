// ----------------------------------------------------------------------------
// control_regs.sv   Control registers and table command sequencing
// ----------------------------------------------------------------------------

module control_regs
  import geneve_decap_pkg::*;
#(
  parameter int METADATA_SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst,

  // Request from the AXI4-Lite slave
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_data,
  output logic        request_busy,
  output logic        request_done,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        core_busy,

  // Table access
  output logic        table_cmd_valid,
  output logic        table_cmd_read,
  output logic [1:0]  table_cmd_table,
  output logic [7:0]  table_cmd_index,
  output logic [95:0] table_cmd_data,
  input  logic        table_cmd_done,
  input  logic [95:0] table_read_data,
  input  logic        table_clearing,

  // Counter read
  output logic [2:0]  counter_index,
  input  logic [31:0] counter_value,

  // Registers to units
  output logic [3:0]  drop_rules,
  output logic [23:0] option_seed,
  output logic [23:0] vni_seed0,
  output logic [23:0] vni_seed1
);

  localparam logic [3:0] SLOTS_FIELD = 4'(METADATA_SLOTS);
  localparam logic [1:0] TABLE_NONE  = 2'd3;

  logic [31:0] table_data0;
  logic [31:0] table_data1;
  logic [31:0] table_data2;

  logic        accept;
  logic        write;
  logic        command_start;
  logic        command_end;
  logic        select_id;
  logic        select_config;
  logic        select_drop_rules;
  logic        select_option_seed;
  logic        select_vni_seed0;
  logic        select_vni_seed1;
  logic        select_data0;
  logic        select_data1;
  logic        select_data2;
  logic        select_command;
  logic        select_counter;
  logic        mapped;
  logic        error;
  logic [31:0] read_value;

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  // The request is taken once, while the core is out of reset and clear.
  // request_busy stays high until the slave drops request_valid, so the slave
  // can tell an unfinished request from a finished one after its own reset.
  assign core_busy = rst_early || rst || table_clearing;
  assign accept    = request_valid && !request_busy && !core_busy;
  assign write     = accept && request_write;

  assign command_start = write && select_command && request_data[9:8] != TABLE_NONE;
  assign command_end   = request_busy && !request_done && table_cmd_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_busy <= 1'b0;
      request_done <= 1'b0;
    end else if (accept) begin
      request_busy <= 1'b1;
      request_done <= !command_start;
    end else if (command_end) begin
      request_done <= 1'b1;
    end else if (request_done && !request_valid) begin
      request_busy <= 1'b0;
      request_done <= 1'b0;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign select_id          = request_address == ADDR_ID[15:2];
  assign select_config      = request_address == ADDR_CONFIG[15:2];
  assign select_drop_rules  = request_address == ADDR_DROP_RULES[15:2];
  assign select_option_seed = request_address == ADDR_OPTION_SEED[15:2];
  assign select_vni_seed0   = request_address == ADDR_VNI_SEED0[15:2];
  assign select_vni_seed1   = request_address == ADDR_VNI_SEED1[15:2];
  assign select_data0       = request_address == ADDR_TABLE_DATA0[15:2];
  assign select_data1       = request_address == ADDR_TABLE_DATA1[15:2];
  assign select_data2       = request_address == ADDR_TABLE_DATA2[15:2];
  assign select_command     = request_address == ADDR_TABLE_CMD[15:2];
  assign select_counter     = request_address >= ADDR_FRAMES_DECAP[15:2] && request_address <= ADDR_DROP_CRITICAL[15:2];

  assign mapped = select_id || select_config || select_drop_rules || select_option_seed || select_vni_seed0 || select_vni_seed1 || select_data0 || select_data1 || select_data2 || select_command || select_counter;

  assign error = !mapped || (request_write && select_command && request_data[9:8] == TABLE_NONE);

  assign counter_index = request_address[4:2];

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_config) begin
      read_value[3:0] = SLOTS_FIELD;
    end
    if (select_drop_rules) begin
      read_value[3:0] = drop_rules;
    end
    if (select_option_seed) begin
      read_value[23:0] = option_seed;
    end
    if (select_vni_seed0) begin
      read_value[23:0] = vni_seed0;
    end
    if (select_vni_seed1) begin
      read_value[23:0] = vni_seed1;
    end
    if (select_data0) begin
      read_value = table_data0;
    end
    if (select_data1) begin
      read_value = table_data1;
    end
    if (select_data2) begin
      read_value = table_data2;
    end
    if (select_counter) begin
      read_value = counter_value;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      response_error <= error;
      response_data  <= request_write || error ? 32'd0 : read_value;
    end else if (command_end) begin
      response_error <= 1'b0;
      response_data  <= 32'd0;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_rules  <= 4'd0;
      option_seed <= 24'd0;
      vni_seed0   <= 24'd0;
      vni_seed1   <= VNI_SEED1_RESET;
    end else if (write) begin
      if (select_drop_rules) begin
        drop_rules <= request_data[3:0];
      end
      if (select_option_seed) begin
        option_seed <= request_data[23:0];
      end
      if (select_vni_seed0) begin
        vni_seed0 <= request_data[23:0];
      end
      if (select_vni_seed1) begin
        vni_seed1 <= request_data[23:0];
      end
    end
  end

  // VNI entries are two words, so their reads leave TABLE_DATA2 as it was
  always_ff @(posedge clk) begin
    if (rst) begin
      table_data0 <= 32'd0;
      table_data1 <= 32'd0;
      table_data2 <= 32'd0;
    end else if (command_end && table_cmd_read) begin
      table_data0 <= table_read_data[31:0];
      table_data1 <= table_read_data[63:32];
      if (table_cmd_table == TABLE_OPTION) begin
        table_data2 <= table_read_data[95:64];
      end
    end else if (write) begin
      if (select_data0) begin
        table_data0 <= request_data;
      end
      if (select_data1) begin
        table_data1 <= request_data;
      end
      if (select_data2) begin
        table_data2 <= request_data;
      end
    end
  end

  // ==========================================================================
  // Table command
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      table_cmd_valid <= 1'b0;
    end else begin
      table_cmd_valid <= command_start;
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      table_cmd_read  <= request_data[16];
      table_cmd_table <= request_data[9:8];
      table_cmd_index <= request_data[7:0];
    end
  end

  assign table_cmd_data = {table_data2, table_data1, table_data0};

endmodule
