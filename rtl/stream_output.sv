// ----------------------------------------------------------------------------
// stream_output.sv   Stream and descriptor port registers
// ----------------------------------------------------------------------------

module stream_output
  import geneve_decap_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  open_flag_clear,

  // Realigned beats
  input  logic                  beat_valid,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [BEAT_BYTES-1:0] beat_keep,
  input  logic                  beat_last,
  input  logic                  beat_first,
  output logic                  beat_ready,

  // Descriptors
  input  logic                  desc_valid,
  input  logic [BEAT_BITS-1:0]  desc_data,
  output logic                  desc_take,

  // Stream output port
  output logic [BEAT_BITS-1:0]  m_axis_tdata,
  output logic [BEAT_BYTES-1:0] m_axis_tkeep,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  // Descriptor output port
  output logic [BEAT_BITS-1:0]  m_desc_data,
  output logic                  m_desc_valid,
  input  logic                  m_desc_ready
);

  // ==========================================================================
  // Transfers and open-frame flags
  // ==========================================================================

  // frame_lead is first beats taken minus descriptors taken (-1, 0 or +1).
  // It and frame_open survive a core reset and are cleared only with both
  // domains in reset; after a core reset alone they say what to send.
  logic       beat_taken;
  logic       main_first;
  logic [1:0] frame_lead;
  logic       frame_open;
  logic       lead_beat;
  logic       lead_desc;

  assign beat_taken = m_axis_tvalid && m_axis_tready;
  assign lead_beat  = frame_lead == 2'b01;
  assign lead_desc  = frame_lead == 2'b11;

  // The ready inputs arrive late, so the next lead is formed for each pair of
  // ready values from registers alone, and the readies only select among the
  // four. Index 2 * tready + desc_ready.
  logic [1:0] lead_after [4];
  logic [1:0] lead_next;

  for (genvar readies = 0; readies < 4; readies++) begin : g_lead
    localparam bit BEAT_READY = readies / 2;
    localparam bit DESC_READY = readies % 2;

    assign lead_after[readies] = frame_lead + 2'(BEAT_READY && m_axis_tvalid && main_first)
                                            - 2'(DESC_READY && m_desc_valid);
  end

  assign lead_next = lead_after[{m_axis_tready, m_desc_ready}];

  always_ff @(posedge clk) begin
    if (open_flag_clear) begin
      frame_lead <= 2'b00;
      frame_open <= 1'b0;
    end else begin
      frame_lead <= lead_next;
      if (beat_taken) begin
        frame_open <= !m_axis_tlast;
      end
    end
  end

  // Repairs run from the end of a reset until both channels are level again
  logic repair;

  always_ff @(posedge clk) begin
    if (rst) begin
      repair <= 1'b1;
    end else if (!frame_open && (frame_lead == 2'b00)) begin
      repair <= 1'b0;
    end
  end

  // ==========================================================================
  // Stream register slice
  // ==========================================================================

  // A first beat may be loaded while no descriptor is owed, a descriptor
  // while no first beat is owed, counting this cycle's transfers. A first
  // beat also waits until its own descriptor is loaded, in the same cycle at
  // the latest.
  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  skid_data;
  logic [BEAT_BYTES-1:0] skid_keep;
  logic                  skid_last;
  logic                  skid_first;
  logic                  first_loaded;
  logic                  beat_accept;
  logic                  source_valid;
  logic                  source_first;
  logic [3:0]            main_load_after;
  logic                  main_load;
  logic [3:0]            desc_load_after;
  logic                  desc_load;
  logic                  desc_ahead;
  logic                  repair_close;
  logic                  repair_frame;
  logic                  main_enable;

  assign beat_ready   = !skid_valid;
  assign beat_accept  = beat_valid && beat_ready;
  assign source_valid = skid_valid || beat_accept;
  assign source_first = skid_valid ? skid_first : beat_first;

  for (genvar readies = 0; readies < 4; readies++) begin : g_main
    localparam bit BEAT_READY = readies / 2;

    assign main_load_after[readies] = !repair && source_valid && (!m_axis_tvalid || BEAT_READY) &&
                                      (!source_first || ((!lead_after[readies][0] || lead_after[readies][1]) &&
                                                         (desc_ahead || desc_load_after[readies])));
  end

  assign main_load = main_load_after[{m_axis_tready, m_desc_ready}];

  // Repair beats are loaded into an empty register, closing a part-sent frame
  // first and then sending the frame owed to a sent descriptor.
  assign repair_close = repair && !rst && !m_axis_tvalid && frame_open;
  assign repair_frame = repair && !rst && !m_axis_tvalid && !frame_open && lead_desc && !first_loaded;
  assign main_enable  = main_load || repair_close || repair_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
      first_loaded  <= 1'b0;
    end else begin
      m_axis_tvalid <= main_enable || (m_axis_tvalid && !m_axis_tready);
      skid_valid    <= source_valid && !main_load;
      first_loaded  <= (main_load && source_first) || repair_frame;
    end
  end

  // Data, keep and flags. The register is loaded whenever it is free, and
  // m_axis_tvalid alone says whether the load was a beat, so that the ready
  // input meets one gate ahead of the clock gate. The last flag is qualified
  // by the beat's valid, so it is known from the first free cycle after reset. A repair beat is 0 with
  // lane 0 kept, and is loaded only while repair is high, when no source beat
  // can be.
  logic main_free;
  logic main_clk;
  logic skid_clk;

  assign main_free = !m_axis_tvalid || m_axis_tready || rst;

  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_free),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (repair) begin
      m_axis_tdata <= '0;
      m_axis_tkeep <= BEAT_BYTES'(1);
      m_axis_tlast <= 1'b1;
      main_first   <= repair_frame;
    end else if (skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tkeep <= skid_keep;
      m_axis_tlast <= skid_last;
      main_first   <= skid_first;
    end else begin
      m_axis_tdata <= beat_data;
      m_axis_tkeep <= beat_keep;
      m_axis_tlast <= beat_valid && beat_last;
      main_first   <= beat_first;
    end
  end

  // The skid register follows the input while it is empty, and is marked
  // full only if the beat was not moved on, so its enable is not on the
  // ready path.
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (!skid_valid),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= beat_data;
    skid_keep  <= beat_keep;
    skid_last  <= beat_valid && beat_last;
    skid_first <= beat_first;
  end

  // ==========================================================================
  // Descriptor register
  // ==========================================================================

  logic repair_desc;

  for (genvar readies = 0; readies < 4; readies++) begin : g_desc
    localparam bit DESC_READY = readies % 2;

    assign desc_load_after[readies] = !repair && desc_valid && (!m_desc_valid || DESC_READY) &&
                                      !lead_after[readies][1];
  end

  assign desc_load   = desc_load_after[{m_axis_tready, m_desc_ready}];
  assign desc_take   = desc_load;
  assign repair_desc = repair && !rst && !m_desc_valid && lead_beat;

  // A descriptor loaded ahead of its first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ahead <= 1'b0;
    end else if (desc_load != (main_load && source_first)) begin
      desc_ahead <= desc_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_desc_valid <= 1'b0;
    end else begin
      m_desc_valid <= desc_load || repair_desc || (m_desc_valid && !m_desc_ready);
    end
  end

  // Loaded whenever free, as the stream register. A repair descriptor
  // carries only ABORTED.
  logic desc_free;
  logic desc_clk;

  assign desc_free = !m_desc_valid || m_desc_ready;

  clock_gate u_desc_gate (
    .clk        (clk),
    .enable     (desc_free),
    .test_enable(scan_en),
    .gated_clk  (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (repair) begin
      m_desc_data               <= '0;
      m_desc_data[DESC_ABORTED] <= 1'b1;
    end else begin
      m_desc_data <= desc_data;
    end
  end

endmodule
