// ----------------------------------------------------------------------------
// metadata_extract.sv   Metadata slots and frame result assembly
// ----------------------------------------------------------------------------

module metadata_extract
  import geneve_decap_pkg::*;
#(
  parameter int METADATA_SLOTS = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // Header record and late verdict from the parser
  input  logic                 header_valid,
  input  logic                 header_window,
  input  logic                 header_malformed,
  input  logic                 header_tunnel,
  input  logic                 header_vlan,
  input  logic                 header_ipv6,
  input  logic                 header_fragment,
  input  logic                 header_oam,
  input  logic                 header_critical,
  input  logic [23:0]          header_vni,
  input  logic [15:0]          header_inner_length,
  input  logic [8:0]           header_strip_offset,
  input  logic                 final_valid,
  input  logic                 final_window,
  input  logic                 final_malformed,

  // Frame end from the walker, one cycle after its last walk
  input  logic                 frame_end_valid,
  input  logic                 frame_end_window,

  // VNI lookup result, by window
  input  logic [1:0]           vni_hit,
  input  logic [1:0][31:0]     vni_context,

  // Matches of both lanes, lane 1 later in frame order
  input  logic [1:0]           match_valid,
  input  logic [1:0]           match_hit,
  input  logic [1:0]           match_critical,
  input  logic [1:0]           match_past_end,
  input  logic [1:0][3:0]      match_first_slot,
  input  logic [1:0][2:0]      match_words,
  input  logic [1:0][127:0]    match_data,

  // Frame result
  output logic                 result_valid,
  output frame_result_t        result,

  // More than eight options walked so far in the frame being walked
  output logic                 walk_long
);

  // ==========================================================================
  // Frame records, by window
  // ==========================================================================

  logic [1:0]       record_malformed;
  logic [1:0]       record_tunnel;
  logic [1:0]       record_vlan;
  logic [1:0]       record_ipv6;
  logic [1:0]       record_fragment;
  logic [1:0]       record_oam;
  logic [1:0]       record_critical;
  logic [1:0][23:0] record_vni;
  logic [1:0][15:0] record_inner_length;
  logic [1:0][8:0]  record_strip_offset;

  for (genvar x = 0; x < 2; x++) begin : g_record
    always_ff @(posedge clk) begin
      if (header_valid && (header_window == 1'(x))) begin
        record_malformed[x]    <= header_malformed;
        record_tunnel[x]       <= header_tunnel;
        record_vlan[x]         <= header_vlan;
        record_ipv6[x]         <= header_ipv6;
        record_fragment[x]     <= header_fragment;
        record_oam[x]          <= header_oam;
        record_critical[x]     <= header_critical;
        record_vni[x]          <= header_vni;
        record_inner_length[x] <= header_inner_length;
        record_strip_offset[x] <= header_strip_offset;
      end else if (final_valid && (final_window == 1'(x))) begin
        record_malformed[x] <= final_malformed;
      end
    end
  end

  // ==========================================================================
  // Frame end, aligned with the matches
  // ==========================================================================

  logic end_valid;
  logic end_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= frame_end_valid;
    end
  end

  always_ff @(posedge clk) begin
    end_window <= frame_end_window;
  end

  // ==========================================================================
  // Slot merge
  // ==========================================================================

  logic [METADATA_SLOTS-1:0]       slot_filled;
  logic [METADATA_SLOTS-1:0][31:0] slot_data;
  logic [METADATA_SLOTS-1:0]       merged_filled;
  logic [METADATA_SLOTS-1:0][31:0] merged_data;
  logic [1:0]                      lane_hit;

  assign lane_hit = match_valid & match_hit;

  for (genvar s = 0; s < METADATA_SLOTS; s++) begin : g_slot
    logic [1:0]       writes;
    logic [1:0][31:0] word;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [4:0] offset;

      assign offset       = 5'(s) - {1'b0, match_first_slot[lane]};
      assign writes[lane] = lane_hit[lane] && (5'(s) >= {1'b0, match_first_slot[lane]})
                         && (offset < {2'b00, match_words[lane]});
      assign word[lane]   = match_data[lane][32*offset[1:0] +: 32];
    end

    assign merged_filled[s] = slot_filled[s] || (|writes);
    assign merged_data[s]   = writes[1] ? word[1] : writes[0] ? word[0] : slot_data[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_filled[s] <= 1'b0;
      end else begin
        slot_filled[s] <= merged_filled[s] && !end_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (|writes) begin
        slot_data[s] <= merged_data[s];
      end
    end
  end

  // ==========================================================================
  // Counts and flags
  // ==========================================================================

  logic [5:0] option_count;
  logic [5:0] match_count;
  logic       unmatched_critical;
  logic       past_end;
  logic [5:0] merged_option_count;
  logic [5:0] merged_match_count;
  logic       merged_unmatched_critical;
  logic       merged_past_end;

  assign merged_option_count       = option_count + {5'd0, match_valid[0]} + {5'd0, match_valid[1]};
  assign merged_match_count        = match_count + {5'd0, lane_hit[0]} + {5'd0, lane_hit[1]};
  assign merged_unmatched_critical = unmatched_critical || (|(match_valid & ~match_hit & match_critical));
  assign merged_past_end           = past_end || (|(match_valid & match_past_end));

  always_ff @(posedge clk) begin
    if (rst || end_valid) begin
      option_count       <= 6'd0;
      match_count        <= 6'd0;
      unmatched_critical <= 1'b0;
      past_end           <= 1'b0;
    end else begin
      option_count       <= merged_option_count;
      match_count        <= merged_match_count;
      unmatched_critical <= merged_unmatched_critical;
      past_end           <= merged_past_end;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic                                window;
  logic                                malformed;
  logic                                tunnel;
  logic [SLOT_POSITIONS*SLOT_BITS-1:0] slots;

  assign window    = end_window;
  assign malformed = record_malformed[window] || merged_past_end;
  assign tunnel    = record_tunnel[window] && !malformed;

  always_comb begin
    slots = '0;
    for (int s = 0; s < METADATA_SLOTS; s++) begin
      if (merged_filled[s]) begin
        slots[SLOT_BITS*s +: SLOT_BITS] = merged_data[s];
      end
    end
  end

  assign result_valid = end_valid;
  assign walk_long    = option_count > 6'd8;

  always_comb begin
    result                    = '0;
    result.malformed          = malformed;
    result.vlan               = record_vlan[window];
    result.ipv6               = record_ipv6[window];
    result.fragment           = record_fragment[window];
    if (tunnel) begin
      result.tunnel             = 1'b1;
      result.oam                = record_oam[window];
      result.critical           = record_critical[window];
      result.vni_hit            = vni_hit[window];
      result.unmatched_critical = merged_unmatched_critical;
      result.option_count       = merged_option_count;
      result.match_count        = merged_match_count;
      result.vni                = record_vni[window];
      result.context_word       = vni_context[window];
      result.inner_length       = record_inner_length[window];
      result.strip_offset       = record_strip_offset[window];
      result.slots              = slots;
    end
  end

endmodule
