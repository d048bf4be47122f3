// ----------------------------------------------------------------------------
// frame_realign.sv   Header strip and byte realignment of inner frames
// ----------------------------------------------------------------------------

module frame_realign
  import geneve_decap_pkg::*;
#(
  parameter int SHIFT_COPIES = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Beats from the skid buffer
  input  logic                          fill_valid,
  input  logic                          fill_hint,
  input  logic [BEAT_BITS-1:0]          fill_data,
  input  logic                          fill_last,
  input  logic [5:0]                    fill_bytes,
  input  logic [1:0]                    fill_position,
  output logic                          window_room,
  output logic                          window_room_two,

  // Strip and verdict of the head frame from frame control
  input  logic                          strip_valid,
  input  logic [2:0]                    strip_beats,
  input  logic                          shift_valid,
  input  logic [2:0]                    shift_beats,
  input  logic [SHIFT_COPIES-1:0][5:0]  shift,
  input  logic                          verdict_valid,
  input  logic                          verdict_pass,
  output logic                          frame_take,
  output logic [1:0]                    beats_used,

  // Realigned beats to the output stage
  output logic                          out_valid,
  output logic [BEAT_BITS-1:0]          out_data,
  output logic [BEAT_BYTES-1:0]         out_keep,
  output logic                          out_last,
  output logic                          out_first,
  input  logic                          out_ready
);

  localparam int ENTRIES = 3;

  // ==========================================================================
  // Beat window
  // ==========================================================================

  // Entry 0 is the oldest beat. Output beats are built from entries 0 and 1,
  // and entry 2 takes the beat of a read issued while both were full.
  logic [ENTRIES-1:0][BEAT_BITS-1:0] entry_data;
  logic [ENTRIES-1:0]   entry_last;
  logic [ENTRIES-1:0][5:0]           entry_bytes;
  logic [ENTRIES-1:0][1:0]           entry_position;
  logic [1:0]           count;
  logic [1:0]           pops;
  logic [1:0]           remaining;

  assign remaining       = count - pops;
  assign window_room     = remaining != 2'd3;
  assign window_room_two = remaining < 2'd2;

  // A free entry is loaded whenever a beat may arrive, and counts only if
  // one did, which keeps the gate enables off the late fill decision
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                 from_window;
    logic                 entry_load;
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] moved_data;
    logic                 moved_last;
    logic [5:0]           moved_bytes;
    logic [1:0]           moved_position;

    assign from_window = 2'(entry) < remaining;
    assign entry_load  = ((pops != 2'd0) && from_window) || ((2'(entry) == remaining) && fill_hint);

    if (entry == 0) begin : g_oldest
      assign moved_data     = (pops == 2'd1) ? entry_data[1] : entry_data[2];
      assign moved_last     = (pops == 2'd1) ? entry_last[1] : entry_last[2];
      assign moved_bytes    = (pops == 2'd1) ? entry_bytes[1] : entry_bytes[2];
      assign moved_position = (pops == 2'd1) ? entry_position[1] : entry_position[2];
    end else if (entry == 1) begin : g_middle
      assign moved_data     = entry_data[2];
      assign moved_last     = entry_last[2];
      assign moved_bytes    = entry_bytes[2];
      assign moved_position = entry_position[2];
    end else begin : g_newest
      assign moved_data     = fill_data;
      assign moved_last     = fill_last;
      assign moved_bytes    = fill_bytes;
      assign moved_position = fill_position;
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[entry] <= from_window ? moved_data : fill_data;
    end

    always_ff @(posedge clk) begin
      if (entry_load) begin
        entry_last[entry]     <= from_window ? moved_last : fill_last;
        entry_bytes[entry]    <= from_window ? moved_bytes : fill_bytes;
        entry_position[entry] <= from_window ? moved_position : fill_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= remaining + 2'(fill_valid);
    end
  end

  // ==========================================================================
  // Head frame
  // ==========================================================================

  // The first and second beats of a frame that reached the window before
  // its strip was known are dropped here if they lie before it. Other header
  // beats never reach the window, and each beat brings its position from the
  // skid buffer. A record arriving this cycle serves only to drop them, so
  // output beats are built from the registered strip alone.
  logic       first_valid;
  logic       second_valid;
  logic       first_header;
  logic       first_skip;
  logic       second_skip;
  logic       first_used;
  logic       shift_zero;
  logic [6:0] shift_bytes;
  logic [6:0] second_bytes;
  logic       need_second;
  logic       tail_in_second;
  logic       beat_ready;
  logic       started;
  logic       produce;
  logic       discard;
  logic       discard_end;
  logic       produce_end;

  assign first_valid  = count != 2'd0;
  assign second_valid = count[1];

  function automatic logic header_beat(input logic [1:0] position, input logic [2:0] beats);
    header_beat = ((position == 2'd0) && (beats != 3'd0)) || ((position == 2'd1) && (beats > 3'd1));
  endfunction

  assign first_header = !entry_last[0] && header_beat(entry_position[0], shift_beats);
  assign first_skip   = first_valid && strip_valid && !entry_last[0] && header_beat(entry_position[0], strip_beats);
  assign second_skip  = first_skip && second_valid && !entry_last[1] && header_beat(entry_position[1], strip_beats);
  assign first_used   = first_valid && shift_valid && !first_header;

  assign shift_zero   = shift[0] == 6'd0;
  assign shift_bytes  = {1'b0, shift[0]};
  assign second_bytes = {entry_bytes[1] == 6'd0, entry_bytes[1]};

  // Output beat j takes bytes s to 63 of the head beat and bytes 0 to s - 1
  // of the next. A last beat whose bytes all fit goes out with the beat
  // before it.
  assign need_second    = !shift_zero && !entry_last[0];
  assign tail_in_second = need_second && entry_last[1] && (second_bytes <= shift_bytes);
  assign beat_ready     = first_used && (!need_second || second_valid);

  assign out_valid   = beat_ready && verdict_valid && verdict_pass;
  assign produce     = out_valid && out_ready;
  assign produce_end = entry_last[0] || tail_in_second;
  assign discard     = first_valid && verdict_valid && !verdict_pass;
  assign discard_end = entry_last[0] || (second_valid && entry_last[1]);
  assign frame_take  = (discard && discard_end) || (produce && produce_end);

  always_comb begin
    pops = 2'd0;
    if (discard) begin
      pops = (entry_last[0] || !second_valid) ? 2'd1 : 2'd2;
    end else if (first_skip) begin
      pops = second_skip ? 2'd2 : 2'd1;
    end else if (produce) begin
      pops = tail_in_second ? 2'd2 : 2'd1;
    end
  end

  assign beats_used = pops;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (frame_take) begin
      started <= 1'b0;
    end else if (produce) begin
      started <= 1'b1;
    end
  end

  assign out_first = !started;

  // ==========================================================================
  // Byte funnel
  // ==========================================================================

  // Output lane i takes byte i + s of the head beat and the next beat side
  // by side, in steps of 32, 16, 8, 4, 2 and 1 lanes. Each step narrows the
  // span by its size, and each group of lanes has its own copy of the shift.
  localparam int SPAN = 2 * BEAT_BYTES;

  logic [7:0] level [7][SPAN];

  for (genvar lane = 0; lane < SPAN; lane++) begin : g_span
    if (lane < BEAT_BYTES) begin : g_head
      assign level[0][lane] = entry_data[0][lane*8 +: 8];
    end else begin : g_next
      assign level[0][lane] = entry_data[1][(lane - BEAT_BYTES)*8 +: 8];
    end
  end

  for (genvar step = 0; step < 6; step++) begin : g_step
    localparam int BIT   = 5 - step;
    localparam int SIZE  = 1 << BIT;
    localparam int WIDTH = BEAT_BYTES + SIZE - 1;

    for (genvar lane = 0; lane < SPAN; lane++) begin : g_lane
      localparam int COPY = (lane * SHIFT_COPIES) / WIDTH;

      if (lane < WIDTH) begin : g_used
        assign level[step+1][lane] = shift[COPY][BIT] ? level[step][lane + SIZE] : level[step][lane];
      end else begin : g_unused
        assign level[step+1][lane] = 8'd0;
      end
    end
  end

  for (genvar lane = 0; lane < BEAT_BYTES; lane++) begin : g_out
    assign out_data[lane*8 +: 8] = level[6][lane];
  end

  // ==========================================================================
  // Frame end and byte enables
  // ==========================================================================

  // The byte enables pass through the same steps as the data. A last beat
  // keeps its own bytes, any other beat all 64, and the next beat adds
  // nothing when the head beat is last.
  logic [SPAN-1:0] keep_level [7];

  for (genvar lane = 0; lane < SPAN; lane++) begin : g_keep_span
    if (lane < BEAT_BYTES) begin : g_head
      assign keep_level[0][lane] = !entry_last[0] || (entry_bytes[0] == 6'd0) || (6'(lane) < entry_bytes[0]);
    end else begin : g_next
      assign keep_level[0][lane] = need_second
                                && (!entry_last[1] || (entry_bytes[1] == 6'd0) || (6'(lane - BEAT_BYTES) < entry_bytes[1]));
    end
  end

  for (genvar step = 0; step < 6; step++) begin : g_keep_step
    localparam int BIT   = 5 - step;
    localparam int SIZE  = 1 << BIT;
    localparam int WIDTH = BEAT_BYTES + SIZE - 1;

    for (genvar lane = 0; lane < SPAN; lane++) begin : g_lane
      localparam int COPY = (lane * SHIFT_COPIES) / WIDTH;

      if (lane < WIDTH) begin : g_used
        assign keep_level[step+1][lane] = shift[COPY][BIT] ? keep_level[step][lane + SIZE] : keep_level[step][lane];
      end else begin : g_unused
        assign keep_level[step+1][lane] = 1'b0;
      end
    end
  end

  assign out_keep = keep_level[6][BEAT_BYTES-1:0];
  assign out_last = produce_end;

endmodule
