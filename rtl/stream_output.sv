// ----------------------------------------------------------------------------
// stream_output.sv   Stream and descriptor port registers
// ----------------------------------------------------------------------------

module stream_output
  import geneve_decap_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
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
  logic       first_taken;
  logic       desc_taken;
  logic       main_first;
  logic [1:0] frame_lead;
  logic [1:0] lead_next;
  logic       frame_open;
  logic       lead_beat;
  logic       lead_desc;

  assign beat_taken  = m_axis_tvalid && m_axis_tready;
  assign first_taken = beat_taken && main_first;
  assign desc_taken  = m_desc_valid && m_desc_ready;
  assign lead_next   = frame_lead + 2'(first_taken) - 2'(desc_taken);
  assign lead_beat   = frame_lead == 2'b01;
  assign lead_desc   = frame_lead == 2'b11;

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
  // Frame order between the channels
  // ==========================================================================

  // A first beat may be loaded while no descriptor is owed, a descriptor
  // while no first beat is owed, counting this cycle's transfers. First beats
  // are loaded at least two cycles apart.
  logic first_allowed;
  logic desc_allowed;
  logic first_loaded;

  assign first_allowed = !lead_next[0] || lead_next[1];
  assign desc_allowed  = !lead_next[1];

  // ==========================================================================
  // Stream register slice
  // ==========================================================================

  logic                  main_free;
  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  skid_data;
  logic [BEAT_BYTES-1:0] skid_keep;
  logic                  skid_last;
  logic                  skid_first;
  logic                  beat_accept;
  logic                  source_valid;
  logic                  source_first;
  logic                  main_from_skid;
  logic                  main_from_input;
  logic                  main_load;
  logic                  skid_load;
  logic                  repair_close;
  logic                  repair_frame;

  assign beat_ready   = !skid_valid;
  assign beat_accept  = beat_valid && beat_ready;
  assign main_free    = !m_axis_tvalid || m_axis_tready;
  assign source_valid = skid_valid || beat_accept;
  assign source_first = skid_valid ? skid_first : beat_first;

  assign main_load       = !repair && main_free && source_valid && (!source_first || (first_allowed && !first_loaded));
  assign main_from_skid  = main_load && skid_valid;
  assign main_from_input = main_load && !skid_valid;
  assign skid_load       = beat_accept && !main_from_input;

  // Repair beats are loaded into an empty register, closing a part-sent frame
  // first and then sending the frame owed to a sent descriptor.
  assign repair_close = repair && !rst && !m_axis_tvalid && frame_open;
  assign repair_frame = repair && !rst && !m_axis_tvalid && !frame_open && lead_desc && !first_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
      first_loaded  <= 1'b0;
    end else begin
      m_axis_tvalid <= main_load || repair_close || repair_frame || (m_axis_tvalid && !m_axis_tready);
      skid_valid    <= skid_load || (skid_valid && !main_from_skid);
      first_loaded  <= (main_load && source_first) || repair_frame;
    end
  end

  // Data, keep and flags; a repair beat selects neither source and so is 0
  always_ff @(posedge clk) begin
    if (main_load || repair_close || repair_frame) begin
      m_axis_tdata <= ({BEAT_BITS{main_from_skid}} & skid_data) | ({BEAT_BITS{main_from_input}} & beat_data);
      m_axis_tkeep <= main_load ? (skid_valid ? skid_keep : beat_keep) : BEAT_BYTES'(1);
      m_axis_tlast <= main_load ? (skid_valid ? skid_last : beat_last) : 1'b1;
      main_first   <= main_load ? source_first : repair_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data  <= beat_data;
      skid_keep  <= beat_keep;
      skid_last  <= beat_last;
      skid_first <= beat_first;
    end
  end

  // ==========================================================================
  // Descriptor register
  // ==========================================================================

  logic desc_load;
  logic repair_desc;

  assign desc_load   = !repair && (!m_desc_valid || m_desc_ready) && desc_valid && desc_allowed;
  assign desc_take   = desc_load;
  assign repair_desc = repair && !rst && !m_desc_valid && lead_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_desc_valid <= 1'b0;
    end else begin
      m_desc_valid <= desc_load || repair_desc || (m_desc_valid && !m_desc_ready);
    end
  end

  // A repair descriptor carries only ABORTED
  always_ff @(posedge clk) begin
    if (desc_load || repair_desc) begin
      m_desc_data               <= desc_load ? desc_data : '0;
      m_desc_data[DESC_ABORTED] <= desc_load ? desc_data[DESC_ABORTED] : 1'b1;
    end
  end

endmodule
