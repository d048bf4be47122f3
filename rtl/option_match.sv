// ----------------------------------------------------------------------------
// option_match.sv   Option table lookup of one walker lane
// ----------------------------------------------------------------------------

module option_match (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Lookup, in the walk cycle
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_hash,

  // Walked option, one cycle later
  input  logic         lane_valid,
  input  logic [23:0]  lane_key,
  input  logic [4:0]   lane_length,
  input  logic [127:0] lane_data,
  input  logic         lane_past_end,

  // Table command port
  input  logic         table_claim,
  input  logic         table_write,
  input  logic [7:0]   table_index,
  input  logic [63:0]  table_bucket,
  input  logic [31:0]  table_action,
  output logic [63:0]  bucket_rdata,
  output logic [31:0]  action_rdata,

  // Match, two cycles after the walk
  output logic         match_valid,
  output logic         match_hit,
  output logic         match_critical,
  output logic         match_past_end,
  output logic [3:0]   match_first_slot,
  output logic [2:0]   match_words,
  output logic [127:0] match_data
);

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic       table_ce;
  logic       table_we;
  logic [7:0] table_addr;

  assign table_ce   = table_claim || lookup_valid;
  assign table_we   = table_claim && table_write;
  assign table_addr = table_claim ? table_index : lookup_hash;

  sram_256x64 u_hash_table (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_addr),
    .wdata      (table_bucket),
    .rdata      (bucket_rdata)
  );

  sram_256x32 u_action_table (
    .clk        (clk),
    .test_enable(scan_en),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_addr),
    .wdata      (table_action),
    .rdata      (action_rdata)
  );

  // ==========================================================================
  // Way compare and action select
  // ==========================================================================

  logic            way0_hit;
  logic            way1_hit;
  logic [3:0]      first_slot;
  logic [1:0][2:0] way_words;
  logic [1:0][2:0] way_extract;
  logic [2:0]      extract_words;

  assign way0_hit = bucket_rdata[31] && (bucket_rdata[23:0] == lane_key);
  assign way1_hit = bucket_rdata[63] && (bucket_rdata[55:32] == lane_key);

  // Both ways' word counts are worked out while the key is compared, so that
  // the compare only steers the last select
  for (genvar way = 0; way < 2; way++) begin : g_way
    assign way_words[way]   = {1'b0, action_rdata[16*way+4 +: 2]} + 3'd1;
    assign way_extract[way] = (lane_length < {2'b00, way_words[way]}) ? lane_length[2:0] : way_words[way];
  end

  assign first_slot    = way0_hit ? action_rdata[3:0] : action_rdata[19:16];
  assign extract_words = way0_hit ? way_extract[0] : way_extract[1];

  // ==========================================================================
  // Match register
  // ==========================================================================

  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_hit   <= 1'b0;
    end else begin
      match_valid <= lane_valid;
      match_hit   <= lane_valid && (way0_hit || way1_hit);
    end
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (lane_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    match_critical   <= lane_key[7];
    match_past_end   <= lane_past_end;
    match_first_slot <= first_slot;
    match_words      <= extract_words;
    match_data       <= lane_data;
  end

endmodule
