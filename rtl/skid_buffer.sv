// ----------------------------------------------------------------------------
// skid_buffer.sv   Beat buffer of 128 beats in four SRAMs
// ----------------------------------------------------------------------------

module skid_buffer
  import geneve_decap_pkg::*;
#(
  parameter int WINDOW_BEATS = 8,
  parameter int FRAME_SLOTS  = 32
) (
  input  logic                  clk,
  input  logic                  rst,

  // Beat bus
  input  logic                  beat_valid,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [BEAT_BYTES-1:0] beat_keep,
  input  logic                  beat_last,

  // Realigner window
  input  logic [3:0]            window_count,
  output logic                  fill_valid,
  output logic                  fill_hint,
  output logic [BEAT_BITS-1:0]  fill_data,
  output logic                  fill_last,
  output logic [5:0]            fill_bytes,

  // Fewer than eight free beats
  output logic                  buffer_low
);

  localparam int BUFFER_BEATS = 128;
  localparam int LOW_MARK     = BUFFER_BEATS - 8;
  localparam int COUNT_BITS   = $clog2(FRAME_SLOTS);

  // ==========================================================================
  // Beat pointers
  // ==========================================================================

  // Beat n goes to half n mod 2 at word n / 2. A beat that finds the buffer
  // empty and the window open bypasses the SRAMs.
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
  logic       read_now;
  logic       window_room;

  logic [7:0] stored_next;

  assign stored       = write_ptr - read_ptr;
  assign buffer_empty = stored == 8'd0;
  assign stored_next  = stored + 8'(write_now) - 8'(read_now);
  assign buffer_low   = stored_next > 8'(LOW_MARK);

  // Room in the window for the word landing now and one more
  assign window_room = (window_count + 4'(read_pending)) < 4'(WINDOW_BEATS);

  assign bypass     = beat_valid && buffer_empty && !read_pending && (window_count < 4'(WINDOW_BEATS));
  assign write_now  = beat_valid && !bypass;
  assign write_half = write_ptr[0];

  // A write takes its half in its arrival cycle, so a read of that half waits
  assign read_now = !buffer_empty && window_room && !(write_now && (write_half == read_ptr[0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      read_pending <= 1'b0;
    end else begin
      write_ptr    <= write_ptr + 8'(beat_valid);
      read_ptr     <= read_ptr + 8'(bypass || read_now);
      read_pending <= read_now;
    end
  end

  // ==========================================================================
  // SRAM halves
  // ==========================================================================

  logic [BEAT_BITS-1:0] half_rdata [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic       half_write;
    logic       half_read;
    logic [5:0] half_addr;

    assign half_write = write_now && (write_half == 1'(half));
    assign half_read  = read_now && (read_ptr[0] == 1'(half));
    assign half_addr  = half_write ? write_ptr[6:1] : read_ptr[6:1];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      sram_64x256 u_sram (
        .clk  (clk),
        .ce   (half_write || half_read),
        .we   (half_write),
        .addr (half_addr),
        .wdata(beat_data[bank*256 +: 256]),
        .rdata(half_rdata[half][bank*256 +: 256])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_half <= read_ptr[0];
    end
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

  always_ff @(posedge clk) begin
    if (write_now) begin
      slot_last[write_ptr[6:0]] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_last <= slot_last[read_ptr[6:0]];
    end
  end

  logic [5:0]          end_bytes [FRAME_SLOTS];
  logic [COUNT_BITS:0] end_write;
  logic [COUNT_BITS:0] end_read;
  logic                end_push;
  logic                end_pop;

  assign end_push = write_now && beat_last;
  assign end_pop  = read_pending && read_last;

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_bytes[end_write[COUNT_BITS-1:0]] <= keep_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_write <= '0;
      end_read  <= '0;
    end else begin
      end_write <= end_write + (COUNT_BITS + 1)'(end_push);
      end_read  <= end_read + (COUNT_BITS + 1)'(end_pop);
    end
  end

  // ==========================================================================
  // Window fill
  // ==========================================================================

  assign fill_valid = read_pending || bypass;
  assign fill_hint  = read_pending || beat_valid;
  assign fill_data  = read_pending ? half_rdata[read_half] : beat_data;
  assign fill_last  = read_pending ? read_last : beat_last;
  assign fill_bytes = read_pending ? end_bytes[end_read[COUNT_BITS-1:0]] : keep_bytes;

endmodule
