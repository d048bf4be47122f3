// ----------------------------------------------------------------------------
// frame_control.sv   Verdicts, descriptors and frame accounting
// ----------------------------------------------------------------------------

module frame_control
  import geneve_decap_pkg::*;
#(
  parameter int FRAME_SLOTS = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Front end
  input  logic                 result_valid,
  input  frame_result_t        result,
  input  logic                 beat_valid,
  input  logic                 beat_first,
  output logic                 back_hold,

  // Control plane
  input  logic [3:0]           drop_rules,
  output logic [COUNTERS-1:0]  count_event,

  // Realigner
  output logic                 verdict_valid,
  output logic                 verdict_pass,
  output logic [8:0]           verdict_strip,
  input  logic                 verdict_take,
  input  logic                 frame_done,

  // Skid buffer
  input  logic                 buffer_low,

  // Descriptor queue
  output logic                 desc_valid,
  output logic                 desc_waiting,
  output logic [BEAT_BITS-1:0] desc_data,
  input  logic                 desc_ready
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
  logic [8:0]          frame_strip;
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

  assign frame_pass  = frame_event[COUNT_DECAP] || frame_event[COUNT_BYPASS];
  assign frame_strip = result.tunnel ? result.strip_offset : 9'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_event <= '0;
    end else begin
      count_event <= result_valid ? frame_event : '0;
    end
  end

  // ==========================================================================
  // Descriptor assembly
  // ==========================================================================

  logic [BEAT_BITS-1:0] frame_desc;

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

  // ==========================================================================
  // Descriptor hold
  // ==========================================================================

  // The queue refuses a push only while no descriptor is held, and takes a
  // held one in the next cycle, so one entry is enough.
  logic                 new_desc;
  logic                 hold_valid;
  logic                 hold_load;
  logic                 hold_clk;
  logic [BEAT_BITS-1:0] hold_data;

  assign new_desc     = result_valid && frame_pass;
  assign desc_valid   = hold_valid || new_desc;
  assign desc_waiting = hold_valid;
  assign desc_data    = hold_valid ? hold_data : frame_desc;
  assign hold_load    = new_desc && (hold_valid || !desc_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= new_desc;
    end else begin
      hold_valid <= hold_load;
    end
  end

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= frame_desc;
  end

  // ==========================================================================
  // Verdict queue to the realigner
  // ==========================================================================

  // The oldest verdict waits in its own register, so the realigner never
  // reads through the queue's multiplexer. With both empty, a verdict is
  // offered in its arrival cycle.
  logic [9:0]          verdict_entry [FRAME_SLOTS];
  logic [INDEX_BITS:0] verdict_write;
  logic [INDEX_BITS:0] verdict_read;
  logic                verdict_empty;
  logic                head_valid;
  logic                head_pass;
  logic [8:0]          head_strip;
  logic                head_free;
  logic                head_from_queue;
  logic                head_from_result;
  logic                queue_push;

  assign verdict_empty = verdict_write == verdict_read;
  assign verdict_valid = head_valid || result_valid;
  assign verdict_pass  = head_valid ? head_pass : frame_pass;
  assign verdict_strip = head_valid ? head_strip : frame_strip;

  assign head_free        = !head_valid || verdict_take;
  assign head_from_queue  = head_free && !verdict_empty;
  assign head_from_result = head_free && verdict_empty && result_valid && head_valid;
  assign queue_push       = result_valid && head_valid && !head_from_result;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      verdict_entry[verdict_write[INDEX_BITS-1:0]] <= {frame_pass, frame_strip};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_write <= '0;
      verdict_read  <= '0;
      head_valid    <= 1'b0;
    end else begin
      verdict_write <= verdict_write + (INDEX_BITS + 1)'(queue_push);
      verdict_read  <= verdict_read + (INDEX_BITS + 1)'(head_from_queue);
      if (head_free) begin
        head_valid <= !verdict_empty || (result_valid && (head_valid || !verdict_take));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_queue) begin
      {head_pass, head_strip} <= verdict_entry[verdict_read[INDEX_BITS-1:0]];
    end else if (head_free) begin
      {head_pass, head_strip} <= {frame_pass, frame_strip};
    end
  end

  // ==========================================================================
  // Frames held and back pressure
  // ==========================================================================

  // A frame is held from its first beat until the realigner has used or
  // discarded its last beat.
  logic [INDEX_BITS:0] frames_held;
  logic [INDEX_BITS:0] frames_next;

  assign frames_next = frames_held + (INDEX_BITS + 1)'(beat_valid && beat_first) - (INDEX_BITS + 1)'(frame_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_held <= '0;
      back_hold   <= 1'b0;
    end else begin
      frames_held <= frames_next;
      back_hold   <= buffer_low || (frames_next > (INDEX_BITS + 1)'(FRAME_SLOTS - 8));
    end
  end

endmodule
