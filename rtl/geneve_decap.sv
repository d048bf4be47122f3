// ----------------------------------------------------------------------------
// geneve_decap.sv   Geneve tunnel decapsulation engine, top level
// ----------------------------------------------------------------------------

module geneve_decap
  import geneve_decap_pkg::*;
#(
  parameter int METADATA_SLOTS = 4
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // Stream input
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Stream output
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Descriptor output
  output logic [511:0] m_desc_data,
  output logic         m_desc_valid,
  input  logic         m_desc_ready,

  // Control
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_early;
  logic core_rst;
  logic cfg_rst_early;
  logic cfg_rst;
  logic open_flag_clear;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_early(core_rst_early),
    .rst      (core_rst)
  );

  reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst_early(cfg_rst_early),
    .rst      (cfg_rst)
  );

  assign open_flag_clear = core_rst & cfg_rst;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Control plane
  // ==========================================================================

  logic                request_valid;
  logic                request_write;
  logic [15:2]         request_address;
  logic [31:0]         request_data;
  logic                request_busy;
  logic                request_done;
  logic                response_error;
  logic [31:0]         response_data;
  logic                core_busy;
  logic                table_cmd_valid;
  logic                table_cmd_read;
  logic [1:0]          table_cmd_table;
  logic [7:0]          table_cmd_index;
  logic [95:0]         table_cmd_data;
  logic                table_cmd_done;
  logic [95:0]         table_read_data;
  logic                table_clearing;
  logic [2:0]          counter_index;
  logic [31:0]         counter_value;
  logic [3:0]          drop_rules;
  logic [23:0]         option_seed;
  logic [23:0]         vni_seed0;
  logic [23:0]         vni_seed1;
  logic [COUNTERS-1:0] count_event;
  logic                back_hold;
  logic                lag_hold;
  logic                walk_long;

  axil_slave u_axil_slave (
    .clk            (cfg_clk),
    .rst_early      (cfg_rst_early),
    .rst            (cfg_rst),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .request_busy   (request_busy),
    .request_done   (request_done),
    .response_error (response_error),
    .response_data  (response_data),
    .core_busy      (core_busy)
  );

  control_regs #(
    .METADATA_SLOTS(METADATA_SLOTS)
  ) u_control_regs (
    .clk            (core_clk),
    .rst_early      (core_rst_early),
    .rst            (core_rst),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .request_busy   (request_busy),
    .request_done   (request_done),
    .response_error (response_error),
    .response_data  (response_data),
    .core_busy      (core_busy),
    .table_cmd_valid(table_cmd_valid),
    .table_cmd_read (table_cmd_read),
    .table_cmd_table(table_cmd_table),
    .table_cmd_index(table_cmd_index),
    .table_cmd_data (table_cmd_data),
    .table_cmd_done (table_cmd_done),
    .table_read_data(table_read_data),
    .table_clearing (table_clearing),
    .counter_index  (counter_index),
    .counter_value  (counter_value),
    .drop_rules     (drop_rules),
    .option_seed    (option_seed),
    .vni_seed0      (vni_seed0),
    .vni_seed1      (vni_seed1)
  );

  stat_counters u_stat_counters (
    .clk        (core_clk),
    .rst        (core_rst),
    .count_event(count_event),
    .read_index (counter_index),
    .read_value (counter_value)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic                  beat_valid;
  logic [BEAT_BITS-1:0]  beat_data;
  logic [BEAT_BYTES-1:0] beat_keep;
  logic                  beat_first;
  logic                  beat_last;
  logic                  result_valid;
  frame_result_t         result;

  logic                  frame_start_ok;
  logic                  walk_hold;
  logic                  walk_hold_unseen;
  logic [7:0]            walk_owed;

  logic                  header_valid;
  logic                  header_window;
  logic                  header_walk;
  logic [6:0]            header_start_word;
  logic [6:0]            header_end_word;
  logic [5:0]            header_area_words;
  logic                  header_final;
  logic                  header_malformed;
  logic                  header_tunnel;
  logic                  header_vlan;
  logic                  header_ipv6;
  logic                  header_fragment;
  logic                  header_oam;
  logic                  header_critical;
  logic [23:0]           header_vni;
  logic [15:0]           header_inner_length;
  logic [8:0]            header_strip_offset;
  logic                  final_valid;
  logic                  final_window;
  logic                  final_malformed;

  logic [1:0]            lookup_valid;
  logic [1:0][7:0]       lookup_hash;
  logic [1:0]            lane_valid;
  logic [1:0][23:0]      lane_key;
  logic [1:0][4:0]       lane_length;
  logic [1:0][127:0]     lane_data;
  logic [1:0]            lane_past_end;
  logic                  frame_end_valid;
  logic                  frame_end_window;

  logic [1:0]            match_valid;
  logic [1:0]            match_hit;
  logic [1:0]            match_critical;
  logic [1:0]            match_past_end;
  logic [1:0][3:0]       match_first_slot;
  logic [1:0][2:0]       match_words;
  logic [1:0][127:0]     match_data;
  logic [1:0][63:0]      option_bucket_rdata;
  logic [1:0][31:0]      option_action_rdata;

  logic [1:0]            vni_ready;
  logic [1:0]            vni_hit;
  logic [1:0][31:0]      vni_context;
  logic [63:0]           vni_bank0_rdata;
  logic [63:0]           vni_bank1_rdata;

  logic                  option_claim;
  logic                  option_write;
  logic [7:0]            option_index;
  logic [63:0]           option_bucket;
  logic [31:0]           option_action;
  logic                  vni_claim;
  logic                  vni_write;
  logic [1:0]            vni_bank;
  logic [7:0]            vni_index;
  logic [63:0]           vni_entry;

  stream_input u_stream_input (
    .clk            (core_clk),
    .rst            (core_rst),
    .rst_early      (core_rst_early),
    .scan_en        (scan_en),
    .open_flag_clear(open_flag_clear),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .back_hold      (back_hold),
    .lag_hold       (lag_hold),
    .walk_hold      (walk_hold),
    .walk_hold_unseen(walk_hold_unseen),
    .table_clearing (table_clearing),
    .frame_start_ok (frame_start_ok),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_first     (beat_first),
    .beat_last      (beat_last)
  );

  header_parser u_header_parser (
    .clk                (core_clk),
    .rst                (core_rst),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .header_valid       (header_valid),
    .header_window      (header_window),
    .header_walk        (header_walk),
    .header_start_word  (header_start_word),
    .header_end_word    (header_end_word),
    .header_area_words  (header_area_words),
    .header_final       (header_final),
    .header_malformed   (header_malformed),
    .header_tunnel      (header_tunnel),
    .header_vlan        (header_vlan),
    .header_ipv6        (header_ipv6),
    .header_fragment    (header_fragment),
    .header_oam         (header_oam),
    .header_critical    (header_critical),
    .header_vni         (header_vni),
    .header_inner_length(header_inner_length),
    .header_strip_offset(header_strip_offset),
    .final_valid        (final_valid),
    .final_window       (final_window),
    .final_malformed    (final_malformed)
  );

  option_walker u_option_walker (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .option_seed      (option_seed),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .header_valid     (header_valid),
    .header_window    (header_window),
    .header_walk      (header_walk),
    .header_start_word(header_start_word),
    .header_end_word  (header_end_word),
    .header_area_words(header_area_words),
    .header_final     (header_final),
    .header_malformed (header_malformed),
    .final_valid      (final_valid),
    .final_window     (final_window),
    .final_malformed  (final_malformed),
    .table_stall      (option_claim),
    .vni_ready        (vni_ready),
    .frame_start_ok   (frame_start_ok),
    .walk_hold        (walk_hold),
    .walk_hold_unseen (walk_hold_unseen),
    .walk_owed        (walk_owed),
    .lookup_valid     (lookup_valid),
    .lookup_hash      (lookup_hash),
    .lane_valid       (lane_valid),
    .lane_key         (lane_key),
    .lane_length      (lane_length),
    .lane_data        (lane_data),
    .lane_past_end    (lane_past_end),
    .frame_end_valid  (frame_end_valid),
    .frame_end_window (frame_end_window)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_option_match
    option_match u_option_match (
      .clk             (core_clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .lookup_valid    (lookup_valid[lane]),
      .lookup_hash     (lookup_hash[lane]),
      .lane_valid      (lane_valid[lane]),
      .lane_key        (lane_key[lane]),
      .lane_length     (lane_length[lane]),
      .lane_data       (lane_data[lane]),
      .lane_past_end   (lane_past_end[lane]),
      .table_claim     (option_claim),
      .table_write     (option_write),
      .table_index     (option_index),
      .table_bucket    (option_bucket),
      .table_action    (option_action),
      .bucket_rdata    (option_bucket_rdata[lane]),
      .action_rdata    (option_action_rdata[lane]),
      .match_valid     (match_valid[lane]),
      .match_hit       (match_hit[lane]),
      .match_critical  (match_critical[lane]),
      .match_past_end  (match_past_end[lane]),
      .match_first_slot(match_first_slot[lane]),
      .match_words     (match_words[lane]),
      .match_data      (match_data[lane])
    );
  end

  metadata_extract #(
    .METADATA_SLOTS(METADATA_SLOTS)
  ) u_metadata_extract (
    .clk                (core_clk),
    .rst                (core_rst),
    .header_valid       (header_valid),
    .header_window      (header_window),
    .header_malformed   (header_malformed),
    .header_tunnel      (header_tunnel),
    .header_vlan        (header_vlan),
    .header_ipv6        (header_ipv6),
    .header_fragment    (header_fragment),
    .header_oam         (header_oam),
    .header_critical    (header_critical),
    .header_vni         (header_vni),
    .header_inner_length(header_inner_length),
    .header_strip_offset(header_strip_offset),
    .final_valid        (final_valid),
    .final_window       (final_window),
    .final_malformed    (final_malformed),
    .frame_end_valid    (frame_end_valid),
    .frame_end_window   (frame_end_window),
    .vni_hit            (vni_hit),
    .vni_context        (vni_context),
    .match_valid        (match_valid),
    .match_hit          (match_hit),
    .match_critical     (match_critical),
    .match_past_end     (match_past_end),
    .match_first_slot   (match_first_slot),
    .match_words        (match_words),
    .match_data         (match_data),
    .result_valid       (result_valid),
    .result             (result),
    .walk_long          (walk_long)
  );

  vni_lookup u_vni_lookup (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .vni_seed0   (vni_seed0),
    .vni_seed1   (vni_seed1),
    .header_valid(header_valid),
    .header_window(header_window),
    .header_vni  (header_vni),
    .table_claim (vni_claim),
    .table_write (vni_write),
    .table_bank  (vni_bank),
    .table_index (vni_index),
    .table_entry (vni_entry),
    .bank0_rdata (vni_bank0_rdata),
    .bank1_rdata (vni_bank1_rdata),
    .vni_ready   (vni_ready),
    .vni_hit     (vni_hit),
    .vni_context (vni_context)
  );

  table_access u_table_access (
    .clk                (core_clk),
    .rst                (core_rst),
    .table_cmd_valid    (table_cmd_valid),
    .table_cmd_read     (table_cmd_read),
    .table_cmd_table    (table_cmd_table),
    .table_cmd_index    (table_cmd_index),
    .table_cmd_data     (table_cmd_data),
    .table_cmd_done     (table_cmd_done),
    .table_read_data    (table_read_data),
    .table_clearing     (table_clearing),
    .option_claim       (option_claim),
    .option_write       (option_write),
    .option_index       (option_index),
    .option_bucket      (option_bucket),
    .option_action      (option_action),
    .option_bucket_rdata(option_bucket_rdata[0]),
    .option_action_rdata(option_action_rdata[0]),
    .vni_claim          (vni_claim),
    .vni_write          (vni_write),
    .vni_bank           (vni_bank),
    .vni_index          (vni_index),
    .vni_entry          (vni_entry),
    .vni_bank0_rdata    (vni_bank0_rdata),
    .vni_bank1_rdata    (vni_bank1_rdata)
  );



  // ==========================================================================
  // Back end
  // ==========================================================================

  localparam int SHIFT_COPIES = 16;

  logic [2:0]                   bus_strip_beats;
  logic                         strip_valid;
  logic [2:0]                   strip_beats;
  logic                         shift_valid;
  logic [2:0]                   shift_beats;
  logic [SHIFT_COPIES-1:0][5:0] shift;
  logic                         verdict_valid;
  logic                         verdict_pass;
  logic                         frame_take;
  logic [1:0]                   beats_used;
  logic                         beat_skipped;
  logic                         buffer_low;
  logic                         read_frame_end;
  logic [2:0]                   beats_passed;
  logic                         read_strip_valid;
  logic [2:0]                   read_strip_beats;
  logic                         read_drop;
  logic                         desc_push_valid;
  logic [BEAT_BITS-1:0]         desc_push_data;
  logic                         desc_out_valid;
  logic [BEAT_BITS-1:0]         desc_out_data;
  logic                         desc_out_take;
  logic                         window_room;
  logic                         window_room_two;
  logic                         fill_valid;
  logic                         fill_hint;
  logic [BEAT_BITS-1:0]         fill_data;
  logic                         fill_last;
  logic [5:0]                   fill_bytes;
  logic [1:0]                   fill_position;
  logic                         realign_valid;
  logic [BEAT_BITS-1:0]         realign_data;
  logic [BEAT_BYTES-1:0]        realign_keep;
  logic                         realign_last;
  logic                         realign_first;
  logic                         realign_ready;

  frame_control #(
    .SHIFT_COPIES(SHIFT_COPIES)
  ) u_frame_control (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .header_valid       (header_valid),
    .header_tunnel      (header_tunnel),
    .header_strip_offset(header_strip_offset),
    .result_valid       (result_valid),
    .result             (result),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .walk_owed          (walk_owed),
    .walk_long          (walk_long),
    .back_hold          (back_hold),
    .lag_hold           (lag_hold),
    .drop_rules         (drop_rules),
    .count_event        (count_event),
    .bus_strip_beats    (bus_strip_beats),
    .strip_valid        (strip_valid),
    .strip_beats        (strip_beats),
    .shift_valid        (shift_valid),
    .shift_beats        (shift_beats),
    .shift              (shift),
    .verdict_valid      (verdict_valid),
    .verdict_pass       (verdict_pass),
    .frame_take         (frame_take),
    .beats_used         (beats_used),
    .beat_skipped       (beat_skipped),
    .buffer_low         (buffer_low),
    .read_frame_end     (read_frame_end),
    .beats_passed       (beats_passed),
    .read_strip_valid   (read_strip_valid),
    .read_strip_beats   (read_strip_beats),
    .read_drop          (read_drop),
    .desc_valid         (desc_push_valid),
    .desc_data          (desc_push_data)
  );

  descriptor_queue u_descriptor_queue (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push_valid(desc_push_valid),
    .push_data (desc_push_data),
    .out_valid (desc_out_valid),
    .out_data  (desc_out_data),
    .out_take  (desc_out_take)
  );

  skid_buffer u_skid_buffer (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .bus_strip_beats(bus_strip_beats),
    .read_strip_valid(read_strip_valid),
    .read_strip_beats(read_strip_beats),
    .read_drop      (read_drop),
    .read_frame_end (read_frame_end),
    .beats_passed   (beats_passed),
    .window_room    (window_room),
    .window_room_two(window_room_two),
    .fill_valid     (fill_valid),
    .fill_hint      (fill_hint),
    .fill_data      (fill_data),
    .fill_last      (fill_last),
    .fill_bytes     (fill_bytes),
    .fill_position  (fill_position),
    .beat_skipped   (beat_skipped),
    .buffer_low     (buffer_low)
  );

  frame_realign #(
    .SHIFT_COPIES(SHIFT_COPIES)
  ) u_frame_realign (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_hint      (fill_hint),
    .fill_data      (fill_data),
    .fill_last      (fill_last),
    .fill_bytes     (fill_bytes),
    .fill_position  (fill_position),
    .window_room    (window_room),
    .window_room_two(window_room_two),
    .strip_valid    (strip_valid),
    .strip_beats    (strip_beats),
    .shift_valid    (shift_valid),
    .shift_beats    (shift_beats),
    .shift          (shift),
    .verdict_valid  (verdict_valid),
    .verdict_pass   (verdict_pass),
    .frame_take     (frame_take),
    .beats_used     (beats_used),
    .out_valid      (realign_valid),
    .out_data       (realign_data),
    .out_keep       (realign_keep),
    .out_last       (realign_last),
    .out_first      (realign_first),
    .out_ready      (realign_ready)
  );

  stream_output u_stream_output (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .open_flag_clear(open_flag_clear),
    .beat_valid     (realign_valid),
    .beat_data      (realign_data),
    .beat_keep      (realign_keep),
    .beat_last      (realign_last),
    .beat_first     (realign_first),
    .beat_ready     (realign_ready),
    .desc_valid     (desc_out_valid),
    .desc_data      (desc_out_data),
    .desc_take      (desc_out_take),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_desc_data    (m_desc_data),
    .m_desc_valid   (m_desc_valid),
    .m_desc_ready   (m_desc_ready)
  );

endmodule
