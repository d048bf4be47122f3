// ----------------------------------------------------------------------------
// descriptor_queue.sv   Descriptor queue of 64 entries in two SRAMs
// ----------------------------------------------------------------------------

module descriptor_queue
  import geneve_decap_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // From frame control
  input  logic                 push_valid,
  input  logic [BEAT_BITS-1:0] push_data,

  // To the descriptor output register
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  input  logic                 out_take
);

  // ==========================================================================
  // Pointers and access slots
  // ==========================================================================

  // A push always takes the SRAM, and a read waits for a cycle without one.
  // Reads are never issued in two cycles in a row. A read is repeated until
  // its entry is taken, because the word is only held for the cycle after
  // the read.
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;
  logic       queue_empty;
  logic       read_now;
  logic       read_pending;
  logic       write_now;

  assign queue_empty = write_ptr == read_ptr;
  assign read_now    = !read_pending && !queue_empty && !push_valid;
  assign write_now   = push_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      read_pending <= 1'b0;
    end else begin
      write_ptr    <= write_ptr + 7'(write_now);
      read_pending <= read_now;
      if (out_take) begin
        read_ptr <= read_ptr + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic                 sram_ce;
  logic [5:0]           sram_addr;
  logic [BEAT_BITS-1:0] sram_rdata;

  assign sram_ce   = read_now || write_now;
  assign sram_addr = push_valid ? write_ptr[5:0] : read_ptr[5:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_64x256 u_sram (
      .clk        (clk),
      .test_enable(scan_en),
      .ce         (sram_ce),
      .we         (write_now),
      .addr       (sram_addr),
      .wdata      (push_data[bank*256 +: 256]),
      .rdata      (sram_rdata[bank*256 +: 256])
    );
  end

  // ==========================================================================
  // Output and bypass
  // ==========================================================================

  // An empty queue passes the pushed descriptor on in the same cycle, and
  // still writes it, so that it can be read back if it is not taken.
  assign out_valid = read_pending || (queue_empty && push_valid);
  assign out_data  = read_pending ? sram_rdata : push_data;

endmodule
