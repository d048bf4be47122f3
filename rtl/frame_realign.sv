// ----------------------------------------------------------------------------
// frame_realign.sv   Header strip and byte realignment of inner frames
// ----------------------------------------------------------------------------

module frame_realign
  import geneve_decap_pkg::*;
#(
  parameter int WINDOW_BEATS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Beats from the skid buffer
  input  logic                  fill_valid,
  input  logic                  fill_hint,
  input  logic [BEAT_BITS-1:0]  fill_data,
  input  logic                  fill_last,
  input  logic [5:0]            fill_bytes,
  output logic [3:0]            window_count,

  // Verdicts from frame control
  input  logic                  verdict_valid,
  input  logic                  verdict_pass,
  input  logic [8:0]            verdict_strip,
  output logic                  verdict_take,
  output logic                  frame_done,

  // Realigned beats to the output stage
  output logic                  out_valid,
  output logic [BEAT_BITS-1:0]  out_data,
  output logic [BEAT_BYTES-1:0] out_keep,
  output logic                  out_last,
  output logic                  out_first,
  input  logic                  out_ready
);

  localparam int ENTRY_BITS = $clog2(WINDOW_BEATS);

  // ==========================================================================
  // Beat window
  // ==========================================================================

  // The window keeps the oldest beats in order. A verdict can name any beat
  // up to the seventh of its frame, and the first output beat is built in the
  // verdict's own cycle, so the beats must already be in flops.
  logic [BEAT_BITS-1:0]    entry_data  [WINDOW_BEATS];
  logic [WINDOW_BEATS-1:0] entry_last;
  logic [5:0]              entry_bytes [WINDOW_BEATS];
  logic [ENTRY_BITS-1:0]   head;
  logic [ENTRY_BITS-1:0]   tail;
  logic [3:0]              pops;

  // The free entry at the tail is loaded whenever a beat may arrive, and
  // counts only if one did. This keeps the gate enables off the late fill
  // decision.
  for (genvar entry = 0; entry < WINDOW_BEATS; entry++) begin : g_entry
    logic                 entry_load;
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry_word;

    assign entry_load = fill_hint && !window_count[3] && (tail == ENTRY_BITS'(entry));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= fill_data;
    end

    assign entry_data[entry] = entry_word;

    always_ff @(posedge clk) begin
      if (entry_load) begin
        entry_last[entry]  <= fill_last;
        entry_bytes[entry] <= fill_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head         <= '0;
      tail         <= '0;
      window_count <= '0;
    end else begin
      head         <= head + pops[ENTRY_BITS-1:0];
      tail         <= tail + ENTRY_BITS'(fill_valid);
      window_count <= window_count - pops + 4'(fill_valid);
    end
  end

  // Entries in order from the head
  logic [WINDOW_BEATS-1:0] ordered_avail;
  logic [WINDOW_BEATS-1:0] ordered_last;
  logic [5:0]              ordered_bytes [WINDOW_BEATS];

  for (genvar place = 0; place < WINDOW_BEATS; place++) begin : g_place
    assign ordered_avail[place] = window_count > 4'(place);
    assign ordered_last[place]  = entry_last[head + ENTRY_BITS'(place)];
    assign ordered_bytes[place] = entry_bytes[head + ENTRY_BITS'(place)];
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  typedef enum logic [1:0] {
    WAIT_VERDICT,
    PASS_FRAME,
    DROP_FRAME
  } realign_state_t;

  realign_state_t state;
  logic [5:0]     frame_shift;

  // ==========================================================================
  // Next output beat
  // ==========================================================================

  // Output beat j takes bytes s to 63 of source beat k + j and bytes 0 to
  // s - 1 of beat k + j + 1, where k and s are the strip offset over 64 and
  // mod 64. The first beat skips the k beats ahead of it. Each output beat
  // pops one source beat; a last source beat whose bytes all went out with
  // the beat before is popped on its own in the next cycle.
  logic       starting;
  logic [2:0] source_place;
  logic [5:0] shift;
  logic       first_avail;
  logic       second_avail;
  logic       first_last;
  logic       second_last;
  logic [6:0] first_bytes;
  logic [6:0] second_bytes;
  logic       need_second;
  logic       beat_ready;
  logic       spent;
  logic       stage_free;
  logic       produce;

  assign starting     = state == WAIT_VERDICT;
  assign source_place = starting ? verdict_strip[8:6] : 3'd0;
  assign shift        = starting ? verdict_strip[5:0] : frame_shift;

  assign first_avail  = ordered_avail[source_place];
  assign second_avail = ordered_avail[source_place + 3'd1];
  assign first_last   = ordered_last[source_place];
  assign second_last  = ordered_last[source_place + 3'd1];
  assign first_bytes  = {ordered_bytes[source_place] == 6'd0, ordered_bytes[source_place]};
  assign second_bytes = {ordered_bytes[source_place + 3'd1] == 6'd0, ordered_bytes[source_place + 3'd1]};

  assign need_second = (shift != 6'd0) && !first_last;
  assign beat_ready  = first_avail && (!need_second || second_avail);
  assign spent       = (state == PASS_FRAME) && ordered_avail[0] && ordered_last[0] && (first_bytes <= 7'(frame_shift));

  assign stage_free = !out_valid || out_ready;
  assign produce    = stage_free && beat_ready && (starting ? verdict_valid && verdict_pass : state == PASS_FRAME && !spent);

  // ==========================================================================
  // Discard
  // ==========================================================================

  logic       drop_active;
  logic       drop_found;
  logic [3:0] drop_pops;

  assign drop_active = starting ? verdict_valid && !verdict_pass : state == DROP_FRAME;

  always_comb begin
    drop_found = 1'b0;
    drop_pops  = window_count;
    for (int place = WINDOW_BEATS - 1; place >= 0; place--) begin
      if (ordered_avail[place] && ordered_last[place]) begin
        drop_found = 1'b1;
        drop_pops  = 4'(place + 1);
      end
    end
  end

  // ==========================================================================
  // State update
  // ==========================================================================

  always_comb begin
    pops = '0;
    if (produce) begin
      pops = 4'(source_place) + 4'd1;
    end else if (spent) begin
      pops = 4'd1;
    end else if (drop_active) begin
      pops = drop_pops;
    end
  end

  assign verdict_take = starting && verdict_valid && (verdict_pass ? produce : 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= WAIT_VERDICT;
      frame_done <= 1'b0;
    end else begin
      frame_done <= (produce && first_last) || spent || (drop_active && drop_found);
      if (produce) begin
        state <= first_last ? WAIT_VERDICT : PASS_FRAME;
      end else if (spent) begin
        state <= WAIT_VERDICT;
      end else if (drop_active) begin
        state <= drop_found ? WAIT_VERDICT : DROP_FRAME;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (produce && starting) begin
      frame_shift <= shift;
    end
  end

  // ==========================================================================
  // Lane select into the stage register
  // ==========================================================================

  // Each byte lane picks one window entry: lanes below s from the second
  // source beat, the others from the first.
  logic [WINDOW_BEATS-1:0] first_select;
  logic [WINDOW_BEATS-1:0] second_select;
  logic [BEAT_BITS-1:0]    merged;

  assign first_select  = WINDOW_BEATS'(1) << (head + source_place);
  assign second_select = {first_select[WINDOW_BEATS-2:0], first_select[WINDOW_BEATS-1]};

  for (genvar lane = 0; lane < BEAT_BYTES; lane++) begin : g_merge
    logic [WINDOW_BEATS-1:0] lane_select;
    logic [7:0]              lane_byte;

    assign lane_select = (7'(shift) > 7'(lane)) ? second_select : first_select;

    always_comb begin
      lane_byte = '0;
      for (int entry = 0; entry < WINDOW_BEATS; entry++) begin
        lane_byte = lane_byte | (entry_data[entry][lane*8 +: 8] & {8{lane_select[entry]}});
      end
    end

    assign merged[lane*8 +: 8] = lane_byte;
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  logic                 stage_load;
  logic                 stage_clk;
  logic [BEAT_BITS-1:0] stage_data;
  logic [5:0]           stage_shift;
  logic                 stage_first_last;
  logic                 stage_second_last;
  logic [6:0]           stage_first_bytes;
  logic [6:0]           stage_second_bytes;

  // Loaded whenever a beat can be built, and marked valid only if one was
  assign stage_load = stage_free && (starting ? verdict_valid : state == PASS_FRAME);

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_load),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_shift        <= shift;
      stage_first_last   <= first_last;
      stage_second_last  <= need_second && second_last;
      stage_first_bytes  <= first_bytes;
      stage_second_bytes <= second_bytes;
      out_first          <= starting;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (stage_free) begin
      out_valid <= produce;
    end
  end

  // ==========================================================================
  // Byte rotation
  // ==========================================================================

  // Output lane i takes stage lane (i + s) mod 64, in six steps of 1, 2, 4,
  // 8, 16 and 32 lanes
  logic [BEAT_BITS-1:0] rotate_step [7];

  assign rotate_step[0] = stage_data;

  for (genvar lane = 0; lane < BEAT_BYTES; lane++) begin : g_rotate
    for (genvar step = 0; step < 6; step++) begin : g_step
      localparam int FROM_LANE = (lane + (1 << step)) % BEAT_BYTES;

      assign rotate_step[step+1][lane*8 +: 8] = stage_shift[step] ? rotate_step[step][FROM_LANE*8 +: 8]
                                                                  : rotate_step[step][lane*8 +: 8];
    end

    assign out_data[lane*8 +: 8] = rotate_step[6][lane*8 +: 8];
  end

  // ==========================================================================
  // Frame end and byte count
  // ==========================================================================

  logic       tail_in_second;
  logic [6:0] out_bytes;

  assign tail_in_second = stage_second_last && (stage_second_bytes <= 7'(stage_shift));
  assign out_last       = stage_first_last || tail_in_second;

  always_comb begin
    if (stage_first_last) begin
      out_bytes = stage_first_bytes - 7'(stage_shift);
    end else if (tail_in_second) begin
      out_bytes = 7'd64 - 7'(stage_shift) + stage_second_bytes;
    end else begin
      out_bytes = 7'd64;
    end
  end

  for (genvar lane = 0; lane < BEAT_BYTES; lane++) begin : g_keep
    assign out_keep[lane] = out_bytes > 7'(lane);
  end

endmodule
