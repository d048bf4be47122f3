// ----------------------------------------------------------------------------
// table_access.sv   Table commands and the clear after reset
// ----------------------------------------------------------------------------

module table_access
  import geneve_decap_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Commands from the registers
  input  logic        table_cmd_valid,
  input  logic        table_cmd_read,
  input  logic [1:0]  table_cmd_table,
  input  logic [7:0]  table_cmd_index,
  input  logic [95:0] table_cmd_data,
  output logic        table_cmd_done,
  output logic [95:0] table_read_data,
  output logic        table_clearing,

  // Option table port of both lanes
  output logic        option_claim,
  output logic        option_write,
  output logic [7:0]  option_index,
  output logic [63:0] option_bucket,
  output logic [31:0] option_action,
  input  logic [63:0] option_bucket_rdata,
  input  logic [31:0] option_action_rdata,

  // VNI bank port
  output logic        vni_claim,
  output logic        vni_write,
  output logic [1:0]  vni_bank,
  output logic [7:0]  vni_index,
  output logic [63:0] vni_entry,
  input  logic [63:0] vni_bank0_rdata,
  input  logic [63:0] vni_bank1_rdata
);

  // ==========================================================================
  // Clear after reset
  // ==========================================================================

  logic       clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing    <= 1'b1;
      clear_index <= 8'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign table_clearing = clearing;

  // ==========================================================================
  // Command spacing
  // ==========================================================================

  logic        pending;
  logic        pending_read;
  logic [1:0]  pending_table;
  logic [7:0]  pending_index;
  logic [95:0] pending_data;
  logic [2:0]  gap;
  logic        start;

  // A command starts at least eight cycles after the previous one, so that a
  // frame's walk loses at most one cycle to the table port
  assign start = pending && (gap == 3'd7) && !clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      gap     <= 3'd7;
    end else begin
      if (table_cmd_valid) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        gap <= 3'd0;
      end else if (gap != 3'd7) begin
        gap <= gap + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_cmd_valid) begin
      pending_read  <= table_cmd_read;
      pending_table <= table_cmd_table;
      pending_index <= table_cmd_index;
      pending_data  <= table_cmd_data;
    end
  end

  // ==========================================================================
  // Port cycle
  // ==========================================================================

  logic        run_valid;
  logic        run_read;
  logic [1:0]  run_table;
  logic [7:0]  run_index;
  logic [95:0] run_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_read  <= pending_read;
      run_table <= pending_table;
      run_index <= pending_index;
      run_data  <= pending_data;
    end
  end

  assign option_claim  = clearing || (run_valid && (run_table == TABLE_OPTION));
  assign vni_claim     = clearing || (run_valid && ((run_table == TABLE_VNI0) || (run_table == TABLE_VNI1)));
  assign option_write  = clearing || !run_read;
  assign vni_write     = clearing || !run_read;
  assign vni_bank      = clearing ? 2'b11 : {run_table == TABLE_VNI1, run_table == TABLE_VNI0};
  assign option_index  = clearing ? clear_index : run_index;
  assign vni_index     = clearing ? clear_index : run_index;
  assign option_bucket = clearing ? 64'd0 : run_data[63:0];
  assign option_action = clearing ? 32'd0 : run_data[95:64];
  assign vni_entry     = clearing ? 64'd0 : run_data[63:0];

  // ==========================================================================
  // Read data and answer
  // ==========================================================================

  logic       read_valid;
  logic       read_read;
  logic [1:0] read_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid     <= 1'b0;
      table_cmd_done <= 1'b0;
    end else begin
      read_valid     <= run_valid;
      table_cmd_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run_valid) begin
      read_read  <= run_read;
      read_table <= run_table;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_read) begin
      case (read_table)
        TABLE_OPTION: table_read_data <= {option_action_rdata, option_bucket_rdata};
        TABLE_VNI0:   table_read_data <= {32'd0, vni_bank0_rdata};
        TABLE_VNI1:   table_read_data <= {32'd0, vni_bank1_rdata};
        default:      table_read_data <= 96'd0;
      endcase
    end
  end

endmodule
