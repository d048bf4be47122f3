// ----------------------------------------------------------------------------
// skid_buffer.sv   Beat buffer of 128 beats in four SRAMs
// ----------------------------------------------------------------------------

module skid_buffer
  import geneve_decap_pkg::*;
#(
  parameter int FRAME_SLOTS = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Beat bus
  input  logic                  beat_valid,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [BEAT_BYTES-1:0] beat_keep,
  input  logic                  beat_first,
  input  logic                  beat_last,

  // Strip of the frame on the bus
  input  logic [2:0]            bus_strip_beats,

  // Frame of the next beat to leave the buffer
  input  logic                  read_strip_valid,
  input  logic [2:0]            read_strip_beats,
  input  logic                  read_drop,
  output logic                  read_frame_end,
  output logic [2:0]            beats_passed,

  // Realigner window
  input  logic                  window_room,
  input  logic                  window_room_two,
  output logic                  fill_valid,
  output logic                  fill_hint,
  output logic [BEAT_BITS-1:0]  fill_data,
  output logic                  fill_last,
  output logic [5:0]            fill_bytes,
  output logic [1:0]            fill_position,

  // Header beat dropped from the bus
  output logic                  beat_skipped,

  // Fewer than eight free beats
  output logic                  buffer_low
);

  localparam int BUFFER_BEATS = 128;
  localparam int LOW_MARK     = BUFFER_BEATS - 8;
  localparam int COUNT_BITS   = $clog2(FRAME_SLOTS);

  // ==========================================================================
  // Header beats
  // ==========================================================================

  // Beats from the third up to the one holding the strip offset are never
  // needed, and the strip is known by the time the third beat arrives. The
  // first two wait for the realigner, which drops them at its head.
  logic [2:0] bus_position;
  logic [2:0] beat_position;
  logic       beat_dropped;
  logic       beat_kept;

  assign beat_position = beat_first ? 3'd0 : bus_position;
  assign beat_dropped  = (beat_position >= 3'd2) && (beat_position < bus_strip_beats) && !beat_last;
  assign beat_kept     = beat_valid && !beat_dropped;
  assign beat_skipped  = beat_valid && beat_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_position <= 3'd0;
    end else if (beat_valid && (beat_position != 3'd7)) begin
      bus_position <= beat_position + 3'd1;
    end
  end

  // ==========================================================================
  // Beat pointers
  // ==========================================================================

  // Written beat n goes to half n mod 2 at word n / 2. A beat that finds the
  // buffer empty and room in the window bypasses the SRAMs.
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [7:0] stored;
  logic       buffer_empty;
  logic       read_pending;
  logic       read_half;
  logic       read_last;
  logic       bypass;
  logic       write_now;
  logic       write_half;
  logic       read_want;
  logic       read_now;
  logic       read_room;
  logic [2:0] skip_count;
  logic       wait_valid;
  logic       wait_half;
  logic       beat_waits;
  logic       beat_written;

  assign buffer_empty = stored == 8'd0;
  assign read_room    = read_pending ? window_room_two : window_room;

  assign bypass     = beat_kept && buffer_empty && !read_pending && window_room;
  assign write_now  = beat_kept && !bypass;
  assign write_half = write_ptr[0];

  // A read takes its half ahead of an arriving beat, which then waits a
  // cycle in a register. Otherwise beats that arrive every other cycle
  // would take the half that the read wants each time, and the buffer would
  // drain no faster than it fills. The waiting beat is written in the next
  // cycle, to the half that the next arriving beat does not use, and blocks
  // a read of that half. The read side's pass-over and window room are kept
  // off this choice, because it drives the SRAM addresses.
  assign read_want    = !buffer_empty && !(wait_valid && (wait_half == read_ptr[0]));
  assign beat_waits   = write_now && read_want && (write_half == read_ptr[0]);
  assign beat_written = write_now && !beat_waits;
  assign read_now     = read_want && read_room && (skip_count == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      stored       <= '0;
      read_pending <= 1'b0;
      wait_valid   <= 1'b0;
    end else begin
      read_pending <= read_now;
      wait_valid   <= beat_waits;
      if (write_now) begin
        write_ptr <= write_ptr + 8'd1;
      end
      read_ptr <= read_ptr + 8'(read_now) + 8'(skip_count);
      stored   <= stored + 8'(write_now) - 8'(read_now) - 8'(skip_count);
    end
  end

  // Waiting beat
  logic                 wait_clk;
  logic [5:0]           wait_word;
  logic [BEAT_BITS-1:0] wait_data;

  clock_gate u_wait_gate (
    .clk        (clk),
    .enable     (beat_waits),
    .test_enable(scan_en),
    .gated_clk  (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_half <= write_half;
    wait_word <= write_ptr[6:1];
    wait_data <= beat_data;
  end

  // The fill level after this cycle, for the three outcomes of the late
  // read decision
  logic low_if_write;
  logic low_if_level;
  logic low_if_read;

  assign low_if_write = stored > 8'(LOW_MARK - 1);
  assign low_if_level = stored > 8'(LOW_MARK);
  assign low_if_read  = stored > 8'(LOW_MARK + 1);
  assign buffer_low   = (write_now && !read_now) ? low_if_write
                      : (read_now && !write_now) ? low_if_read
                      :                            low_if_level;

  // ==========================================================================
  // SRAM halves
  // ==========================================================================

  logic [BEAT_BITS-1:0] half_rdata [2];

  // A half takes the write address whenever a kept beat is due there and
  // no read wants it. A bypass then leaves it unused, and no read can be
  // issued, because the buffer is empty. This keeps the window's late room
  // off the address.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic                 half_write;
    logic                 half_read;
    logic                 half_due;
    logic                 half_wait;
    logic [5:0]           half_addr;
    logic [BEAT_BITS-1:0] half_wdata;

    assign half_wait  = wait_valid && (wait_half == 1'(half));
    assign half_due   = beat_kept && (write_half == 1'(half)) && !(read_want && (read_ptr[0] == 1'(half)));
    assign half_write = half_wait || (beat_written && (write_half == 1'(half)));
    assign half_read  = read_now && (read_ptr[0] == 1'(half));
    assign half_addr  = half_wait ? wait_word : (half_due ? write_ptr[6:1] : read_ptr[6:1]);
    assign half_wdata = half_wait ? wait_data : beat_data;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      sram_64x256 u_sram (
        .clk        (clk),
        .test_enable(scan_en),
        .ce         (half_write || half_read),
        .we         (half_write),
        .addr       (half_addr),
        .wdata      (half_wdata[bank*256 +: 256]),
        .rdata      (half_rdata[half][bank*256 +: 256])
      );
    end
  end

  // Used only in the cycle after a read, so loaded every cycle
  always_ff @(posedge clk) begin
    read_half <= read_ptr[0];
  end

  // ==========================================================================
  // Beat ends
  // ==========================================================================

  // The macros hold data only. Every slot keeps its tlast in a flop, and the
  // byte count of every last beat that went through the SRAMs waits in a
  // queue, in the order in which those beats are read.
  logic [BUFFER_BEATS-1:0] slot_last;
  logic [5:0]              keep_bytes;

  // tkeep is contiguous, so exactly one lane ends it; 64 bytes encode as 0
  always_comb begin
    keep_bytes = '0;
    for (int lane = 0; lane < BEAT_BYTES - 1; lane++) begin
      keep_bytes = keep_bytes | ({6{beat_keep[lane] && !beat_keep[lane + 1]}} & 6'(lane + 1));
    end
  end

  // Slots and queue entries are written for every kept beat, and a bypass
  // leaves its pointer in place, so that the next write overwrites it. This
  // keeps the write enables off the window's late room.
  always_ff @(posedge clk) begin
    if (beat_kept) begin
      slot_last[write_ptr[6:0]] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= slot_last[read_ptr[6:0]];
  end

  logic [FRAME_SLOTS-1:0][5:0] end_bytes;
  logic [COUNT_BITS:0] end_write;
  logic [COUNT_BITS:0] end_read;
  logic                end_push;
  logic                end_pop;

  assign end_push = write_now && beat_last;
  assign end_pop  = read_pending && read_last;

  always_ff @(posedge clk) begin
    if (beat_kept && beat_last) begin
      end_bytes[end_write[COUNT_BITS-1:0]] <= keep_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_write <= '0;
      end_read  <= '0;
    end else begin
      if (end_push) begin
        end_write <= end_write + (COUNT_BITS + 1)'(1);
      end
      if (end_pop) begin
        end_read <= end_read + (COUNT_BITS + 1)'(1);
      end
    end
  end

  // ==========================================================================
  // Beats passed over
  // ==========================================================================

  // Stored beats that the realigner would only drop are passed over without
  // a read: up to four a cycle of a dropped frame, and the header beats at
  // the head of a frame whose strip is known. The output then catches up on
  // a stream at full rate. A frame's last beat is always read, because the
  // realigner ends the frame on it.
  logic [1:0] read_position;
  logic [1:0] pending_position;
  logic [3:0] passable;

  function automatic logic [1:0] capped(input logic [2:0] position);
    capped = (position > 3'd2) ? 2'd2 : position[1:0];
  endfunction

  function automatic logic header_beat(input logic [1:0] position, input logic [2:0] beats);
    header_beat = ((position == 2'd0) && (beats != 3'd0)) || ((position == 2'd1) && (beats > 3'd1));
  endfunction

  for (genvar ahead = 0; ahead < 4; ahead++) begin : g_pass
    logic [6:0] slot;
    logic [1:0] position;

    assign slot     = read_ptr[6:0] + 7'(ahead);
    assign position = capped(3'(read_position) + 3'(ahead));
    assign passable[ahead] = (stored > 8'(ahead)) && !slot_last[slot]
                          && (read_drop || (read_strip_valid && header_beat(position, read_strip_beats)));
  end

  always_comb begin
    skip_count = 3'd0;
    if (passable[0]) begin
      skip_count = 3'd1;
      if (passable[1]) begin
        skip_count = 3'd2;
        if (passable[2]) begin
          skip_count = 3'd3;
          if (passable[3]) begin
            skip_count = 3'd4;
          end
        end
      end
    end
  end

  assign beats_passed = skip_count;

  // Position in its frame of the next beat to leave, counted up to 2
  always_ff @(posedge clk) begin
    if (rst) begin
      read_position <= 2'd0;
    end else if (bypass) begin
      read_position <= beat_last ? 2'd0 : ((beat_position == 3'd0) ? 2'd1 : 2'd2);
    end else if (read_now) begin
      read_position <= slot_last[read_ptr[6:0]] ? 2'd0 : capped(3'(read_position) + 3'd1);
    end else if (skip_count != 3'd0) begin
      read_position <= capped(3'(read_position) + skip_count);
    end
  end

  always_ff @(posedge clk) begin
    pending_position <= read_position;
  end

  assign read_frame_end = (read_now && slot_last[read_ptr[6:0]]) || (bypass && beat_last);

  // ==========================================================================
  // Window fill
  // ==========================================================================

  assign fill_valid = read_pending || bypass;
  assign fill_hint  = read_pending || beat_valid;
  assign fill_data  = read_pending ? half_rdata[read_half] : beat_data;
  assign fill_last  = read_pending ? read_last : beat_last;
  assign fill_bytes = read_pending ? end_bytes[end_read[COUNT_BITS-1:0]] : keep_bytes;
  assign fill_position = read_pending ? pending_position : capped(beat_position);

endmodule
