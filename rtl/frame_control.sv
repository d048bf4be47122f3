// ----------------------------------------------------------------------------
// frame_control.sv   Frame records, verdicts and descriptors
// ----------------------------------------------------------------------------

module frame_control
  import geneve_decap_pkg::*;
#(
  parameter int FRAME_SLOTS  = 32,
  parameter int SHIFT_COPIES = 16,
  parameter int LAG_LIMIT      = 10,
  parameter int LONG_LAG_LIMIT = 7
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Header record
  input  logic                          header_valid,
  input  logic                          header_tunnel,
  input  logic [8:0]                    header_strip_offset,

  // Front end
  input  logic                          result_valid,
  input  frame_result_t                 result,
  input  logic                          beat_valid,
  input  logic                          beat_first,
  input  logic [7:0]                    walk_owed,
  input  logic                          walk_long,
  output logic                          back_hold,
  output logic                          lag_hold,

  // Control plane
  input  logic [3:0]                    drop_rules,
  output logic [COUNTERS-1:0]           count_event,

  // Strip of the frame on the beat bus
  output logic [2:0]                    bus_strip_beats,

  // Strip and verdict of the frame at the realigner head
  output logic                          strip_valid,
  output logic [2:0]                    strip_beats,
  output logic                          shift_valid,
  output logic [2:0]                    shift_beats,
  output logic [SHIFT_COPIES-1:0][5:0]  shift,
  output logic                          verdict_valid,
  output logic                          verdict_pass,
  input  logic                          frame_take,
  input  logic [1:0]                    beats_used,

  // Skid buffer
  input  logic                          beat_skipped,
  input  logic                          buffer_low,
  input  logic                          read_frame_end,
  input  logic [2:0]                    beats_passed,
  output logic                          read_strip_valid,
  output logic [2:0]                    read_strip_beats,
  output logic                          read_drop,

  // Descriptor queue
  output logic                          desc_valid,
  output logic [BEAT_BITS-1:0]          desc_data
);

  localparam int INDEX_BITS = $clog2(FRAME_SLOTS);

  // ==========================================================================
  // Verdict
  // ==========================================================================

  logic                rule_non_tunnel;
  logic                rule_oam;
  logic                rule_unknown_vni;
  logic                rule_critical;
  logic                frame_pass;
  logic [COUNTERS-1:0] frame_event;

  // Rules in priority order, malformed first
  assign rule_non_tunnel  = !result.tunnel && drop_rules[RULE_NON_TUNNEL];
  assign rule_oam         = result.tunnel && result.oam && drop_rules[RULE_OAM];
  assign rule_unknown_vni = result.tunnel && !result.vni_hit && drop_rules[RULE_UNKNOWN_VNI];
  assign rule_critical    = result.tunnel && result.unmatched_critical && drop_rules[RULE_CRITICAL];

  always_comb begin
    frame_event = '0;
    if (result.malformed) begin
      frame_event[COUNT_MALFORMED] = 1'b1;
    end else if (rule_non_tunnel) begin
      frame_event[COUNT_NON_TUNNEL] = 1'b1;
    end else if (rule_oam) begin
      frame_event[COUNT_OAM] = 1'b1;
    end else if (rule_unknown_vni) begin
      frame_event[COUNT_UNKNOWN_VNI] = 1'b1;
    end else if (rule_critical) begin
      frame_event[COUNT_CRITICAL] = 1'b1;
    end else if (result.tunnel) begin
      frame_event[COUNT_DECAP] = 1'b1;
    end else begin
      frame_event[COUNT_BYPASS] = 1'b1;
    end
  end

  assign frame_pass = frame_event[COUNT_DECAP] || frame_event[COUNT_BYPASS];

  // The result settles late in its cycle, so the verdict is registered here
  // and used from the register in the next cycle
  logic verdict_in_valid;
  logic verdict_in_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_event      <= '0;
      verdict_in_valid <= 1'b0;
      desc_valid       <= 1'b0;
    end else begin
      count_event      <= result_valid ? frame_event : '0;
      verdict_in_valid <= result_valid;
      desc_valid       <= result_valid && frame_pass;
    end
  end

  logic verdict_in_long;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      verdict_in_pass <= frame_pass;
      verdict_in_long <= result.option_count > 6'd8;
    end
  end

  // ==========================================================================
  // Descriptor register
  // ==========================================================================

  logic [BEAT_BITS-1:0] frame_desc;
  logic                 desc_clk;

  // A non-tunnel frame keeps only its VLAN, IPV6 and FRAGMENT flags
  always_comb begin
    frame_desc                     = '0;
    frame_desc[DESC_VLAN]          = result.vlan;
    frame_desc[DESC_IPV6]          = result.ipv6;
    frame_desc[DESC_FRAGMENT]      = result.fragment;
    if (result.tunnel) begin
      frame_desc[DESC_TUNNEL]                              = 1'b1;
      frame_desc[DESC_OAM]                                 = result.oam;
      frame_desc[DESC_CRITICAL]                            = result.critical;
      frame_desc[DESC_VNI_HIT]                             = result.vni_hit;
      frame_desc[DESC_UNMATCHED_CRITICAL]                  = result.unmatched_critical;
      frame_desc[DESC_OPTION_COUNT +: 6]                   = result.option_count;
      frame_desc[DESC_MATCH_COUNT +: 6]                    = result.match_count;
      frame_desc[DESC_VNI +: 24]                           = result.vni;
      frame_desc[DESC_CONTEXT +: 32]                       = result.context_word;
      frame_desc[DESC_INNER_LENGTH +: 16]                  = result.inner_length;
      frame_desc[DESC_STRIP_OFFSET +: 9]                   = result.strip_offset;
      frame_desc[DESC_SLOTS +: SLOT_POSITIONS * SLOT_BITS] = result.slots;
    end
  end

  clock_gate u_desc_gate (
    .clk        (clk),
    .enable     (result_valid),
    .test_enable(scan_en),
    .gated_clk  (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_data <= frame_desc;
  end

  // ==========================================================================
  // Strip records
  // ==========================================================================

  // The parser's record comes once a frame, in frame order, two or more
  // cycles ahead of the result. A non-tunnel frame is not stripped.
  logic       record_valid;
  logic       record_tunnel;
  logic [8:0] record_offset;
  logic [8:0] record_strip;
  logic [2:0] latest_beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= header_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      record_tunnel <= header_tunnel;
      record_offset <= header_strip_offset;
    end
  end

  assign record_strip = record_tunnel ? record_offset : 9'd0;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      latest_beats <= record_strip[8:6];
    end
  end

  assign bus_strip_beats = record_valid ? record_strip[8:6] : latest_beats;

  // ==========================================================================
  // Frame table
  // ==========================================================================

  // Entry n holds the strip and pass bit of frame n mod FRAME_SLOTS. The
  // frame at the realigner head has its entry copied into head registers,
  // and a record or verdict for it that arrives this cycle is passed on
  // directly.
  logic [FRAME_SLOTS-1:0][8:0] strip_entry;
  logic [FRAME_SLOTS-1:0]      pass_entry;
  logic [INDEX_BITS:0] strip_write;
  logic [INDEX_BITS:0] pass_write;
  logic [INDEX_BITS:0] head;
  logic [INDEX_BITS:0] head_after;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      strip_entry[strip_write[INDEX_BITS-1:0]] <= record_strip;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_in_valid) begin
      pass_entry[pass_write[INDEX_BITS-1:0]] <= verdict_in_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_write <= '0;
      pass_write  <= '0;
      head        <= '0;
      head_after  <= (INDEX_BITS + 1)'(1);
    end else begin
      if (record_valid) begin
        strip_write <= strip_write + (INDEX_BITS + 1)'(1);
      end
      if (verdict_in_valid) begin
        pass_write <= pass_write + (INDEX_BITS + 1)'(1);
      end
      if (frame_take) begin
        head       <= head_after;
        head_after <= head_after + (INDEX_BITS + 1)'(1);
      end
    end
  end

  // Records and verdicts stored for the head frame and those behind it,
  // kept as counts so that the head logic compares no pointers
  logic [INDEX_BITS:0] strip_ahead;
  logic [INDEX_BITS:0] pass_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_ahead <= '0;
      pass_ahead  <= '0;
    end else begin
      strip_ahead <= strip_ahead + (INDEX_BITS + 1)'(record_valid) - (INDEX_BITS + 1)'(frame_take);
      pass_ahead  <= pass_ahead + (INDEX_BITS + 1)'(verdict_in_valid) - (INDEX_BITS + 1)'(frame_take);
    end
  end

  // Head entries for both outcomes of frame_take, chosen late
  logic [8:0] strip_at_head;
  logic [8:0] strip_after_head;
  logic       pass_at_head;
  logic       pass_after_head;
  logic       strip_stored_at;
  logic       strip_stored_after;
  logic       strip_arrives_at;
  logic       strip_arrives_after;
  logic       pass_stored_at;
  logic       pass_stored_after;
  logic       pass_arrives_at;
  logic       pass_arrives_after;

  assign strip_at_head    = strip_entry[head[INDEX_BITS-1:0]];
  assign strip_after_head = strip_entry[head_after[INDEX_BITS-1:0]];
  assign pass_at_head     = pass_entry[head[INDEX_BITS-1:0]];
  assign pass_after_head  = pass_entry[head_after[INDEX_BITS-1:0]];

  assign strip_stored_at     = strip_ahead != '0;
  assign strip_stored_after  = strip_ahead > (INDEX_BITS + 1)'(1);
  assign strip_arrives_at    = record_valid && (strip_ahead == '0);
  assign strip_arrives_after = record_valid && (strip_ahead == (INDEX_BITS + 1)'(1));
  assign pass_stored_at      = pass_ahead != '0;
  assign pass_stored_after   = pass_ahead > (INDEX_BITS + 1)'(1);
  assign pass_arrives_at     = verdict_in_valid && (pass_ahead == '0);
  assign pass_arrives_after  = verdict_in_valid && (pass_ahead == (INDEX_BITS + 1)'(1));

  // ==========================================================================
  // Frame at the buffer's read side
  // ==========================================================================

  // The skid buffer passes over stored beats that the realigner would drop,
  // so it needs the strip and verdict of the frame of its next beat. Only
  // stored entries are used, since an entry written this cycle is a cycle
  // late for the pointer logic.
  logic [INDEX_BITS:0] read_frame;
  logic [INDEX_BITS:0] read_strips;
  logic [INDEX_BITS:0] read_verdicts;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_frame <= '0;
    end else if (read_frame_end) begin
      read_frame <= read_frame + (INDEX_BITS + 1)'(1);
    end
  end

  // Entries ahead of the read frame, negative while its record is due
  assign read_strips   = strip_write - read_frame;
  assign read_verdicts = pass_write - read_frame;

  assign read_strip_valid = !read_strips[INDEX_BITS] && (read_strips != '0);
  assign read_strip_beats = strip_entry[read_frame[INDEX_BITS-1:0]][8:6];
  assign read_drop        = !read_verdicts[INDEX_BITS] && (read_verdicts != '0) && !pass_entry[read_frame[INDEX_BITS-1:0]];

  // ==========================================================================
  // Head registers
  // ==========================================================================

  logic       head_strip_valid;
  logic [2:0] head_strip_beats;
  logic       head_pass_valid;
  logic       head_pass;
  logic       strip_load;
  logic [8:0] strip_load_value;
  logic       pass_load;
  logic       pass_load_value;

  always_comb begin
    if (frame_take) begin
      strip_load       = strip_stored_after || strip_arrives_after;
      strip_load_value = strip_stored_after ? strip_after_head : record_strip;
      pass_load        = pass_stored_after || pass_arrives_after;
      pass_load_value  = pass_stored_after ? pass_after_head : verdict_in_pass;
    end else begin
      strip_load       = strip_stored_at || strip_arrives_at;
      strip_load_value = strip_stored_at ? strip_at_head : record_strip;
      pass_load        = pass_stored_at || pass_arrives_at;
      pass_load_value  = pass_stored_at ? pass_at_head : verdict_in_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_strip_valid <= 1'b0;
      head_pass_valid  <= 1'b0;
    end else begin
      head_strip_valid <= strip_load;
      head_pass_valid  <= pass_load;
    end
  end

  // The shift drives the realigner's lane multiplexers, so it is kept in
  // several copies, each with its own share of the load
  always_ff @(posedge clk) begin
    head_strip_beats <= strip_load_value[8:6];
    head_pass        <= pass_load_value;
  end

  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_shift
    always_ff @(posedge clk) begin
      shift[copy] <= strip_load_value[5:0];
    end
  end

  assign shift_valid   = head_strip_valid;
  assign shift_beats   = head_strip_beats;
  assign strip_valid   = head_strip_valid || strip_arrives_at;
  assign strip_beats   = head_strip_valid ? head_strip_beats : record_strip[8:6];
  assign verdict_valid = head_pass_valid || pass_arrives_at;
  assign verdict_pass  = head_pass_valid ? head_pass : verdict_in_pass;

  // ==========================================================================
  // Frames held and back pressure
  // ==========================================================================

  // A frame is held from its first beat until the realigner takes its last
  // beat. Both outcomes of a new frame are compared ahead.
  logic [INDEX_BITS:0] frames_held;
  logic [INDEX_BITS:0] frames_kept;
  logic [INDEX_BITS:0] frames_added;
  logic                frame_start;

  assign frame_start  = beat_valid && beat_first;
  assign frames_kept  = frames_held - (INDEX_BITS + 1)'(frame_take);
  assign frames_added = frames_kept + (INDEX_BITS + 1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_held <= '0;
      back_hold   <= 1'b0;
    end else begin
      frames_held <= frame_start ? frames_added : frames_kept;
      back_hold   <= buffer_low || (frame_start ? (frames_added > (INDEX_BITS + 1)'(FRAME_SLOTS - 8))
                                                : (frames_kept > (INDEX_BITS + 1)'(FRAME_SLOTS - 8)));
    end
  end

  // ==========================================================================
  // Output lag
  // ==========================================================================

  // Beats on the bus that the realigner has not yet used and the skid buffer
  // has not dropped or passed over. They drain at a beat a cycle once the
  // walks still owed have ended, so their sum with the owed walk cycles
  // estimates the cycles until the output is free, whatever made it late. A
  // frame start is held while the sum exceeds LAG_LIMIT. The sum runs low
  // after a long walk, whose verdict and drops come later than it counts, so
  // from a frame of more than eight options or a walk owing more than six
  // cycles on, the lower LONG_LAG_LIMIT applies until the sum is back
  // within it.
  logic [7:0]             beats_owed;
  logic [FRAME_SLOTS-1:0] long_entry;
  logic [INDEX_BITS:0]    long_frames;
  logic                   head_long;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_owed <= '0;
    end else begin
      beats_owed <= beats_owed + 8'(beat_valid) - 8'(beat_skipped) - 8'(beats_used) - 8'(beats_passed);
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_in_valid) begin
      long_entry[pass_write[INDEX_BITS-1:0]] <= verdict_in_long;
    end
  end

  // A frame is taken only with its verdict, stored or arriving
  assign head_long = pass_stored_at ? long_entry[head[INDEX_BITS-1:0]] : verdict_in_long;

  always_ff @(posedge clk) begin
    if (rst) begin
      long_frames <= '0;
    end else begin
      long_frames <= long_frames + (INDEX_BITS + 1)'(verdict_in_valid && verdict_in_long)
                                 - (INDEX_BITS + 1)'(frame_take && head_long);
    end
  end

  logic [8:0] lag_estimate;
  logic       long_ahead;
  logic       lag_armed;

  assign lag_estimate = {1'b0, beats_owed} + {1'b0, walk_owed};
  assign long_ahead   = (walk_owed > 8'd6) || walk_long || (verdict_in_valid && verdict_in_long) || (long_frames != '0);

  // The frames behind a long frame carry its lag on after it has left
  always_ff @(posedge clk) begin
    if (rst) begin
      lag_armed <= 1'b0;
    end else if (long_ahead) begin
      lag_armed <= 1'b1;
    end else if (lag_estimate <= 9'(LONG_LAG_LIMIT)) begin
      lag_armed <= 1'b0;
    end
  end

  assign lag_hold = (lag_estimate > 9'(LAG_LIMIT)) || ((long_ahead || lag_armed) && (lag_estimate > 9'(LONG_LAG_LIMIT)));

endmodule
