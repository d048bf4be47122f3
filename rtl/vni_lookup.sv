// ----------------------------------------------------------------------------
// vni_lookup.sv   Tenant context lookup in two hashed banks
// ----------------------------------------------------------------------------

module vni_lookup
  import geneve_decap_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [23:0]     vni_seed0,
  input  logic [23:0]     vni_seed1,

  // VNI from the parser
  input  logic            header_valid,
  input  logic            header_window,
  input  logic [23:0]     header_vni,

  // Table command port
  input  logic            table_claim,
  input  logic            table_write,
  input  logic [1:0]      table_bank,
  input  logic [7:0]      table_index,
  input  logic [63:0]     table_entry,
  output logic [63:0]     bank0_rdata,
  output logic [63:0]     bank1_rdata,

  // Results, by window
  output logic [1:0]      vni_ready,
  output logic [1:0]      vni_hit,
  output logic [1:0][31:0] vni_context
);

  // ==========================================================================
  // Lookup order
  // ==========================================================================

  logic [1:0]       wanted;
  logic [1:0][23:0] wanted_vni;
  logic             next_window;
  logic             second_pending;
  logic             second_window;
  logic [7:0]       second_address;
  logic [23:0]      lookup_vni;
  logic             first_data;
  logic [1:0]       data_write;
  logic [1:0]       ready_flag;
  logic             issue_first;
  logic             issue_second;
  logic [23:0]      issue_vni;
  logic [7:0]       first_address;
  logic [1:0][7:0]  window_address0;
  logic [1:0][7:0]  window_address1;

  logic [23:0] seed0;
  logic [23:0] seed1;

  // Seeds are registered to keep the register's fan-out off the address path
  always_ff @(posedge clk) begin
    seed0 <= vni_seed0;
    seed1 <= vni_seed1;
  end

  assign issue_second  = second_pending && !table_claim;
  assign issue_first   = !second_pending && wanted[next_window] && !table_claim;
  assign issue_vni     = wanted_vni[next_window];
  assign first_address = window_address0[next_window];

  for (genvar x = 0; x < 2; x++) begin : g_window
    always_ff @(posedge clk) begin
      if (rst) begin
        wanted[x]     <= 1'b0;
        ready_flag[x] <= 1'b0;
      end else if (header_valid && (header_window == 1'(x))) begin
        wanted[x]     <= 1'b1;
        ready_flag[x] <= 1'b0;
      end else begin
        if (issue_first && (next_window == 1'(x))) begin
          wanted[x] <= 1'b0;
        end
        if (issue_second && (second_window == 1'(x))) begin
          ready_flag[x] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (header_valid && (header_window == 1'(x))) begin
        wanted_vni[x] <= header_vni;
      end
    end

    assign vni_ready[x] = ready_flag[x];

    // Both windows are hashed, so that the window select comes last
    assign window_address0[x] = table_hash(wanted_vni[x], seed0);
    assign window_address1[x] = table_hash(wanted_vni[x], seed1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_window    <= 1'b0;
      second_pending <= 1'b0;
      first_data     <= 1'b0;
      data_write     <= 2'b00;
    end else begin
      first_data    <= issue_first;
      data_write[0] <= issue_second && (second_window == 1'b0);
      data_write[1] <= issue_second && (second_window == 1'b1);
      if (issue_first) begin
        next_window    <= !next_window;
        second_pending <= 1'b1;
      end else if (issue_second) begin
        second_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_first) begin
      second_window  <= next_window;
      second_address <= window_address1[next_window];
      lookup_vni     <= issue_vni;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic       lookup_read;
  logic [7:0] lookup_address;

  assign lookup_read    = issue_first || issue_second;
  assign lookup_address = issue_second ? second_address : first_address;

  sram_256x64 u_bank0 (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         ((table_claim && table_bank[0]) || lookup_read),
    .we         (table_claim && table_write),
    .addr       (table_claim ? table_index : lookup_address),
    .wdata      (table_entry),
    .rdata      (bank0_rdata)
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         ((table_claim && table_bank[1]) || lookup_read),
    .we         (table_claim && table_write),
    .addr       (table_claim ? table_index : lookup_address),
    .wdata      (table_entry),
    .rdata      (bank1_rdata)
  );

  // ==========================================================================
  // Candidate compare
  // ==========================================================================

  // Candidates rank bank 0 at a0, bank 0 at a1, bank 1 at a0, bank 1 at a1
  logic        bank0_match;
  logic        bank1_match;
  logic        first_bank0_hit;
  logic        first_bank1_hit;
  logic [31:0] first_bank0_context;
  logic [31:0] first_bank1_context;
  logic        bank0_found;
  logic        bank1_found;
  logic [31:0] bank0_context;
  logic [31:0] bank1_context;
  logic        found;
  logic [31:0] found_context;

  assign bank0_match = bank0_rdata[63] && (bank0_rdata[55:32] == lookup_vni);
  assign bank1_match = bank1_rdata[63] && (bank1_rdata[55:32] == lookup_vni);

  always_ff @(posedge clk) begin
    if (first_data) begin
      first_bank0_hit     <= bank0_match;
      first_bank1_hit     <= bank1_match;
      first_bank0_context <= bank0_rdata[31:0];
      first_bank1_context <= bank1_rdata[31:0];
    end
  end

  // Each bank's pick comes from its registered hit first, so the late
  // compares only steer the last select
  assign bank0_found   = first_bank0_hit || bank0_match;
  assign bank1_found   = first_bank1_hit || bank1_match;
  assign bank0_context = first_bank0_hit ? first_bank0_context : bank0_rdata[31:0];
  assign bank1_context = first_bank1_hit ? first_bank1_context : bank1_rdata[31:0];
  assign found         = bank0_found || bank1_found;
  assign found_context = bank0_found ? bank0_context : ({32{bank1_found}} & bank1_context);

  for (genvar x = 0; x < 2; x++) begin : g_result
    always_ff @(posedge clk) begin
      if (data_write[x]) begin
        vni_hit[x]     <= found;
        vni_context[x] <= found_context;
      end
    end
  end

endmodule
