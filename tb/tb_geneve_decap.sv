// ----------------------------------------------------------------------------
// tb_geneve_decap.sv   Self-checking top-level testbench of geneve_decap
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_geneve_decap;

  import geneve_model_pkg::*;
  import tb_frames_pkg::*;

  localparam int LATENCY_LIMIT = 14;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  real period_ns = 0.8333;
  int  period_ps = 0;
  int  high_ps   = 0;
  int  low_ps    = 0;

  longint core_edges = 0;

  // Both clocks change in one process, so cfg_clk rises in the same step as
  // every second core_clk edge and no delta-cycle race separates them. The
  // edge count changes just before the edge, so every process reads the same
  // number at that edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps    = period_ps / 2;
    high_ps   = period_ps - low_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      core_edges++;
      core_clk = 1'b1;
      cfg_clk  = !cfg_clk;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Index of the last core_clk rising edge
  function automatic longint cycle_now();
    return core_edges;
  endfunction

  function automatic real time_ns();
    return (real'(low_ps) + real'(period_ps) * real'(core_edges - 1)) / 1000.0;
  endfunction

  // cfg_clk rises on core edges 1, 3, 5 and so on
  function automatic longint cfg_cycle_now();
    return (cycle_now() + 1) / 2;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [511:0] s_axis_tdata  = '0;
  logic [63:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  logic [511:0] m_desc_data;
  logic         m_desc_valid;
  logic         m_desc_ready = 1'b0;

  logic [15:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata  = '0;
  logic [3:0]   s_axil_wstrb  = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [15:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  geneve_decap dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_desc_data    (m_desc_data),
    .m_desc_valid   (m_desc_valid),
    .m_desc_ready   (m_desc_ready),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================

  string       test_name = "workload";
  int          seed      = 1;
  bit          trace     = 0;
  int          errors    = 0;
  geneve_model model     = null;
  table_image  image     = null;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR edge %0d: %s", cycle_now(), message);
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // Edge numbers count the first rising edge after a pin change as 1. The pins
  // change only at falling core_clk edges.
  longint core_fall_edge = 1;
  longint core_rise_edge = -1;
  longint cfg_fall_edge  = 1;
  longint cfg_rise_edge  = -1;
  bit     monitors_on    = 0;

  function automatic bit core_edge_in(longint after_fall, longint after_rise);
    longint edge_index;
    edge_index = cycle_now();
    if (core_fall_edge < 0 || edge_index < core_fall_edge + after_fall - 1) return 0;
    if (core_rise_edge < core_fall_edge) return 1;
    return edge_index <= core_rise_edge + after_rise - 1;
  endfunction

  function automatic bit cfg_edge_in(longint after_fall, longint after_rise);
    longint edge_index;
    edge_index = cfg_cycle_now();
    if (cfg_fall_edge < 0 || edge_index < cfg_fall_edge + after_fall - 1) return 0;
    if (cfg_rise_edge < cfg_fall_edge) return 1;
    return edge_index <= cfg_rise_edge + after_rise - 1;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n     = 1'b0;
    core_fall_edge = cycle_now() + 1;
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n     = 1'b1;
    core_rise_edge = cycle_now() + 1;
  endtask

  // cfg_rst_n changes while cfg_clk is low, midway between its edges
  task automatic assert_cfg_reset();
    @(negedge core_clk);
    while (cfg_clk) @(negedge core_clk);
    cfg_rst_n     = 1'b0;
    cfg_fall_edge = cfg_cycle_now() + 1;
  endtask

  task automatic release_cfg_reset();
    @(negedge core_clk);
    while (cfg_clk) @(negedge core_clk);
    cfg_rst_n     = 1'b1;
    cfg_rise_edge = cfg_cycle_now() + 1;
  endtask

  // ==========================================================================
  // Stream source
  // ==========================================================================

  stream_frame source_queue [$];
  stream_frame source_frame       = null;
  int          source_beat        = 0;
  int          source_idle        = 0;
  int          source_gap_percent = 0;
  int          next_frame_id      = 0;
  bit          rate_window        = 0;
  longint      rate_offered       = 0;
  longint      rate_accepted      = 0;
  longint      rate_stall_edge    = 0;

  int          previous_length = 0;

  // A timed frame starts at least two cycles after the previous frame's
  // start, unless it is sent back to back
  function automatic void send(stream_frame frame);
    if (frame.timed && !frame.back_to_back && previous_length <= 64 && frame.gap_before == 0) frame.gap_before = 1;
    previous_length = frame.bytes.size();
    frame.id = next_frame_id++;
    source_queue.push_back(frame);
  endfunction

  task automatic present_beat();
    logic [511:0] data;
    logic [63:0]  keep;
    int           base;
    data = '0;
    keep = '0;
    base = 64 * source_beat;
    for (int lane = 0; lane < 64; lane++) begin
      if (base + lane < source_frame.bytes.size()) begin
        data[8*lane +: 8] = source_frame.bytes[base + lane];
        keep[lane]        = 1'b1;
      end
    end
    s_axis_tdata  <= data;
    s_axis_tkeep  <= keep;
    s_axis_tlast  <= (base + 64 >= source_frame.bytes.size());
    s_axis_tvalid <= 1'b1;
  endtask

  task automatic drive_source();
    if (s_axis_tvalid && !s_axis_tready) return;
    if (source_frame == null && source_queue.size() > 0) begin
      source_frame = source_queue.pop_front();
      source_beat  = 0;
      source_idle  = source_frame.gap_before;
    end
    if (source_frame == null) begin
      s_axis_tvalid <= 1'b0;
    end else if (source_idle > 0) begin
      source_idle--;
      s_axis_tvalid <= 1'b0;
    end else if (source_beat > 0 && source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      present_beat();
    end
  endtask

  // ==========================================================================
  // Sinks
  // ==========================================================================

  typedef enum int {
    SINK_READY,
    SINK_RANDOM,
    SINK_AFTER_VALID,
    SINK_HOLD
  } sink_mode_e;

  sink_mode_e data_sink_mode     = SINK_READY;
  sink_mode_e desc_sink_mode     = SINK_READY;
  int         sink_ready_percent = 60;

  function automatic logic next_ready(sink_mode_e mode, logic valid, logic ready);
    case (mode)
      SINK_READY:  return 1'b1;
      SINK_RANDOM: return $urandom_range(99) < sink_ready_percent;
      SINK_HOLD:   return 1'b0;
      default: begin
        if (valid && ready) return $urandom_range(1) == 1;
        if (valid)          return $urandom_range(99) < sink_ready_percent;
        return 1'b0;
      end
    endcase
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  expected_frame expected_frames [$];
  expected_frame expected_descriptors [$];
  expected_frame output_frame        = null;
  int            output_offset       = 0;
  bit            output_open         = 0;
  int            repair_beats        = 0;
  int            aborted_descriptors = 0;
  longint        frames_started      = 0;
  longint        descriptors_taken   = 0;
  longint        frames_accepted     = 0;
  longint        frames_completed    = 0;
  bit            latency_checked     = 0;
  int            latency_max         = 0;
  int            latency_frames      = 0;
  int            latency_last        = 0;
  int            frame_latency [int];
  longint        frame_start_edge [int];
  longint        input_end_edge      = 0;
  longint        input_start_wait    = 0;
  int            repairs_closed      = 0;
  int            repairs_framed      = 0;
  int            repairs_aborted     = 0;
  int            input_discards      = 0;
  int            strip_seen [int];
  int            dense_latency_max   = 0;
  int            dense_frames        = 0;
  int            recent_headers [3]  = '{0, 0, 0};

  logic [511:0]  last_m_data  = '0;
  logic [63:0]   last_m_keep  = '0;
  logic          last_m_last  = '0;
  logic          last_m_valid = '0;
  logic          last_m_ready = '0;
  logic [511:0]  last_d_data  = '0;
  logic          last_d_valid = '0;
  logic          last_d_ready = '0;

  function automatic bit keep_is_legal(logic [63:0] keep, logic last);
    if (!last) return keep == '1;
    if (keep == '0) return 0;
    return ((keep + 64'd1) & keep) == '0;
  endfunction

  // Option headers of the last three beats accepted, the latest first
  function automatic void note_headers();
    int count;
    count = (source_beat < source_frame.headers.size()) ? source_frame.headers[source_beat] : 0;
    recent_headers[2] = recent_headers[1];
    recent_headers[1] = recent_headers[0];
    recent_headers[0] = count;
  endfunction

  function automatic void monitor_input();
    expected_frame expected;
    if (!(s_axis_tvalid && s_axis_tready)) return;
    if (source_frame == null) begin
      fail("s_axis transfer with no frame on the bus");
      return;
    end
    if (rate_window) rate_accepted++;
    source_frame.beats_accepted++;
    if (source_beat == 0) begin
      frames_accepted++;
      source_frame.headers = headers_by_beat(source_frame.bytes);
      for (int back = 2; back >= 0; back--) begin
        if (recent_headers[back] > 2) begin
          source_frame.dense_beat = back + 1;
          source_frame.dense_beats++;
          source_frame.dense_headers += recent_headers[back];
          source_frame.dense_excess  += recent_headers[back] - 2;
        end
      end
      expected             = new();
      expected.source      = source_frame;
      expected.outcome     = model.process(source_frame.bytes);
      expected.start_cycle = cycle_now();
      input_start_wait     = cycle_now() - input_end_edge - 1;
      frame_start_edge[source_frame.id] = cycle_now();
      if (trace) $display("edge %0d: frame %0d (%s, %0d beats) accepted: %s", cycle_now(), source_frame.id,
                          source_frame.name, source_frame.beats(), expected.outcome.describe());
      if (expected.outcome.passed()) begin
        expected_frames.push_back(expected);
        expected_descriptors.push_back(expected);
      end
    end
    note_headers();
    source_beat++;
    if (s_axis_tlast) begin
      source_frame   = null;
      input_end_edge = cycle_now();
    end
  endfunction

  function automatic void monitor_output();
    int latency;
    if (!(m_axis_tvalid && m_axis_tready)) return;
    if (!keep_is_legal(m_axis_tkeep, m_axis_tlast)) begin
      fail($sformatf("m_axis tkeep %h with tlast %0b is not legal", m_axis_tkeep, m_axis_tlast));
    end

    // Repair beats after a reset of the core domain
    if (repair_beats > 0) begin
      if (m_axis_tkeep != 64'h1 || !m_axis_tlast || m_axis_tdata[7:0] != 8'h00) begin
        fail($sformatf("expected a repair beat (tkeep 0x1, tlast, data 0), got tkeep %h tlast %0b byte0 %h",
                       m_axis_tkeep, m_axis_tlast, m_axis_tdata[7:0]));
      end
      repair_beats--;
      if (output_open) repairs_closed++;
      else repairs_framed++;
      if (!output_open) frames_started++;
      output_open = 0;
      return;
    end

    // First beat of a frame
    if (!output_open) begin
      frames_started++;
      output_offset = 0;
      output_open   = 1;
      if (expected_frames.size() == 0) begin
        fail("m_axis frame with no passed frame left to send");
        output_frame = null;
      end else begin
        output_frame = expected_frames[0];
        latency      = int'(cycle_now() - output_frame.start_cycle);
        latency_last = latency;
        frame_latency[output_frame.source.id] = latency;
        if (trace) $display("edge %0d: frame %0d first beat out, latency %0d", cycle_now(), output_frame.source.id, latency);
        if (latency_checked && output_frame.source.timed && output_frame.outcome.option_count <= 8) begin
          latency_frames++;
          if (output_frame.source.dense_beat > 0) begin
            check_dense_latency(output_frame, latency);
          end else begin
            if (latency > latency_max) latency_max = latency;
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("frame %0d (%s, %s) latency %0d cycles", output_frame.source.id,
                             output_frame.source.name, output_frame.outcome.describe(), latency));
            end
          end
          if (descriptors_taken < frames_started - 1 ||
              (descriptors_taken == frames_started - 1 && !m_desc_valid)) begin
            fail($sformatf("frame %0d: first beat left before its descriptor was offered",
                           output_frame.source.id));
          end
        end
      end
    end

    // Data
    if (output_frame != null) begin
      for (int lane = 0; lane < 64; lane++) begin
        if (m_axis_tkeep[lane]) begin
          if (output_offset >= output_frame.outcome.data.size()) begin
            fail($sformatf("frame %0d: output longer than %0d bytes", output_frame.source.id,
                           output_frame.outcome.data.size()));
            output_frame = null;
            break;
          end
          if (m_axis_tdata[8*lane +: 8] != output_frame.outcome.data[output_offset]) begin
            fail($sformatf("frame %0d (%s, %s): byte %0d is %h, expected %h", output_frame.source.id,
                           output_frame.source.name, output_frame.outcome.describe(), output_offset,
                           m_axis_tdata[8*lane +: 8], output_frame.outcome.data[output_offset]));
            output_frame = null;
            break;
          end
          output_offset++;
        end
      end
    end

    if (m_axis_tlast) begin
      output_open = 0;
      if (output_frame != null) begin
        if (output_offset != output_frame.outcome.data.size()) begin
          fail($sformatf("frame %0d: output ends after %0d of %0d bytes", output_frame.source.id,
                         output_offset, output_frame.outcome.data.size()));
        end
      end
      if (expected_frames.size() > 0) void'(expected_frames.pop_front());
      frames_completed++;
    end
  endfunction

  function automatic void monitor_descriptor();
    expected_frame expected;
    if (!(m_desc_valid && m_desc_ready)) return;
    descriptors_taken++;
    if (aborted_descriptors > 0) begin
      aborted_descriptors--;
      repairs_aborted++;
      if (m_desc_data != ABORTED_DESCRIPTOR) begin
        fail($sformatf("expected an ABORTED descriptor, got %h", m_desc_data));
      end
      return;
    end
    if (expected_descriptors.size() == 0) begin
      fail($sformatf("descriptor %h with no passed frame left", m_desc_data));
      return;
    end
    expected = expected_descriptors.pop_front();
    if (m_desc_data != expected.outcome.descriptor) begin
      fail($sformatf("frame %0d (%s, %s): descriptor\n  got      %h\n  expected %h", expected.source.id,
                     expected.source.name, expected.outcome.describe(), m_desc_data,
                     expected.outcome.descriptor));
    end
    if (m_desc_data[0]) strip_seen[int'(m_desc_data[120:112]) % 64] = 1;
    else                strip_seen[-1] = 1;
  endfunction

  // At most one frame is ahead on either channel
  function automatic void check_pairing();
    if (m_axis_tvalid && !output_open && repair_beats == 0 && descriptors_taken < frames_started) begin
      fail($sformatf("first beat of frame %0d offered before descriptor %0d was taken",
                     frames_started, frames_started - 1));
    end
    if (m_desc_valid && aborted_descriptors == 0 && frames_started < descriptors_taken) begin
      fail($sformatf("descriptor %0d offered before the first beat of frame %0d was taken",
                     descriptors_taken, descriptors_taken - 1));
    end
  endfunction

  function automatic void check_stable();
    if (core_edge_in(4, 5)) return;
    if (last_m_valid && !last_m_ready &&
        (!m_axis_tvalid || m_axis_tdata != last_m_data || m_axis_tkeep != last_m_keep || m_axis_tlast != last_m_last)) begin
      fail("m_axis changed or dropped valid before its transfer");
    end
    if (last_d_valid && !last_d_ready && (!m_desc_valid || m_desc_data != last_d_data)) begin
      fail("m_desc changed or dropped valid before its transfer");
    end
  endfunction

  function automatic void check_core_reset_ports();
    if (core_edge_in(4, 259) && s_axis_tready !== 1'b0) fail("s_axis_tready high in core reset or table clear");
    if (core_edge_in(5, 4) && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high in core reset");
    if (core_edge_in(5, 4) && m_desc_valid !== 1'b0) fail("m_desc_valid high in core reset");
  endfunction

  // The core domain enters reset: frames in flight go, open frames get repairs
  function automatic void core_reset_entered();
    if (trace) begin
      $display("edge %0d: core reset entered, output open %0b, %0d first beats, %0d descriptors", cycle_now(),
               output_open, frames_started, descriptors_taken);
    end
    if (output_open) repair_beats++;
    if (descriptors_taken > frames_started) repair_beats += int'(descriptors_taken - frames_started);
    if (frames_started > descriptors_taken) aborted_descriptors += int'(frames_started - descriptors_taken);
    if (source_frame != null) begin
      if (source_frame.beats_accepted > 0) begin
        source_frame.discarded = 1;
        input_discards++;
      end
    end
    expected_frames.delete();
    expected_descriptors.delete();
    output_frame = null;
    model.reset_core();
  endfunction

  bit discarding = 0;

  always @(posedge core_clk) begin
    if (monitors_on) begin
      check_core_reset_ports();
      check_pairing();
      check_stable();
      if (rate_window && s_axis_tvalid) rate_offered++;
      if (rate_window && s_axis_tvalid && !s_axis_tready && rate_stall_edge == 0) rate_stall_edge = cycle_now();
      discarding = 0;
      if (source_frame != null) discarding = source_frame.discarded;
      if (discarding && s_axis_tvalid && s_axis_tready) begin
        note_headers();
        source_beat++;
        if (s_axis_tlast) source_frame = null;
      end else begin
        monitor_input();
      end
      monitor_output();
      monitor_descriptor();
      if (cycle_now() == core_fall_edge + 3) core_reset_entered();
    end
    last_m_data  = m_axis_tdata;
    last_m_keep  = m_axis_tkeep;
    last_m_last  = m_axis_tlast;
    last_m_valid = m_axis_tvalid;
    last_m_ready = m_axis_tready;
    last_d_data  = m_desc_data;
    last_d_valid = m_desc_valid;
    last_d_ready = m_desc_ready;
    drive_source();
    m_axis_tready <= next_ready(data_sink_mode, m_axis_tvalid, m_axis_tready);
    m_desc_ready  <= next_ready(desc_sink_mode, m_desc_valid, m_desc_ready);
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam int AXIL_TIMEOUT = 3000;
  localparam int AXIL_ABORTED = -2;
  localparam int AXIL_TIMED_OUT = -1;

  int     bready_delay        = 0;
  int     rready_delay        = 0;
  longint axil_handshake_edge = 0;

  // The master samples at cfg_clk rising edges and changes its outputs at the
  // next falling core_clk edge. A nonblocking drive from a resumed task can
  // reach the DUT at the same edge in Verilator, so none is used here.
  task automatic cfg_drive_slot();
    if (core_clk !== 1'b0) @(negedge core_clk);
  endtask

  // The master shares cfg_rst_n with the slave, so it abandons its request
  // when the pin falls.
  task automatic axil_write(input bit [15:0] address, input bit [31:0] data, output int response,
                            input int data_delay = 0);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int wait_cycles;
    int delay;
    response = AXIL_TIMED_OUT;
    cfg_drive_slot();
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'($urandom);
    s_axil_wvalid  = (data_delay == 0);
    address_done   = 0;
    data_done      = 0;
    wait_cycles    = 0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken    = s_axil_wvalid && s_axil_wready;
      if (!cfg_rst_n) begin
        cfg_drive_slot();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        response       = AXIL_ABORTED;
        return;
      end
      if ((address_taken || address_done) && (data_taken || data_done)) axil_handshake_edge = cycle_now();
      cfg_drive_slot();
      if (address_taken) begin
        address_done   = 1;
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done     = 1;
        s_axil_wvalid = 1'b0;
      end
      if (!data_done && data_delay > 0) begin
        data_delay--;
        if (data_delay == 0) s_axil_wvalid = 1'b1;
      end
      wait_cycles++;
      if (wait_cycles > AXIL_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to %h not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        return;
      end
    end
    delay         = bready_delay;
    wait_cycles   = 0;
    s_axil_bready = (delay == 0);
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_drive_slot();
        s_axil_bready = 1'b0;
        response      = AXIL_ABORTED;
        return;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response = int'(s_axil_bresp);
        cfg_drive_slot();
        s_axil_bready = 1'b0;
        return;
      end
      cfg_drive_slot();
      if (delay > 0) begin
        delay--;
        if (delay == 0) s_axil_bready = 1'b1;
      end
      wait_cycles++;
      if (wait_cycles > AXIL_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to %h got no response", address));
        s_axil_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axil_read(input bit [15:0] address, output bit [31:0] data, output int response);
    int wait_cycles;
    int delay;
    response = AXIL_TIMED_OUT;
    data     = '0;
    cfg_drive_slot();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    wait_cycles    = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_drive_slot();
        s_axil_arvalid = 1'b0;
        response       = AXIL_ABORTED;
        return;
      end
      if (s_axil_arready) break;
      wait_cycles++;
      if (wait_cycles > AXIL_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %h not accepted", address));
        cfg_drive_slot();
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    axil_handshake_edge = cycle_now();
    delay       = rready_delay;
    wait_cycles = 0;
    cfg_drive_slot();
    s_axil_arvalid = 1'b0;
    s_axil_rready  = (delay == 0);
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_drive_slot();
        s_axil_rready = 1'b0;
        response      = AXIL_ABORTED;
        return;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        response = int'(s_axil_rresp);
        data     = s_axil_rdata;
        cfg_drive_slot();
        s_axil_rready = 1'b0;
        return;
      end
      cfg_drive_slot();
      if (delay > 0) begin
        delay--;
        if (delay == 0) s_axil_rready = 1'b1;
      end
      wait_cycles++;
      if (wait_cycles > AXIL_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %h got no response", address));
        s_axil_rready = 1'b0;
        return;
      end
    end
  endtask

  // Slave-side checks: responses, stability, reset behaviour
  int     writes_open       = 0;
  int     write_addresses   = 0;
  int     write_data        = 0;
  int     reads_open        = 0;
  logic   last_bvalid       = '0;
  logic   last_bready       = '0;
  logic   [1:0] last_bresp  = '0;
  logic   last_rvalid       = '0;
  logic   last_rready       = '0;
  logic   [31:0] last_rdata = '0;
  logic   [1:0] last_rresp  = '0;

  always @(posedge cfg_clk) begin
    if (monitors_on) begin
      if (!cfg_rst_n) begin
        writes_open     = 0;
        write_addresses = 0;
        write_data      = 0;
        reads_open      = 0;
      end
      if (cfg_edge_in(4, 3) && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
        fail("AXI4-Lite ready high in cfg reset");
      end
      if (cfg_edge_in(5, 4) && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
        fail("AXI4-Lite response valid high in cfg reset");
      end
      if (core_edge_in(5, 259) && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) ||
                                   (s_axil_arvalid && s_axil_arready))) begin
        fail("AXI4-Lite request accepted while the core domain is in reset or clearing");
      end
      if (!cfg_edge_in(1, 5)) begin
        if (s_axil_bvalid && writes_open == 0) fail("AXI4-Lite write response with no write outstanding");
        if (s_axil_rvalid && reads_open == 0) fail("AXI4-Lite read response with no read outstanding");
        if (last_bvalid && !last_bready && (!s_axil_bvalid || s_axil_bresp != last_bresp)) begin
          fail("AXI4-Lite write response changed before it was taken");
        end
        if (last_rvalid && !last_rready && (!s_axil_rvalid || s_axil_rresp != last_rresp || s_axil_rdata != last_rdata)) begin
          fail("AXI4-Lite read response changed before it was taken");
        end
      end
      if (s_axil_bvalid && s_axil_bready && writes_open > 0) writes_open--;
      if (s_axil_rvalid && s_axil_rready && reads_open > 0) reads_open--;
      if (s_axil_awvalid && s_axil_awready) write_addresses++;
      if (s_axil_wvalid && s_axil_wready) write_data++;
      while (write_addresses > 0 && write_data > 0) begin
        write_addresses--;
        write_data--;
        writes_open++;
      end
      if (s_axil_arvalid && s_axil_arready) reads_open++;
    end
    last_bvalid = s_axil_bvalid;
    last_bready = s_axil_bready;
    last_bresp  = s_axil_bresp;
    last_rvalid = s_axil_rvalid;
    last_rready = s_axil_rready;
    last_rdata  = s_axil_rdata;
    last_rresp  = s_axil_rresp;
  end

  // ==========================================================================
  // Registers and tables through the model
  // ==========================================================================

  task automatic write_reg(bit [15:0] address, bit [31:0] data);
    int       response;
    bit [1:0] expected;
    axil_write(address, data, response);
    expected = model.write_register(address, data);
    if (response != int'(expected)) begin
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic read_reg(bit [15:0] address, output bit [31:0] data);
    int       response;
    bit [31:0] expected_data;
    bit [1:0] expected;
    axil_read(address, data, response);
    expected = model.read_register(address, expected_data);
    if (response != int'(expected) || data != expected_data) begin
      fail($sformatf("read of %h: %h response %0d, expected %h response %0d", address, data, response,
                     expected_data, expected));
    end
  endtask

  task automatic check_reg(bit [15:0] address);
    bit [31:0] data;
    read_reg(address, data);
  endtask

  task automatic check_all_registers();
    bit [15:0] addresses [] = '{REG_ID, REG_CONFIG, REG_DROP_RULES, REG_OPTION_SEED, REG_VNI_SEED0,
                                REG_VNI_SEED1, REG_TABLE_DATA0, REG_TABLE_DATA1, REG_TABLE_DATA2,
                                REG_TABLE_CMD, REG_FRAMES_DECAP, REG_FRAMES_BYPASS, REG_DROP_MALFORMED,
                                REG_DROP_NON_TUNNEL, REG_DROP_OAM, REG_DROP_UNKNOWN_VNI, REG_DROP_CRITICAL};
    foreach (addresses[i]) check_reg(addresses[i]);
  endtask

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++) check_reg(16'(REG_FRAMES_DECAP + 4 * i));
  endtask

  task automatic write_table(table_write_t write);
    if (model.table_data[0] != write.data[0]) write_reg(REG_TABLE_DATA0, write.data[0]);
    if (model.table_data[1] != write.data[1]) write_reg(REG_TABLE_DATA1, write.data[1]);
    if (write.table_select == TABLE_OPTION && model.table_data[2] != write.data[2]) begin
      write_reg(REG_TABLE_DATA2, write.data[2]);
    end
    write_reg(REG_TABLE_CMD, {22'd0, write.table_select, write.index});
  endtask

  task automatic load_image();
    table_write_t writes [$];
    image.take_writes(writes);
    foreach (writes[i]) write_table(writes[i]);
  endtask

  // Reads an entry back with TABLE_CMD and compares it with the model
  task automatic check_table_entry(bit [1:0] table_select, bit [7:0] index);
    write_reg(REG_TABLE_CMD, {15'd0, 1'b1, 6'd0, table_select, index});
    check_reg(REG_TABLE_DATA0);
    check_reg(REG_TABLE_DATA1);
    if (table_select == TABLE_OPTION) check_reg(REG_TABLE_DATA2);
  endtask

  // Reads an entry back with TABLE_CMD and compares it with the image
  task automatic check_image_entry(bit [1:0] table_select, bit [7:0] index);
    bit [31:0] expected [3];
    bit [31:0] data;
    int        words;
    if (table_select == TABLE_OPTION) begin
      expected[0] = image.option_bucket[index][31:0];
      expected[1] = image.option_bucket[index][63:32];
      expected[2] = image.option_action[index];
      words       = 3;
    end else begin
      expected[0] = image.vni_entry[table_select - 1][index][31:0];
      expected[1] = image.vni_entry[table_select - 1][index][63:32];
      words       = 2;
    end

    // A data word that already holds the expected value is overwritten first,
    // so that a read command which leaves the word alone cannot pass
    for (int w = 0; w < words; w++) begin
      if (model.table_data[w] == expected[w]) write_reg(16'(REG_TABLE_DATA0 + 4 * w), ~expected[w]);
    end

    write_reg(REG_TABLE_CMD, {15'd0, 1'b1, 6'd0, table_select, index});
    for (int w = 0; w < words; w++) begin
      read_reg(16'(REG_TABLE_DATA0 + 4 * w), data);
      if (data != expected[w]) begin
        fail($sformatf("table %0d entry %0d word %0d reads %h, image holds %h", table_select, index, w, data,
                       expected[w]));
      end
    end
  endtask

  task automatic write_seeds(bit [23:0] option_seed, bit [23:0] vni_seed0, bit [23:0] vni_seed1);
    write_reg(REG_OPTION_SEED, 32'(option_seed));
    write_reg(REG_VNI_SEED0, 32'(vni_seed0));
    write_reg(REG_VNI_SEED1, 32'(vni_seed1));
    image.option_seed = option_seed;
    image.vni_seed0   = vni_seed0;
    image.vni_seed1   = vni_seed1;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  option_rule_t rules [$];
  bit [23:0]    vnis [$];

  function automatic int load_rules(int count);
    option_rule_t rule;
    int placed;
    int attempts;
    placed   = 0;
    attempts = 0;
    while (placed < count && attempts < 20 * count + 100) begin
      attempts++;
      rule.option_class = 16'($urandom);
      rule.option_type  = 8'($urandom);
      rule.first_slot   = 4'($urandom_range(13));
      rule.words        = $urandom_range(1, 4);
      if (image.add_option_rule(rule, 7'($urandom), 10'($urandom))) begin
        rules.push_back(rule);
        placed++;
      end
    end
    return rules.size();
  endfunction

  function automatic int load_vnis(int count);
    bit [23:0] vni;
    int placed;
    int attempts;
    placed   = 0;
    attempts = 0;
    while (placed < count && attempts < 2 * count + 50) begin
      attempts++;
      vni = 24'($urandom);
      if (image.add_vni(vni, $urandom, 7'($urandom))) begin
        vnis.push_back(vni);
        placed++;
      end
    end
    return vnis.size();
  endfunction

  function automatic bit [23:0] unknown_vni();
    bit [23:0] vni;
    do vni = 24'($urandom); while (image.holds_vni(vni));
    return vni;
  endfunction

  function automatic void add_rule_option(frame_recipe recipe, int words);
    option_rule_t rule;
    rule = rules[$urandom_range(rules.size() - 1)];
    recipe.add_option(rule.option_class, rule.option_type, words);
  endfunction

  // Option of a key that no rule holds; critical when the type says so
  function automatic void add_unknown_option(frame_recipe recipe, int words, bit critical);
    bit [15:0] option_class;
    bit [7:0]  option_type;
    bit        known;
    do begin
      option_class = 16'($urandom);
      option_type  = {critical, 7'($urandom)};
      known        = 0;
      foreach (rules[i]) if (rules[i].option_class == option_class && rules[i].option_type == option_type) known = 1;
    end while (known);
    recipe.add_option(option_class, option_type, words);
  endfunction

  function automatic void set_encapsulation(frame_recipe recipe, int kind);
    recipe.vlan = kind[0];
    recipe.ipv6 = kind[1];
    recipe.ihl  = kind[1] ? 5 : $urandom_range(5, 15);
  endfunction

  function automatic stream_frame make_frame(frame_recipe recipe, int gap = 0, bit timed = 1);
    stream_frame frame;
    frame              = new();
    frame.bytes        = recipe.build();
    frame.gap_before   = gap;
    frame.option_count = recipe.plain ? 0 : recipe.options.size();
    frame.name         = recipe.name;
    frame.timed        = timed;
    return frame;
  endfunction

  // Tunnel frame within the line rate: up to two options a beat
  function automatic frame_recipe random_tunnel(int max_beats, int max_options, int match_percent = 70,
                                                int hit_percent = 90);
    frame_recipe recipe;
    int beats;
    int options;
    int length;
    recipe = new();
    set_encapsulation(recipe, $urandom_range(3));
    recipe.vni  = (vnis.size() > 0 && $urandom_range(99) < hit_percent) ? vnis[$urandom_range(vnis.size() - 1)] : unknown_vni();
    recipe.oam  = ($urandom_range(9) == 0);
    recipe.critical = ($urandom_range(3) == 0);
    beats   = $urandom_range(1, max_beats);
    options = $urandom_range(0, (2 * beats < max_options) ? 2 * beats : max_options);
    for (int i = 0; i < options; i++) begin
      int words;
      words = ($urandom_range(7) == 0) ? $urandom_range(5, 12) : $urandom_range(0, 4);
      if (recipe.option_area() + 4 + 4 * words > 252) words = 0;
      if (recipe.option_area() + 4 > 252) break;
      if (rules.size() > 0 && $urandom_range(99) < match_percent) add_rule_option(recipe, words);
      else add_unknown_option(recipe, words, $urandom_range(3) == 0);
    end
    length = recipe.strip_offset() + $urandom_range(1, 64);
    if (length < 64 * beats - 63) length = 64 * beats - $urandom_range(0, 63);
    if (length <= recipe.strip_offset()) length = recipe.strip_offset() + 1;
    recipe.inner_length = length - recipe.strip_offset();
    recipe.name = "tunnel";
    return recipe;
  endfunction

  function automatic frame_recipe random_plain(int max_beats);
    frame_recipe recipe;
    int          choice;
    recipe = plain_recipe($urandom_range(60, 64 * max_beats), 'h88B5, $urandom_range(1) == 1);
    choice = $urandom_range(3);
    if (choice == 1) recipe.ethertype = 'h0806;
    if (choice == 2) recipe.ethertype = 'h8847;
    return recipe;
  endfunction

  // Tunnel frame sent to another UDP port, so a non-tunnel frame
  function automatic frame_recipe random_bypass(int max_beats);
    frame_recipe recipe;
    recipe = random_tunnel(max_beats, 2);
    recipe.udp_port = 6082 + $urandom_range(100);
    recipe.name = "udp";
    return recipe;
  endfunction

  task automatic wait_idle(int limit = 20000, int settle = 24);
    int waited;
    waited = 0;
    while (source_queue.size() > 0 || source_frame != null || expected_frames.size() > 0 ||
           expected_descriptors.size() > 0 || repair_beats > 0 || aborted_descriptors > 0 || output_open) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("frames missing: %0d queued, %0d frames and %0d descriptors still expected, %0d repairs",
                       source_queue.size(), expected_frames.size(), expected_descriptors.size(),
                       repair_beats + aborted_descriptors));
        source_queue.delete();
        source_frame = null;
        expected_frames.delete();
        expected_descriptors.delete();
        return;
      end
    end
    wait_core(settle);
  endtask

  // Source queue down to a depth, so that long runs keep few frames ahead
  task automatic wait_queue(int depth, int limit = 20000);
    int waited;
    waited = 0;
    while (source_queue.size() > depth) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("input stalled with %0d frames queued", source_queue.size()));
        source_queue.delete();
        return;
      end
    end
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic start_up();
    bit [31:0] config_word;
    int        waited;
    model = new();
    image = new();
    wait_core(10);
    monitors_on = 1;
    release_core_reset();
    release_cfg_reset();
    waited = 0;
    while (!s_axis_tready) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("s_axis_tready never rose after reset");
        break;
      end
    end
    @(posedge cfg_clk);
    axil_read(REG_CONFIG, config_word, waited);
    if (waited != 0 || config_word[31:4] != 0 || config_word[3:0] < 4 || config_word[3:0] > 12) begin
      fail($sformatf("CONFIG reads %h with response %0d", config_word, waited));
    end else begin
      model.metadata_slots = int'(config_word[3:0]);
    end
    check_all_registers();
  endtask

  task automatic finish_run();
    wait_idle();
    @(posedge cfg_clk);
    check_counters();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int     previous_offset;
    int     frames;
    longint first_edge;
    longint last_edge;
    start_up();
    void'(load_rules(16));
    void'(load_vnis(32));
    load_image();
    latency_checked = 1;
    wait_core(20);

    frames          = 1400;
    previous_offset = -1;
    for (int f = 0; f < frames; f++) begin
      frame_recipe recipe;
      int          words [4];
      int          spare;
      int          offset;
      int          length;

      // Strip offset differs from the previous frame's every time
      do begin
        recipe = new();
        set_encapsulation(recipe, $urandom_range(3));
        spare = (126 - recipe.header_length() - 16) / 4;
        if (spare < 0) continue;
        foreach (words[i]) words[i] = 0;
        for (int w = $urandom_range(spare); w > 0; w--) words[$urandom_range(3)]++;
        offset = recipe.header_length() + 16 + 4 * (words[0] + words[1] + words[2] + words[3]);
      end while (spare < 0 || offset % 64 == previous_offset % 64);
      previous_offset = offset;

      foreach (words[i]) add_rule_option(recipe, words[i]);
      recipe.vni  = vnis[$urandom_range(vnis.size() - 1)];
      length      = $urandom_range((offset + 1 > 65) ? offset + 1 : 65, 128);
      recipe.inner_length = length - offset;
      recipe.name = "workload";
      send(make_frame(recipe));
    end

    // Wait for the first beat, then count every offered cycle until the last
    while (!s_axis_tvalid) @(posedge core_clk);
    first_edge  = cycle_now();
    rate_window = 1;
    $display("FIGURE traffic_start_ns %0.1f", time_ns());
    while (source_queue.size() > 0 || source_frame != null) @(posedge core_clk);
    rate_window = 0;
    last_edge   = cycle_now();
    $display("FIGURE traffic_end_ns %0.1f", time_ns());
    figure("line_rate_pct", 100.0 * real'(rate_accepted) / real'(rate_offered));
    $display("FIGURE cycles %0d", last_edge - first_edge);
    if (rate_accepted < rate_offered) begin
      fail($sformatf("line rate: %0d beats accepted in %0d offered cycles, first stall at edge %0d",
                     rate_accepted, rate_offered, rate_stall_edge));
    end
    wait_idle();
    figure("workload_latency_cycles", latency_max);
    finish_run();
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  // The late walk: option area ends at byte 346 with five option headers in beat 5
  function automatic frame_recipe late_walk_frame(bit vlan, bit ipv6, int ihl, int inner_length);
    frame_recipe recipe;
    int sizes [8] = '{31, 23, 1, 0, 0, 0, 0, 0};
    recipe      = new();
    recipe.vlan = vlan;
    recipe.ipv6 = ipv6;
    recipe.ihl  = ihl;
    recipe.vni  = vnis[$urandom_range(vnis.size() - 1)];
    foreach (sizes[i]) begin
      if ($urandom_range(1) == 1) add_rule_option(recipe, sizes[i]);
      else add_unknown_option(recipe, sizes[i], 0);
    end
    recipe.inner_length = inner_length;
    recipe.name = $sformatf("late walk vlan=%0b ipv6=%0b ihl=%0d", vlan, ipv6, ihl);
    return recipe;
  endfunction

  function automatic frame_recipe short_tunnel();
    frame_recipe recipe;
    recipe = new();
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    add_rule_option(recipe, 1);
    add_rule_option(recipe, 0);
    recipe.inner_length = 64 - recipe.strip_offset();
    recipe.name = "short";
    return recipe;
  endfunction

  // A bucket that none of the frame's options hashes to
  function automatic bit [7:0] unused_bucket(frame_recipe recipe);
    bit [7:0] bucket;
    bit       used;
    do begin
      bucket = 8'($urandom);
      used   = 0;
      foreach (recipe.options[i]) begin
        if (image.option_bucket_of(recipe.options[i].option_class, recipe.options[i].option_type) == int'(bucket)) used = 1;
      end
    end while (used);
    return bucket;
  endfunction

  // Two-beat frame whose second beat opens with six option headers, from
  // the word that crosses the beat boundary
  function automatic frame_recipe six_header_frame();
    frame_recipe recipe;
    int          lowest;
    recipe      = new();
    recipe.vlan = $urandom_range(1);
    recipe.vni  = vnis[$urandom_range(vnis.size() - 1)];
    add_sized_option(recipe, 15 - (recipe.header_length() - 2) / 4);
    repeat (5) add_sized_option(recipe, 1);
    add_sized_option(recipe, $urandom_range(1, 8));
    lowest = (recipe.strip_offset() < 64) ? 65 : recipe.strip_offset() + 1;
    recipe.inner_length = $urandom_range(lowest, 128) - recipe.strip_offset();
    recipe.name = "six headers in beat 2";
    return recipe;
  endfunction

  // Three-beat frame whose options are 32 bytes or longer
  function automatic frame_recipe sparse_three_beat_frame();
    frame_recipe recipe;
    int          words;
    recipe     = new();
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    repeat ($urandom_range(3)) begin
      words = $urandom_range(8, 12);
      if (recipe.strip_offset() + 4 * words < 128) add_sized_option(recipe, words);
    end
    recipe.inner_length = $urandom_range(129, 192) - recipe.strip_offset();
    recipe.name = "three beats, sparse options";
    return recipe;
  endfunction

  // A late walk two frames behind a beat of six option headers, with a table
  // write during its walk. The hold counts that beat exactly and delays the
  // late walk by one cycle, and the table access then takes the spare cycle
  // of the bound, so a count one option short gives 15 cycles.
  task automatic late_walk_two_ahead();
    int worst;
    worst = 0;
    for (int delay = 0; delay < 8; delay++) begin
      frame_recipe  dense;
      frame_recipe  middle;
      frame_recipe  recipe;
      frame_recipe  keys;
      stream_frame  late;
      table_write_t write;
      dense  = six_header_frame();
      middle = sparse_three_beat_frame();
      recipe = late_walk_frame(1, 0, 15, $urandom_range(60, 200));

      // Bucket that none of the three frames uses
      keys = new();
      foreach (dense.options[i]) keys.options.push_back(dense.options[i]);
      foreach (middle.options[i]) keys.options.push_back(middle.options[i]);
      foreach (recipe.options[i]) keys.options.push_back(recipe.options[i]);
      write.table_select = TABLE_OPTION;
      write.index        = unused_bucket(keys);
      write.data[0]      = image.option_bucket[write.index][31:0];
      write.data[1]      = image.option_bucket[write.index][63:32];
      write.data[2]      = image.option_action[write.index];
      write_reg(REG_TABLE_DATA0, write.data[0]);
      write_reg(REG_TABLE_DATA1, write.data[1]);
      write_reg(REG_TABLE_DATA2, write.data[2]);

      // The middle frame goes untimed, because the dense beat is among the
      // three beats ahead of it
      @(posedge cfg_clk);
      late = make_frame(recipe, 0);
      send(make_frame(dense, 0));
      send(make_frame(middle, 0, 0));
      send(late);
      repeat (delay) @(posedge cfg_clk);
      write_reg(REG_TABLE_CMD, {22'd0, TABLE_OPTION, write.index});
      wait_idle();
      if (frame_latency[late.id] > worst) worst = frame_latency[late.id];
    end
    figure("two_ahead_latency_cycles", worst);
  endtask

  task automatic test_latency();
    frame_recipe recipe;
    frame_recipe forms [3];
    start_up();
    void'(load_rules(24));
    void'(load_vnis(48));
    load_image();
    latency_checked = 1;
    wait_core(20);

    // D1 frames alone, then each followed at once by a short frame
    for (int round = 0; round < 3; round++) begin
      forms[0] = late_walk_frame(1, 0, 15, $urandom_range(30, 300));
      forms[1] = late_walk_frame(1, 1, 5, $urandom_range(30, 300));
      forms[2] = late_walk_frame(0, 0, 5, $urandom_range(30, 300));
      foreach (forms[i]) begin
        send(make_frame(forms[i], 4));
        if (round > 0) send(make_frame(round == 1 ? short_tunnel() : random_plain(1), 0));
        wait_idle();
      end
    end

    // A table write during the walk, to a bucket the frame does not use
    for (int delay = 0; delay < 12; delay++) begin
      table_write_t write;
      recipe = late_walk_frame(1, 0, 15, $urandom_range(60, 200));
      write.table_select = TABLE_OPTION;
      write.index        = unused_bucket(recipe);
      write.data[0]      = image.option_bucket[write.index][31:0];
      write.data[1]      = image.option_bucket[write.index][63:32];
      write.data[2]      = image.option_action[write.index];
      write_reg(REG_TABLE_DATA0, write.data[0]);
      write_reg(REG_TABLE_DATA1, write.data[1]);
      write_reg(REG_TABLE_DATA2, write.data[2]);
      @(posedge cfg_clk);
      send(make_frame(recipe, 0));
      send(make_frame(short_tunnel(), 0));
      repeat (delay / 2) @(posedge cfg_clk);
      write_reg(REG_TABLE_CMD, {22'd0, TABLE_OPTION, write.index});
      wait_idle();
    end

    late_walk_two_ahead();

    // Random traffic within the rates
    for (int f = 0; f < 300; f++) begin
      recipe = ($urandom_range(4) == 0) ? random_plain(4) : random_tunnel(8, 8);
      send(make_frame(recipe, ($urandom_range(3) == 0) ? $urandom_range(1, 6) : 0));
    end
    finish_run_latency();
  endtask

  task automatic finish_run_latency();
    wait_idle();
    if (latency_frames == 0) fail("no frame was timed");
    figure("first_beat_latency_cycles", latency_max);
    finish_run();
  endtask

  // ==========================================================================
  // Test: single frames followed by idle
  // ==========================================================================

  // Tunnel frame of exactly the given number of beats
  function automatic frame_recipe sized_tunnel(int beats);
    frame_recipe recipe;
    recipe = new();
    if (beats > 1) set_encapsulation(recipe, $urandom_range(3));
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    for (int i = 0; i < 2 * beats && i < 8; i++) begin
      if (recipe.strip_offset() + 8 < 64 * beats - 1) add_rule_option(recipe, (beats > 1) ? $urandom_range(0, 4) : 0);
    end
    recipe.inner_length = $urandom_range(64 * beats - 63, 64 * beats) - recipe.strip_offset();
    if (recipe.inner_length < 1) recipe.inner_length = 1;
    return recipe;
  endfunction

  task automatic test_single_frames();
    int sizes [4] = '{1, 2, 3, 7};
    start_up();
    void'(load_rules(16));
    void'(load_vnis(16));
    load_image();
    latency_checked = 1;
    wait_core(20);
    for (int round = 0; round < 4; round++) begin
      foreach (sizes[i]) begin
        frame_recipe recipe;
        longint      start;
        case (round)
          0: recipe = plain_recipe(64 * sizes[i] - $urandom_range(0, 63), 'h88B5, 0);
          1: recipe = plain_recipe(64 * sizes[i], 'h0806, 1);
          default: recipe = sized_tunnel(sizes[i]);
        endcase
        recipe.name = $sformatf("single %0d-beat", sizes[i]);
        send(make_frame(recipe, 0));
        start = cycle_now();
        while (frames_completed < frames_accepted || source_frame != null || source_queue.size() > 0) begin
          @(posedge core_clk);
          if (cycle_now() - start > 64) begin
            fail($sformatf("%s frame has not left after 64 cycles", recipe.name));
            break;
          end
        end
        wait_core(40);
      end
    end
    figure("single_frame_latency_cycles", latency_max);
    finish_run();
  endtask

  // ==========================================================================
  // Test: overload by 63-option frames
  // ==========================================================================

  function automatic frame_recipe many_option_frame();
    frame_recipe recipe;
    recipe = new();
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    for (int i = 0; i < 63; i++) begin
      if ($urandom_range(1) == 1) add_rule_option(recipe, 0);
      else add_unknown_option(recipe, 0, 0);
    end
    recipe.inner_length = 384 - $urandom_range(0, 50) - recipe.strip_offset();
    recipe.name = "63 options";
    return recipe;
  endfunction

  // Frame of many options whose option area ends at least four beats before
  // its end, so the frames behind it see only payload in the three beats ahead
  function automatic frame_recipe long_walk_frame(int beats, int layout);
    frame_recipe recipe;
    int          strip;
    recipe = new();
    set_encapsulation(recipe, $urandom_range(3));
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    case (layout)
      0: repeat (63) add_sized_option(recipe, 1);
      1: begin
        while (recipe.option_area() + 8 <= 252) add_sized_option(recipe, $urandom_range(1, 2));
        if (recipe.option_area() < 252) add_sized_option(recipe, 1);
      end
      2: begin
        repeat ($urandom_range(1, 3)) add_sized_option(recipe, $urandom_range(8, 24));
        while (recipe.option_area() + 4 <= 252) add_sized_option(recipe, 1);
      end
      default: begin
        for (int i = $urandom_range(9, 40); i > 0 && recipe.option_area() + 4 <= 252; i--) begin
          int words;
          words = $urandom_range(1, 6);
          if (recipe.option_area() + 4 * words > 252) words = 1;
          add_sized_option(recipe, words);
        end
      end
    endcase
    strip = recipe.strip_offset();
    if (beats < strip / 64 + 5) beats = strip / 64 + 5;
    recipe.inner_length = 64 * beats - $urandom_range(0, 63) - strip;
    recipe.name = $sformatf("long walk, %0d options, %0d beats", recipe.options.size(), beats);
    return recipe;
  endfunction

  // Tunnel frame of one to eight options in any layout
  function automatic frame_recipe walk_follower();
    frame_recipe recipe;
    int          beats;
    int          lowest;
    recipe = new();
    set_encapsulation(recipe, $urandom_range(3));
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    for (int i = $urandom_range(1, 8); i > 0; i--) begin
      int words;
      words = ($urandom_range(3) == 0) ? $urandom_range(5, 24) : $urandom_range(1, 3);
      if (recipe.option_area() + 4 * words > 252) words = 1;
      add_sized_option(recipe, words);
    end
    beats  = $urandom_range(recipe.strip_offset() / 64 + 1, 6);
    lowest = 64 * beats - 63;
    if (lowest <= recipe.strip_offset()) lowest = recipe.strip_offset() + 1;
    recipe.inner_length = $urandom_range(lowest, 64 * beats) - recipe.strip_offset();
    recipe.name = $sformatf("%0d options, behind a long walk", recipe.options.size());
    return recipe;
  endfunction

  // Tunnel frame with its options in the word sizes given and a chosen
  // encapsulation and length
  function automatic frame_recipe sized_frame(int kind, int sizes [$], int length, string name);
    frame_recipe recipe;
    recipe = new();
    set_encapsulation(recipe, kind);
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    foreach (sizes[i]) add_sized_option(recipe, sizes[i]);
    recipe.inner_length = length - recipe.strip_offset();
    recipe.name = name;
    return recipe;
  endfunction

  // Long walks of many options, each followed at once by frames of up to
  // eight options. The hold at the next frame start must keep those frames
  // within the bound, because the beats just ahead of them carry no option.
  task automatic long_walks(int draws);
    stream_frame followers [$];
    int          worst;

    // VLAN and IPv6, 63 options, then a five-beat frame with four headers in
    // its second beat and a four-beat frame with seven options
    send(make_frame(sized_frame(3, '{63{1}}, 3326, "long walk, 52 beats"), 0, 0));
    followers.push_back(make_frame(sized_frame(3, '{3, 3, 3, 2}, $urandom_range(257, 320), "4 options in beat 1"), 0));
    send(followers[$]);
    wait_idle();
    send(make_frame(sized_frame(3, '{63{1}}, 780, "long walk, 13 beats"), 0, 0));
    followers.push_back(make_frame(sized_frame(3, '{3, 3, 3, 2, 2, 2, 2}, $urandom_range(193, 256),
                                               "7 options, 4 beats"), 0));
    send(followers[$]);
    wait_idle();

    for (int draw = 0; draw < draws; draw++) begin
      int beats;
      beats = ($urandom_range(1) == 1) ? $urandom_range(9, 16) : $urandom_range(17, 56);
      send(make_frame(long_walk_frame(beats, $urandom_range(3)), 0, 0));
      if ($urandom_range(4) == 0) send(make_frame(long_walk_frame($urandom_range(9, 14), $urandom_range(3)), 0, 0));
      for (int k = $urandom_range(1, 4); k > 0; k--) begin
        frame_recipe recipe;
        recipe = ($urandom_range(5) == 0) ? random_plain(3) : walk_follower();
        followers.push_back(make_frame(recipe, 0));
        send(followers[$]);
      end
      if ($urandom_range(2) == 0) wait_idle();
      if (source_queue.size() > 16) wait_queue(4);
    end
    wait_idle();

    worst = 0;
    foreach (followers[i]) begin
      if (followers[i].dense_beat == 0 && frame_latency.exists(followers[i].id) && frame_latency[followers[i].id] > worst) begin
        worst = frame_latency[followers[i].id];
      end
    end
    figure("long_walk_latency_cycles", worst);
  endtask

  task automatic test_overload();
    start_up();
    void'(load_rules(16));
    void'(load_vnis(16));
    load_image();
    latency_checked = 1;
    wait_core(20);
    for (int burst = 0; burst < 30; burst++) begin
      frame_recipe recipe;
      int          count;
      count = $urandom_range(1, 3);
      for (int k = 0; k < count; k++) send(make_frame(many_option_frame(), 0, 0));
      for (int k = 0; k < 12; k++) begin
        recipe = ($urandom_range(3) == 0) ? random_plain(2) : random_tunnel(3, 6);
        send(make_frame(recipe, 0));
      end
      if (burst % 5 == 4) wait_idle();
    end
    wait_idle();
    long_walks(24);
    figure("overload_latency_cycles", latency_max);
    finish_run();
  endtask

  // ==========================================================================
  // Test: tables
  // ==========================================================================

  // Keys that share one bucket under the given seed
  function automatic void colliding_keys(bit [23:0] option_seed, output bit [23:0] keys [3]);
    int       count;
    bit [7:0] bucket;
    bit [23:0] key;
    key    = 24'($urandom);
    bucket = table_hash(key, option_seed);
    keys[0] = key;
    count  = 1;
    while (count < 3) begin
      key = 24'($urandom);
      if (table_hash(key, option_seed) == bucket && key != keys[0] && (count < 2 || key != keys[1])) keys[count++] = key;
    end
  endfunction

  task automatic send_key_frames(bit [23:0] keys [3], int repeats);
    for (int r = 0; r < repeats; r++) begin
      frame_recipe recipe;
      recipe = new();
      set_encapsulation(recipe, $urandom_range(3));
      recipe.vni = unknown_vni();
      foreach (keys[i]) recipe.add_option(keys[i][23:8], keys[i][7:0], $urandom_range(1, 4));
      recipe.inner_length = $urandom_range(1, 100);
      recipe.name = "bucket";
      send(make_frame(recipe, 1));
    end
  endtask

  task automatic test_tables();
    bit [23:0]    keys [3];
    option_rule_t rule;
    int           loaded;
    start_up();

    // Two rules fill a bucket; a third key there misses
    write_seeds(24'h5A5A5A, 24'h123456, 24'h654321);
    colliding_keys(image.option_seed, keys);
    for (int i = 0; i < 2; i++) begin
      rule.option_class = keys[i][23:8];
      rule.option_type  = keys[i][7:0];
      rule.first_slot   = 4'(4 * i);
      rule.words        = 4;
      if (!image.add_option_rule(rule)) fail("model placement refused a rule");
      rules.push_back(rule);
    end
    rule.option_class = keys[2][23:8];
    rule.option_type  = keys[2][7:0];
    if (image.add_option_rule(rule)) fail("model placement took a third rule in one bucket");
    load_image();
    check_table_entry(TABLE_OPTION, table_hash(keys[0], image.option_seed));
    send_key_frames(keys, 6);
    wait_idle();

    // New seed: clear, place again, lookups follow
    image.clear_options();
    load_image();
    write_seeds(24'hC3A501, image.vni_seed0, image.vni_seed1);
    rules.delete();
    void'(load_rules(40));
    for (int i = 0; i < 3; i++) begin
      rule.option_class = keys[i][23:8];
      rule.option_type  = keys[i][7:0];
      rule.first_slot   = 4'($urandom_range(11));
      rule.words        = $urandom_range(1, 4);
      if (image.add_option_rule(rule)) rules.push_back(rule);
    end
    load_image();
    send_key_frames(keys, 6);
    for (int f = 0; f < 60; f++) send(make_frame(random_tunnel(3, 6, 90), 1));
    wait_idle();

    // VNI entries by cuckoo insertion, each looked up under traffic
    loaded = load_vnis(460);
    if (loaded < 460) fail($sformatf("cuckoo insertion placed %0d of 460 VNI entries", loaded));
    load_image();
    $display("FIGURE vni_entries_loaded %0d", loaded);
    foreach (vnis[i]) begin
      frame_recipe recipe;
      recipe = new();
      set_encapsulation(recipe, $urandom_range(3));
      recipe.vni = vnis[i];
      if ($urandom_range(1) == 1) add_rule_option(recipe, 1);
      recipe.inner_length = $urandom_range(1, 40);
      recipe.name = "vni";
      send(make_frame(recipe, $urandom_range(1)));
      if (i % 8 == 0) send(make_frame(random_tunnel(2, 2, 50, 0), 0));
    end
    wait_idle(40000);

    // Read-back of every entry
    for (int i = 0; i < 256; i++) begin
      check_image_entry(TABLE_OPTION, 8'(i));
      check_image_entry(TABLE_VNI0, 8'(i));
      check_image_entry(TABLE_VNI1, 8'(i));
    end
    write_reg(REG_TABLE_CMD, {15'd0, 1'b1, 6'd0, TABLE_NONE, 8'd7});
    write_reg(REG_TABLE_CMD, {15'd0, 1'b0, 6'd0, TABLE_NONE, 8'd9});
    check_all_registers();
    finish_run();
  endtask

  // ==========================================================================
  // Test: frame spacing and line rate
  // ==========================================================================

  function automatic frame_recipe one_beat_frame();
    frame_recipe recipe;
    if ($urandom_range(1) == 1) begin
      recipe = plain_recipe($urandom_range(1, 64), 'h88B5, $urandom_range(1) == 1);
    end else begin
      recipe = new();
      recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
      if ($urandom_range(1) == 1) add_rule_option(recipe, 0);
      recipe.inner_length = $urandom_range(1, 64 - recipe.strip_offset());
      recipe.name = "one-beat tunnel";
    end
    return recipe;
  endfunction

  // Tunnel frame of exactly the given beats with up to the given options.
  // The encapsulation is drawn again until the options fit, up to 200 times.
  function automatic frame_recipe rated_frame(int beats, int options, int min_words, int max_words);
    frame_recipe recipe;
    int          needed;
    int          lowest;
    int          length;
    int          room;
    int          words;
    int          attempts;
    recipe   = new();
    needed   = 4 * options * (min_words + 1);
    if (needed > 252) needed = 252;
    attempts = 0;
    do begin
      set_encapsulation(recipe, $urandom_range(3));
      attempts++;
    end while (recipe.header_length() >= 64 * beats ||
               (recipe.header_length() + needed >= 64 * beats && attempts < 200));
    recipe.vni      = ($urandom_range(9) > 0) ? vnis[$urandom_range(vnis.size() - 1)] : unknown_vni();
    recipe.oam      = ($urandom_range(9) == 0);
    recipe.critical = ($urandom_range(3) == 0);

    lowest = 64 * beats - 63;
    if (lowest < recipe.header_length() + 1) lowest = recipe.header_length() + 1;
    if (lowest < recipe.header_length() + needed + 1) lowest = recipe.header_length() + needed + 1;
    if (lowest > 64 * beats) lowest = 64 * beats;
    length = $urandom_range(lowest, 64 * beats);

    // Options keep room for the shortest of the ones still to come when all can fit
    room = length - recipe.header_length() - 1;
    if (room > 252) room = 252;
    for (int i = 0; i < options; i++) begin
      int spare;
      spare = room - 4 * (min_words + 1) * (options - i - 1);
      if (spare < 4 + 4 * min_words) spare = room;
      words = $urandom_range(min_words, max_words);
      if (4 + 4 * words > spare) words = spare / 4 - 1;
      if (words < min_words) break;
      if ($urandom_range(9) < 7) add_rule_option(recipe, words);
      else add_unknown_option(recipe, words, $urandom_range(3) == 0);
      room -= 4 + 4 * words;
    end
    recipe.inner_length = length - recipe.strip_offset();
    return recipe;
  endfunction

  // Line rate over the queued frames
  task automatic measure_rate(string name);
    rate_offered    = 0;
    rate_accepted   = 0;
    rate_stall_edge = 0;
    while (!s_axis_tvalid) @(posedge core_clk);
    rate_window = 1;
    while (source_queue.size() > 0 || source_frame != null) @(posedge core_clk);
    rate_window = 0;
    figure(name, 100.0 * real'(rate_accepted) / real'(rate_offered));
    if (rate_accepted < rate_offered) begin
      fail($sformatf("%s: %0d beats accepted in %0d offered cycles, first stall at edge %0d",
                     name, rate_accepted, rate_offered, rate_stall_edge));
    end
    wait_idle();
  endtask

  // Back-to-back frames of one length, every offered beat taken. With
  // per_beat clear, every option is at least 32 bytes long, so no 64 bytes of
  // an option area hold more than two option headers.
  task automatic rate_stream(int beats, int frames, bit per_beat);
    string name;
    name = per_beat ? $sformatf("rate_per_beat_k%0d_pct", beats) : $sformatf("rate_k%0d_pct", beats);
    for (int f = 0; f < frames; f++) begin
      frame_recipe recipe;
      if (per_beat) recipe = rated_frame(beats, 2 * beats, 0, 3);
      else recipe = rated_frame(beats, ($urandom_range(3) == 0) ? $urandom_range(0, 8) : 8, 7, 12);
      recipe.name = $sformatf("%0d-beat %s", beats, per_beat ? "two a beat" : "rated");
      send(make_frame(recipe, 0));
    end
    measure_rate(name);
  endtask

  // Tunnel frame without options of the given encapsulation and length
  function automatic frame_recipe bare_tunnel(int kind, int length);
    frame_recipe recipe;
    recipe = new();
    set_encapsulation(recipe, kind);
    if (!recipe.ipv6) recipe.ihl = 5;
    recipe.vni          = vnis[$urandom_range(vnis.size() - 1)];
    recipe.inner_length = length - recipe.strip_offset();
    recipe.name         = "no options";
    return recipe;
  endfunction

  // Line rate and the worst latency of the queued frames
  task automatic measure_stream(string name);
    int worst;
    worst       = latency_max;
    latency_max = 0;
    measure_rate($sformatf("rate_%s_pct", name));
    figure($sformatf("rate_%s_latency_cycles", name), latency_max);
    if (worst > latency_max) latency_max = worst;
  endtask

  // Two-beat non-tunnel frames and two-beat IPv6 tunnel frames in turn, the
  // inner frame of each tunnel one beat long
  task automatic plain_tunnel_pairs(int pairs);
    for (int p = 0; p < pairs; p++) begin
      send(make_frame(plain_recipe($urandom_range(65, 128)), 0));
      send(make_frame(bare_tunnel(2, $urandom_range(71, 128)), 0));
    end
    measure_stream("plain_tunnel");
  endtask

  // A one-beat non-tunnel frame, a cycle without a beat, then two IPv4 tunnel
  // frames of two to six beats
  task automatic one_beat_groups(int groups);
    for (int g = 0; g < groups; g++) begin
      send(make_frame(plain_recipe($urandom_range(1, 64), 'h88B5, $urandom_range(1)), 0));
      for (int k = 0; k < 2; k++) begin
        int beats;
        beats = $urandom_range(2, 6);
        send(make_frame(bare_tunnel(0, $urandom_range(64 * beats - 63, 64 * beats)), 0));
      end
    end
    measure_stream("one_beat_groups");
  endtask

  // Tunnel frame with no more than two option headers in any 68 bytes of its
  // option area, so in no beat either, whatever beat a header that crosses a
  // beat boundary is counted in. Any two neighbouring options of the frame
  // take 17 words or more, unless the second is the last. The frame ends up
  // to the given number of beats after the beat of its strip offset, or has
  // an inner frame of one beat.
  function automatic frame_recipe spread_option_frame(int kind, int options, int extra_beats, bit inner_one_beat);
    frame_recipe recipe;
    int          previous;
    int          area;
    int          strip;
    int          last;
    int          lowest;
    recipe = new();
    set_encapsulation(recipe, kind);
    recipe.vni      = ($urandom_range(9) > 0) ? vnis[$urandom_range(vnis.size() - 1)] : unknown_vni();
    recipe.oam      = ($urandom_range(9) == 0);
    recipe.critical = ($urandom_range(3) == 0);
    previous = 17;
    area     = 0;
    for (int i = 0; i < options; i++) begin
      int words;
      int least;
      least = (i == options - 1) ? 1 : 17 - previous;
      if (least < 1) least = 1;
      words = ($urandom_range(1) == 1) ? $urandom_range(least, least + 3) : $urandom_range(least, 32);
      if (area + words > 63) words = least;
      if (area + words > 63) break;
      if ($urandom_range(9) < 7) add_rule_option(recipe, words - 1);
      else add_unknown_option(recipe, words - 1, $urandom_range(3) == 0);
      area    += words;
      previous = words;
    end
    strip = recipe.strip_offset();
    if (inner_one_beat) begin
      recipe.inner_length = $urandom_range(1, 64);
    end else begin
      last   = strip / 64 + $urandom_range(0, extra_beats);
      lowest = 64 * last + 1;
      if (lowest <= strip) lowest = strip + 1;
      recipe.inner_length = $urandom_range(lowest, 64 * last + 64) - strip;
    end
    recipe.name = $sformatf("%0d options spread", recipe.options.size());
    return recipe;
  endfunction

  // One frame shape of the rated mix
  typedef struct {
    bit plain;
    int variant;
    int beats;
    int kind;
    int options;
    bit inner_one_beat;
  } frame_shape_t;

  function automatic frame_shape_t random_shape();
    frame_shape_t shape;
    shape.plain          = ($urandom_range(99) < 35);
    shape.variant        = $urandom_range(3);
    shape.beats          = ($urandom_range(2) == 0) ? $urandom_range(1, 6) : $urandom_range(1, 3);
    shape.kind           = $urandom_range(3);
    shape.options        = $urandom_range(8);
    shape.inner_one_beat = ($urandom_range(2) == 0);
    return shape;
  endfunction

  function automatic frame_recipe shaped_frame(frame_shape_t shape);
    if (shape.plain) begin
      case (shape.variant)
        0:       return random_bypass(shape.beats);
        1:       return random_plain(shape.beats);
        default: return plain_recipe($urandom_range(64 * shape.beats - 63, 64 * shape.beats), 'h88B5,
                                     $urandom_range(1));
      endcase
    end
    return spread_option_frame(shape.kind, shape.options, shape.beats - 1, shape.inner_one_beat);
  endfunction

  // Random frames within the rates, passed and dropped, with idle gaps at
  // times; every one is timed. Each phase mixes two shapes for 40 to 120
  // frames, in turn or at random, with a frame of another shape now and then,
  // because a pair of shapes repeated can lose a cycle that neither loses
  // alone.
  task automatic rated_mix(int frames, bit [3:0] drop_rules);
    int dense_before;
    int sent;
    write_reg(REG_DROP_RULES, 32'(drop_rules));
    dense_before = dense_frames;
    sent         = 0;
    while (sent < frames) begin
      frame_shape_t shapes [2];
      bit           in_turn;
      int           gap_percent;
      shapes[0]   = random_shape();
      shapes[1]   = random_shape();
      in_turn     = $urandom_range(1);
      gap_percent = ($urandom_range(2) == 0) ? 10 : 0;
      for (int f = 0; f < 120 && sent < frames; f++) begin
        frame_shape_t shape;
        shape = in_turn ? shapes[f % 2] : shapes[$urandom_range(1)];
        if ($urandom_range(9) == 0) shape = random_shape();
        send(make_frame(shaped_frame(shape), ($urandom_range(99) < gap_percent) ? $urandom_range(1, 3) : 0));
        sent++;
        if (f >= 40 && $urandom_range(39) == 0) break;
      end
    end
    measure_stream($sformatf("mix_drop_%0h", drop_rules));
    if (dense_frames != dense_before) fail("rated mix: a frame followed a beat of more than two option headers");
    write_reg(REG_DROP_RULES, 32'h0);
  endtask

  task automatic test_spacing();
    longint burst_end;
    bit     recovered;
    start_up();
    void'(load_rules(8));
    void'(load_vnis(8));
    load_image();
    wait_core(20);
    for (int burst = 0; burst < 6; burst++) begin
      for (int f = 0; f < 40 + 20 * burst; f++) send(make_frame(one_beat_frame(), 0, 0));
      while (source_queue.size() > 0 || source_frame != null) @(posedge core_clk);
      burst_end = cycle_now();
      recovered = 0;
      while (cycle_now() - burst_end < 64) begin
        @(posedge core_clk);
        if (s_axis_tready) begin
          recovered = 1;
          break;
        end
      end
      if (!recovered) fail("s_axis_tready did not recover after a burst of one-beat frames");
      wait_idle();
    end

    // Line rate at the option densities of the interface
    latency_checked = 1;
    for (int beats = 1; beats <= 6; beats++) rate_stream(beats, 40, 0);
    for (int beats = 1; beats <= 2; beats++) rate_stream(beats, 30, 1);

    // Frame starts two cycles apart in every shape that the rate allows
    plain_tunnel_pairs(300);
    one_beat_groups(120);
    rated_mix(300, 4'h0);
    rated_mix(300, 4'($urandom_range(1, 15)));
    figure("rate_latency_cycles", latency_max);
    finish_run();
  endtask

  // ==========================================================================
  // Test: all strip offsets and option placements
  // ==========================================================================

  // Word w of a frame holds bytes 4w+2 to 4w+5, so every option header fills
  // one word. Headers lie in words 12 to 85.
  localparam int FIRST_OPTION_WORD = 12;
  localparam int LAST_OPTION_WORD  = 85;

  // Placements still to send: an option of each length at each header word,
  // as an even and an odd option of its frame, with another option after it
  bit sweep_open [FIRST_OPTION_WORD:LAST_OPTION_WORD][32][2];
  int sweep_left [FIRST_OPTION_WORD:LAST_OPTION_WORD][2];

  function automatic void sweep_init();
    for (int word = FIRST_OPTION_WORD; word <= LAST_OPTION_WORD; word++) begin
      for (int parity = 0; parity < 2; parity++) begin
        sweep_left[word][parity] = 0;
        for (int length = 0; length < 32; length++) begin
          sweep_open[word][length][parity] = (word + 1 + length <= LAST_OPTION_WORD);
          if (sweep_open[word][length][parity]) sweep_left[word][parity]++;
        end
      end
    end
  endfunction

  // Open placements at a word that leave room for one more option
  function automatic int sweep_fits(int word, int parity, int area_end);
    int count;
    count = 0;
    if (word > LAST_OPTION_WORD) return 0;
    for (int length = 0; length < 32 && word + 2 + length <= area_end; length++) begin
      if (sweep_open[word][length][parity]) count++;
    end
    return count;
  endfunction

  // Encapsulation whose option area starts at the given word (12 to 23)
  function automatic void set_option_start(frame_recipe recipe, int word);
    recipe.vlan = (word == 23) || (word > 12 && $urandom_range(1) == 1);
    recipe.ipv6 = 0;
    recipe.ihl  = word - (recipe.vlan ? 8 : 7);
    if ((word == 17 || word == 18) && $urandom_range(2) == 0) begin
      recipe.vlan = (word == 18);
      recipe.ipv6 = 1;
      recipe.ihl  = 5;
    end
  endfunction

  // A frame whose options take open placements; the start word is the one
  // with the most placements left within reach, now and then a random one
  function automatic frame_recipe sweep_frame(output int placed);
    frame_recipe recipe;
    int          start;
    int          best;
    int          area_end;
    int          word;
    int          parity;
    int          length;
    int          choices [$];

    best  = -1;
    start = FIRST_OPTION_WORD;
    for (int first = FIRST_OPTION_WORD; first <= 23; first++) begin
      int score;
      score = 0;
      for (int word_index = first; word_index < first + 62 && word_index <= LAST_OPTION_WORD; word_index++) begin
        score += sweep_left[word_index][0] + sweep_left[word_index][1];
      end
      if (score > best) begin
        best  = score;
        start = first;
      end
    end
    if ($urandom_range(3) == 0) start = $urandom_range(FIRST_OPTION_WORD, 23);

    recipe = new();
    set_option_start(recipe, start);
    if ((recipe.header_length() - 2) / 4 != start) fail($sformatf("option start word %0d not met", start));
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    area_end = start + 63;
    word     = start;
    parity   = 0;
    placed   = 0;

    // Empty options first hold the walk back until the frame is in, so that
    // the later options are walked two a cycle in frame order
    for (int prefix = $urandom_range(0, 8); prefix > 0; prefix--) begin
      if (sweep_open[word][0][parity]) begin
        sweep_open[word][0][parity] = 0;
        sweep_left[word][parity]--;
        placed++;
      end
      add_unknown_option(recipe, 0, 0);
      word++;
      parity = 1 - parity;
    end

    forever begin
      choices.delete();
      for (int n = 0; n < 32 && word + 2 + n <= area_end; n++) begin
        if (sweep_open[word][n][parity]) choices.push_back(n);
      end
      if (choices.size() > 0) begin
        length = choices[$urandom_range(choices.size() - 1)];
        sweep_open[word][length][parity] = 0;
        sweep_left[word][parity]--;
        placed++;
      end else begin
        // Step to the word ahead with the most open placements
        best   = 0;
        length = -1;
        for (int n = 0; n < 32 && word + 3 + n <= area_end; n++) begin
          int count;
          count = sweep_fits(word + 1 + n, 1 - parity, area_end);
          if (count > best) begin
            best   = count;
            length = n;
          end
        end
        if (length < 0) break;
      end
      if ($urandom_range(1) == 1) add_rule_option(recipe, length);
      else add_unknown_option(recipe, length, 0);
      word   = word + 1 + length;
      parity = 1 - parity;
    end

    // Closing option, within the area
    length = area_end - word - 1;
    if (length > 3) length = 3;
    add_rule_option(recipe, $urandom_range(0, length));
    recipe.inner_length = $urandom_range(1, 48);
    recipe.name = $sformatf("placements from word %0d", start);
    return recipe;
  endfunction

  // Each frame goes twice, so that its placements fall in both option windows
  task automatic option_sweep();
    int placed;
    int idle;
    int total;
    int frames;
    sweep_init();
    idle   = 0;
    total  = 0;
    frames = 0;
    while (idle < 8 && frames < 1500) begin
      frame_recipe recipe;
      recipe = sweep_frame(placed);
      total += placed;
      frames++;
      idle = (placed == 0) ? idle + 1 : 0;
      send(make_frame(recipe, 0, 0));
      send(make_frame(recipe, 0, 0));
      if (source_queue.size() > 64) wait_queue(16);
    end
    wait_idle();
    $display("FIGURE option_placements %0d", total);
    $display("FIGURE option_sweep_frames %0d", 2 * frames);
  endtask

  task automatic test_offsets();
    start_up();
    void'(load_rules(16));
    void'(load_vnis(16));
    load_image();
    wait_core(20);
    for (int residue = 2; residue < 64; residue += 4) begin
      for (int k = 0; k < 3; k++) begin
        frame_recipe recipe;
        int          words;
        recipe = new();
        set_encapsulation(recipe, $urandom_range(3));
        recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
        words = ((residue - recipe.header_length()) % 64 + 64) % 64 / 4 + 16 * $urandom_range(0, 2);
        while (words > 0) begin
          int take;
          take = (words > 12) ? $urandom_range(1, 12) : words;
          take = take - 1;
          if (take < 0) take = 0;
          add_rule_option(recipe, take);
          words -= take + 1;
        end
        if ((recipe.strip_offset() % 64) != residue) begin
          fail($sformatf("offset recipe for %0d gave %0d", residue, recipe.strip_offset()));
        end
        recipe.inner_length = $urandom_range(1, 200);
        recipe.name = $sformatf("offset %0d", residue);
        send(make_frame(recipe, 1));
      end
    end
    for (int k = 0; k < 8; k++) send(make_frame(random_plain(3), 1));
    wait_idle();
    for (int residue = 2; residue < 64; residue += 4) begin
      if (!strip_seen.exists(residue)) fail($sformatf("no frame left with strip offset %0d mod 64", residue));
    end
    if (!strip_seen.exists(-1)) fail("no non-tunnel frame left");
    figure("strip_offsets_seen", strip_seen.num());
    option_sweep();
    finish_run();
  endtask

  // ==========================================================================
  // Test: option windows reused by frames with input gaps
  // ==========================================================================

  localparam int REACH_WORD = 26;

  // Tunnel frame whose first option ends at the reach word, where a second
  // option of the given length starts. From a start word of 12 to 14 the
  // first option jumps from beat 0 into beat 1.
  function automatic frame_recipe reach_frame(int start, int reach_length, int beats);
    frame_recipe recipe;
    int          word;
    int          area_end;
    int          length;
    recipe = new();
    set_option_start(recipe, start);
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    area_end = start + 63;
    add_rule_option(recipe, REACH_WORD - start - 1);
    add_rule_option(recipe, reach_length);
    word = REACH_WORD + 1 + reach_length;
    while (word + 1 < area_end && recipe.strip_offset() + 16 < 64 * beats) begin
      length = $urandom_range(0, 6);
      if (word + 1 + length > area_end) length = area_end - word - 1;
      if ($urandom_range(3) == 0) add_unknown_option(recipe, length, 0);
      else add_rule_option(recipe, length);
      word = word + 1 + length;
    end
    recipe.inner_length = 64 * beats - $urandom_range(0, 63) - recipe.strip_offset();
    if (recipe.inner_length < 1) recipe.inner_length = $urandom_range(1, 64);
    recipe.name = $sformatf("reach from word %0d, length %0d", start, reach_length);
    return recipe;
  endfunction

  // Frame for window 1 that leaves beat 1 of the window unwritten: a tunnel
  // whose options end in beat 0, or a reach frame cut to one beat
  function automatic frame_recipe one_beat_window_frame();
    frame_recipe recipe;
    if ($urandom_range(1) == 1) begin
      recipe      = sized_tunnel(1);
      recipe.name = "one-beat tunnel";
    end else begin
      recipe          = reach_frame($urandom_range(FIRST_OPTION_WORD, 14), $urandom_range(0, 31), 3);
      recipe.truncate = $urandom_range(52, 64);
      recipe.name     = "reach cut to one beat";
    end
    return recipe;
  endfunction

  function automatic frame_recipe window_filler();
    case ($urandom_range(3))
      0:       return random_plain(2);
      1:       return one_beat_frame();
      default: return random_tunnel(3, 6);
    endcase
  endfunction

  // Frames take the two windows in turn from reset on, so every second frame
  // is in window 1. Each round writes a short option at the reach word of
  // window 1, leaves window 1 with a one-beat frame, then walks to the reach
  // word again with a long option while beats arrive with gaps.
  task automatic test_windows();
    start_up();
    void'(load_rules(16));
    void'(load_vnis(16));
    load_image();
    wait_core(20);

    for (int round = 0; round < 120; round++) begin
      int start;
      source_gap_percent = (round % 3 == 0) ? 0 : 25 * (round % 3);
      start = (round % 2 == 0) ? $urandom_range(FIRST_OPTION_WORD, 14) : $urandom_range(15, 23);
      send(make_frame(window_filler(), $urandom_range(0, 2), 0));
      send(make_frame(reach_frame(start, $urandom_range(0, 2), $urandom_range(2, 4)), $urandom_range(0, 2), 0));
      send(make_frame(window_filler(), $urandom_range(0, 2), 0));
      send(make_frame(one_beat_window_frame(), $urandom_range(0, 2), 0));
      send(make_frame(window_filler(), $urandom_range(0, 2), 0));
      send(make_frame(reach_frame(start, $urandom_range(4, 31), $urandom_range(2, 5)), $urandom_range(0, 6), 0));
      if (source_queue.size() > 48) wait_queue(12);
    end
    wait_idle();
    source_gap_percent = 0;
    finish_run();
  endtask

  // ==========================================================================
  // Test: back pressure and pairing
  // ==========================================================================

  task automatic traffic_mix(int frames, int max_gap);
    for (int f = 0; f < frames; f++) begin
      frame_recipe recipe;
      case ($urandom_range(5))
        0:       recipe = random_plain(4);
        1:       recipe = random_bypass(3);
        default: recipe = random_tunnel(6, 8);
      endcase
      send(make_frame(recipe, $urandom_range(0, max_gap), 0));
    end
  endtask

  task automatic test_backpressure();
    bit [31:0] data;
    int        response;
    start_up();
    void'(load_rules(16));
    void'(load_vnis(24));
    load_image();
    wait_core(20);

    data_sink_mode = SINK_RANDOM;
    desc_sink_mode = SINK_RANDOM;
    source_gap_percent = 10;
    traffic_mix(120, 2);
    wait_idle(40000);

    data_sink_mode = SINK_AFTER_VALID;
    desc_sink_mode = SINK_AFTER_VALID;
    source_gap_percent = 0;
    traffic_mix(120, 1);
    wait_idle(40000);

    data_sink_mode = SINK_AFTER_VALID;
    desc_sink_mode = SINK_RANDOM;
    sink_ready_percent = 25;
    traffic_mix(60, 0);
    wait_idle(40000);

    // One sink stalled for 70 one-beat frames, then released
    for (int held = 0; held < 2; held++) begin
      data_sink_mode = (held == 1) ? SINK_HOLD : SINK_READY;
      desc_sink_mode = (held == 0) ? SINK_HOLD : SINK_READY;
      for (int f = 0; f < 70; f++) send(make_frame(one_beat_frame(), 0, 0));
      wait_core(300);
      data_sink_mode = SINK_READY;
      desc_sink_mode = SINK_READY;
      wait_idle(40000);
    end

    data_sink_mode = SINK_RANDOM;
    desc_sink_mode = SINK_AFTER_VALID;
    traffic_mix(60, 0);

    // Responses held back by the master under traffic
    bready_delay = 9;
    rready_delay = 13;
    write_reg(REG_TABLE_DATA2, 32'hA5A5_0F0F);
    check_reg(REG_TABLE_DATA2);
    check_reg(REG_ID);
    write_reg(16'h0040, 32'h1);
    check_reg(16'h0008);
    bready_delay = 0;
    rready_delay = 0;

    // A write and a read pending together: the read is taken first
    fork
      axil_write(REG_TABLE_DATA1, 32'h1357_9BDF, response);
      axil_read(REG_TABLE_DATA1, data, response);
    join
    if (data != model.table_data[1]) fail($sformatf("read beside a write returned %h, expected the old %h", data, model.table_data[1]));
    if (response != 0) fail($sformatf("read beside a write: response %0d", response));
    void'(model.write_register(REG_TABLE_DATA1, 32'h1357_9BDF));
    check_reg(REG_TABLE_DATA1);
    wait_idle(40000);
    data_sink_mode = SINK_READY;
    desc_sink_mode = SINK_READY;
    finish_run();
  endtask

  // ==========================================================================
  // Test: malformed frames and classification corners
  // ==========================================================================

  task automatic send_corner(frame_recipe recipe, string name);
    recipe.name = name;
    send(make_frame(recipe, 1, 0));
  endtask

  task automatic corner_set();
    frame_recipe recipe;

    // Truncated at each step
    for (int cut = 13; cut < 110; cut += 3) begin
      recipe = new();
      set_encapsulation(recipe, cut % 4);
      recipe.vni = vnis[0];
      add_rule_option(recipe, 2);
      recipe.truncate = cut;
      send_corner(recipe, $sformatf("truncated at %0d", cut));
    end

    // Frame ends exactly at its strip offset, and one byte after it
    for (int extra = 0; extra < 2; extra++) begin
      recipe = new();
      recipe.vni = vnis[0];
      add_rule_option(recipe, 1);
      add_rule_option(recipe, 1);
      recipe.inner_length = extra;
      send_corner(recipe, $sformatf("ends %0d after strip offset", extra));
    end

    // Option running past the option area
    recipe = new();
    recipe.vni = vnis[0];
    add_rule_option(recipe, 3);
    add_rule_option(recipe, 2);
    recipe.option_words = 5;
    recipe.inner_length = 40;
    send_corner(recipe, "option past area");

    // IPv4 fragments
    for (int kind = 0; kind < 3; kind++) begin
      recipe = random_tunnel(2, 2);
      recipe.ipv6 = 0;
      recipe.more_fragments  = (kind != 1);
      recipe.fragment_offset = (kind == 0) ? 0 : $urandom_range(1, 8191);
      send_corner(recipe, "fragment");
    end

    // Wrong version, protocol, next header, port
    recipe = random_tunnel(2, 2); recipe.geneve_version = 1;  send_corner(recipe, "Geneve version 1");
    recipe = random_tunnel(2, 2); recipe.geneve_protocol = 'h0800; send_corner(recipe, "Geneve protocol");
    recipe = random_tunnel(2, 2); recipe.ip_protocol = 6;     send_corner(recipe, "not UDP");
    recipe = random_tunnel(2, 2); recipe.udp_port = 4789;     send_corner(recipe, "UDP port");
    recipe = random_tunnel(2, 2); recipe.ipv6 = 0; recipe.ihl = 4; send_corner(recipe, "IHL 4");
    recipe = random_tunnel(2, 2); recipe.ip_version = 5;      send_corner(recipe, "IP version");
    recipe = random_tunnel(2, 2); recipe.ethertype = 'h8847; send_corner(recipe, "EtherType");
    send_corner(plain_recipe(13, 'h0800, 0), "13 bytes");
    send_corner(plain_recipe(17, 'h0800, 1), "17 bytes with VLAN");
    send_corner(plain_recipe(1, 'h0800, 0), "one byte");

    // Flags and options
    recipe = random_tunnel(2, 2); recipe.oam = 1; send_corner(recipe, "OAM");
    recipe = random_tunnel(2, 2); recipe.vni = unknown_vni(); send_corner(recipe, "unknown VNI");
    recipe = new();
    recipe.vni = vnis[0];
    recipe.critical = 1;
    add_unknown_option(recipe, 1, 1);
    add_rule_option(recipe, 4);
    recipe.inner_length = 30;
    send_corner(recipe, "unmatched critical");
    recipe = new();
    recipe.vni = vnis[0];
    add_unknown_option(recipe, 2, 0);
    add_rule_option(recipe, 31);
    add_rule_option(recipe, 0);
    recipe.inner_length = 20;
    send_corner(recipe, "long option");
  endtask

  // Malformed frame with its strip offset past its end, then a passed tunnel
  // frame and a non-tunnel frame back to back. Behind a long passed frame the
  // cut frame's beats are stored in the skid buffer rather than bypassed.
  task automatic deep_cut_case(frame_recipe recipe, int cut, bit behind);
    frame_recipe  ahead;
    frame_recipe  follower;
    stream_frame  frame;
    frame_outcome outcome;
    wait_idle();

    if (behind) begin
      ahead      = sized_tunnel(16);
      ahead.name = "long ahead of cut";
      send(make_frame(ahead, 0, 0));
    end

    recipe.truncate = cut;
    recipe.name     = $sformatf("%s S=%0d cut to %0d", recipe.ipv6 ? "IPv6" : "IPv4", recipe.strip_offset(), cut);
    frame           = make_frame(recipe, 0, 0);
    outcome         = model.classify(frame.bytes);
    if (outcome.kind != KIND_MALFORMED || outcome.strip_offset != recipe.strip_offset()) begin
      fail($sformatf("%s builds as %s", recipe.name, outcome.describe()));
    end
    send(frame);

    follower              = sized_tunnel($urandom_range(1, 3));
    follower.inner_length = $urandom_range(1, 140);
    follower.name         = "tunnel behind cut";
    send(make_frame(follower, 0, 0));
    follower              = random_plain(2);
    follower.name         = "plain behind cut";
    send(make_frame(follower, 0, 0));
  endtask

  // Cuts from the third beat up to the beat holding the strip offset
  task automatic deep_cut_set(bit behind);
    int ipv4_cuts [7] = '{129, 192, 200, 256, 300, 320, 346};
    int ipv6_cuts [4] = '{150, 230, 290, 0};
    ipv6_cuts[3] = $urandom_range(129, 326);
    foreach (ipv4_cuts[i]) deep_cut_case(late_walk_frame(1, 0, 15, 64), ipv4_cuts[i], behind);
    foreach (ipv6_cuts[i]) deep_cut_case(late_walk_frame(1, 1, 5, 64), ipv6_cuts[i], behind);
  endtask

  task automatic test_corners();
    option_rule_t overlap;
    start_up();
    void'(load_rules(12));
    void'(load_vnis(8));

    // Rules that fill slots past METADATA_SLOTS and overlap each other
    overlap.option_class = 16'hFFF0;
    overlap.option_type  = 8'h01;
    overlap.first_slot   = 4'(model.metadata_slots - 2);
    overlap.words        = 4;
    if (image.add_option_rule(overlap)) rules.push_back(overlap);
    overlap.option_class = 16'hFFF1;
    overlap.first_slot   = 4'd15;
    if (image.add_option_rule(overlap)) rules.push_back(overlap);
    load_image();
    wait_core(20);

    for (int rule_set = 0; rule_set < 6; rule_set++) begin
      bit [3:0] drop;
      drop = (rule_set < 4) ? 4'(1 << rule_set) : (rule_set == 4) ? 4'hF : 4'h0;
      write_reg(REG_DROP_RULES, 32'(drop));
      corner_set();
      wait_idle();
      check_counters();
    end
    write_reg(REG_DROP_RULES, 32'h0);

    // Deep strip offsets cut short, with no drop rule and with the non-tunnel rule
    for (int drop = 0; drop < 2; drop++) begin
      write_reg(REG_DROP_RULES, 32'(drop));
      deep_cut_set(0);
      deep_cut_set(1);
      wait_idle();
      check_counters();
    end
    write_reg(REG_DROP_RULES, 32'h0);

    // Registers
    write_reg(REG_ID, 32'hFFFF_FFFF);
    write_reg(REG_CONFIG, 32'hFFFF_FFFF);
    write_reg(REG_FRAMES_DECAP, 32'h0);
    write_reg(REG_DROP_RULES, 32'hFFFF_FFF5);
    write_reg(REG_OPTION_SEED, 32'hFFFF_FFFF);
    write_reg(REG_VNI_SEED0, 32'hAB12_3456);
    write_reg(REG_TABLE_CMD, 32'h0000_0300);
    write_reg(16'h0008, 32'h1);
    write_reg(16'h0030, 32'h1);
    write_reg(16'h011C, 32'h1);
    write_reg(16'hFFFC, 32'h1);
    write_reg(16'h0013, 32'h5);
    check_reg(16'h000C);
    check_reg(16'h0200);
    check_reg(16'h8000);
    check_reg(16'h0106);
    check_all_registers();
    write_reg(REG_DROP_RULES, 32'h0);
    write_reg(REG_OPTION_SEED, 32'h0);
    finish_run();
  endtask

  // ==========================================================================
  // Test: reset of the core domain alone
  // ==========================================================================

  int slverr_seen = 0;

  // An AXI4-Lite write across a reset of the core domain. A write taken
  // before the logic entered reset is undone by it, whatever its answer.
  task automatic write_across_core_reset(bit [15:0] address, bit [31:0] data);
    int       response;
    bit [1:0] expected;
    axil_write(address, data, response);
    if (axil_handshake_edge < core_fall_edge + 3 && cycle_now() >= core_fall_edge + 3) begin
      if (response == int'(RESP_SLVERR)) slverr_seen++;
      else if (response != int'(RESP_OKAY)) fail($sformatf("write across core reset: response %0d", response));
    end else begin
      expected = model.write_register(address, data);
      if (response != int'(expected)) fail($sformatf("write beside core reset: response %0d, expected %0d", response, expected));
    end
  endtask

  task automatic long_traffic(int frames);
    for (int f = 0; f < frames; f++) begin
      frame_recipe recipe;
      recipe = ($urandom_range(2) == 0) ? random_plain(10) : random_tunnel(10, 8);
      if (!recipe.plain) recipe.inner_length += 64 * $urandom_range(0, 6);
      send(make_frame(recipe, 0, 0));
    end
  endtask

  bit write_done = 0;

  function automatic bit [7:0] free_vni_index(int bank);
    bit [7:0] index;
    do index = 8'($urandom); while (image.vni_entry[bank][index][63]);
    return index;
  endfunction

  task automatic core_reset_case(int scenario);
    bit [7:0] first_index;
    bit [7:0] second_index;

    // Set-up: state worth clearing
    write_seeds(24'h0F0F0F, 24'h010203, 24'h0A0B0C);
    write_reg(REG_DROP_RULES, 32'h0);
    rules.delete();
    vnis.delete();
    image = new();
    image.option_seed = 24'h0F0F0F;
    image.vni_seed0   = 24'h010203;
    image.vni_seed1   = 24'h0A0B0C;
    void'(load_rules(8));
    void'(load_vnis(8));
    load_image();
    write_reg(REG_TABLE_DATA2, 32'hFEED_0001);

    // Traffic with long frames so both streams are mid-frame, and from
    // scenario 4 on with 63-option frames so the pin falls during a walk
    if (scenario >= 4) send(make_frame(many_option_frame(), 0, 0));
    long_traffic(10);
    if (scenario >= 4) for (int f = 0; f < 3; f++) send(make_frame(many_option_frame(), 0, 0));
    case (scenario)
      0: begin data_sink_mode = SINK_READY;  desc_sink_mode = SINK_READY;  end
      1: begin data_sink_mode = SINK_HOLD;   desc_sink_mode = SINK_READY;  end
      2: begin data_sink_mode = SINK_READY;  desc_sink_mode = SINK_HOLD;   end
      default: begin data_sink_mode = SINK_RANDOM; desc_sink_mode = SINK_RANDOM; end
    endcase
    wait_core(30 + 7 * scenario);

    // A table command just before the pin falls, then a second that must wait.
    // Both go to free entries, because a frame in flight may look up a changed
    // entry either before or after the command.
    first_index  = free_vni_index(0);
    second_index = free_vni_index(1);
    @(posedge cfg_clk);
    write_reg(REG_TABLE_CMD, {22'd0, TABLE_VNI0, first_index});
    write_done = 0;
    fork
      begin
        wait_core(scenario);
        assert_core_reset();
      end
      begin
        write_across_core_reset(REG_TABLE_CMD, {22'd0, TABLE_VNI1, second_index});
        write_done = 1;
      end
    join_none
    wait_core(16);
    release_core_reset();

    // An access in the first cycle after the reset ends, and traffic right after
    while (cycle_now() < core_rise_edge + 3) @(posedge core_clk);
    send(make_frame(random_tunnel(2, 2), 0, 0));
    send(make_frame(many_option_frame(), 0, 0));
    for (int f = 0; f < 4; f++) send(make_frame(random_tunnel(6, 12), 0, 0));
    check_reg(REG_VNI_SEED1);
    while (!write_done) @(posedge cfg_clk);
    data_sink_mode = SINK_READY;
    desc_sink_mode = SINK_READY;
    wait_idle();

    // Reset values, cleared tables, a loaded VNI now misses
    @(posedge cfg_clk);
    check_all_registers();
    check_table_entry(TABLE_VNI0, first_index);
    check_table_entry(TABLE_VNI1, second_index);
    check_table_entry(TABLE_VNI1, table_hash(vnis[0], image.vni_seed1));
    image = new();
    begin
      frame_recipe recipe;
      recipe = random_tunnel(2, 2);
      recipe.vni = vnis[0];
      send(make_frame(recipe, 0, 0));
    end
    wait_idle();
    check_counters();
  endtask

  task automatic test_core_reset();
    start_up();
    for (int scenario = 0; scenario < 8; scenario++) core_reset_case(scenario);
    if (slverr_seen == 0) fail("no AXI4-Lite request cut off by a core reset was answered with SLVERR");
    $display("FIGURE core_reset_slverr %0d", slverr_seen);
    $display("FIGURE core_reset_closed_frames %0d", repairs_closed);
    $display("FIGURE core_reset_one_beat_frames %0d", repairs_framed);
    $display("FIGURE core_reset_aborted_descriptors %0d", repairs_aborted);
    $display("FIGURE core_reset_input_discards %0d", input_discards);
    finish_run();
  endtask

  // ==========================================================================
  // Test: reset of the cfg domain alone
  // ==========================================================================

  task automatic cfg_reset_case(int scenario);
    int        response;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;

    old_value = model.table_data[0];
    new_value = $urandom;
    traffic_mix(20, 1);
    wait_core(10);
    @(posedge cfg_clk);
    case (scenario)
      0: begin
        // Write answered but its response not taken: it took effect
        bready_delay = 1000;
        fork
          axil_write(REG_TABLE_DATA0, new_value, response);
          begin
            wait_core(24);
            assert_cfg_reset();
          end
        join
        void'(model.write_register(REG_TABLE_DATA0, new_value));
      end
      1: begin
        // Read with its response pending
        rready_delay = 1000;
        fork
          axil_read(REG_FRAMES_DECAP, data, response);
          begin
            wait_core(20);
            assert_cfg_reset();
          end
        join
      end
      2: begin
        // Address given, data withheld: nothing is written
        fork
          axil_write(REG_TABLE_DATA0, new_value, response, 1000);
          begin
            wait_core(8);
            assert_cfg_reset();
          end
        join
      end
      default: begin
        // Pin falls at a random point of a write
        fork
          axil_write(REG_TABLE_DATA0, new_value, response);
          begin
            wait_core($urandom_range(0, 8));
            assert_cfg_reset();
          end
        join
      end
    endcase
    bready_delay = 0;
    rready_delay = 0;
    if (scenario >= 3 && response == int'(RESP_OKAY)) begin
      void'(model.write_register(REG_TABLE_DATA0, new_value));
      old_value = new_value;
    end else if (response != AXIL_ABORTED) begin
      fail($sformatf("cfg reset case %0d: request ended with %0d before the reset", scenario, response));
    end
    wait_core(10 + 2 * scenario);
    release_cfg_reset();

    // First cycle after the reset ends
    while (cfg_cycle_now() < cfg_rise_edge + 3) @(posedge cfg_clk);
    if (scenario >= 3) begin
      // The write may or may not have been passed before the pin fell
      axil_read(REG_TABLE_DATA0, data, response);
      if (response != 0 || (data != old_value && data != new_value)) begin
        fail($sformatf("TABLE_DATA0 after cfg reset reads %h, expected %h or %h", data, old_value, new_value));
      end
      model.table_data[0] = data;
    end else begin
      check_reg(REG_TABLE_DATA0);
    end
    check_reg(REG_ID);
    wait_idle();
    check_counters();
  endtask

  task automatic test_cfg_reset();
    start_up();
    void'(load_rules(12));
    void'(load_vnis(12));
    load_image();
    write_reg(REG_DROP_RULES, 32'h2);
    wait_core(20);
    for (int scenario = 0; scenario < 8; scenario++) cfg_reset_case(scenario);

    // A read held through the reset is taken only after it ends
    traffic_mix(10, 1);
    @(posedge cfg_clk);
    write_done = 0;
    fork
      begin
        wait_core(2);
        assert_cfg_reset();
        wait_core(12);
        release_cfg_reset();
        write_done = 1;
      end
    join_none
    while (cfg_rst_n) @(posedge cfg_clk);
    cfg_drive_slot();
    s_axil_araddr  = REG_VNI_SEED1;
    s_axil_arvalid = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_arvalid && s_axil_arready) break;
    end
    if (cfg_cycle_now() < cfg_rise_edge + 3) fail("read taken before the cfg reset ended");
    cfg_drive_slot();
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_rvalid && s_axil_rready) break;
    end
    if (s_axil_rresp != 2'b00 || s_axil_rdata != 32'(model.vni_seed1)) begin
      fail($sformatf("read held through cfg reset returned %h response %0d", s_axil_rdata, s_axil_rresp));
    end
    cfg_drive_slot();
    s_axil_rready = 1'b0;
    while (!write_done) @(posedge cfg_clk);
    check_all_registers();
    finish_run();
  endtask

  // ==========================================================================
  // Test: dense option tail ahead of a short frame
  // ==========================================================================

  // Bound for a frame with one of its three preceding beats holding more than
  // two option headers, which the input hold cannot see in time: the hold
  // takes each of those beats to carry two headers, and each header beyond
  // that costs half a walk cycle
  function automatic int dense_latency_limit(stream_frame frame);
    return LATENCY_LIMIT + (frame.dense_excess + 1) / 2;
  endfunction

  // Worst latency and frames by the dense beats ahead: how many, their
  // headers together, and the place of the nearest
  int dense_worst [int];
  int dense_seen [int];

  function automatic void check_dense_latency(expected_frame frame, int latency);
    int key;
    key = 1024 * frame.source.dense_beats + 4 * frame.source.dense_headers + frame.source.dense_beat;
    dense_frames++;
    if (latency > dense_latency_max) dense_latency_max = latency;
    if (!dense_worst.exists(key) || latency > dense_worst[key]) dense_worst[key] = latency;
    dense_seen[key] = dense_seen.exists(key) ? dense_seen[key] + 1 : 1;
    if (latency > dense_latency_limit(frame.source)) begin
      fail($sformatf("frame %0d (%s, %s) latency %0d cycles, bound %0d, %0d option headers in %0d beats from %0d beats ahead",
                     frame.source.id, frame.source.name, frame.outcome.describe(), latency, dense_latency_limit(frame.source),
                     frame.source.dense_headers, frame.source.dense_beats, frame.source.dense_beat));
    end
  endfunction

  task automatic report_dense();
    foreach (dense_worst[key]) begin
      $display("dense_latency: %0d dense beats, %0d headers, nearest %0d beats ahead: worst %0d cycles in %0d frames",
               key / 1024, key % 1024 / 4, key % 4, dense_worst[key], dense_seen[key]);
    end
    figure("dense_latency_cycles", dense_latency_max);
  endtask

  // Size of the last of the long options that fill the given bytes ahead of
  // a dense beat, none longer than 128 bytes
  function automatic int lead_last(int lead);
    return 4 * ((lead / 4) / ((lead + 127) / 128));
  endfunction

  // Frame whose option area ends in a beat of the given number of one-word
  // option headers, followed by the given number of payload beats. Ahead of
  // that beat come the given number of beats full of one-word options, 16
  // headers each, and ahead of those options 32 bytes or longer, or one
  // shorter option, so no other beat holds more than two headers. The place
  // of a lone dense run in its beat is drawn from every place that fits.
  function automatic frame_recipe dense_beat_frame(int kind, int count, int full, int after);
    frame_recipe recipe;
    int          start;
    int          strips [$];
    int          strip;
    int          run;
    int          beat;
    int          lead;
    int          parts;
    int          lowest;
    recipe = new();
    set_encapsulation(recipe, kind);
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    start = recipe.header_length();
    run   = count + 16 * full;
    for (int candidate = start + 4 * run; candidate <= start + 252; candidate += 4) begin
      beat = (candidate - 1) / 64 - full;
      lead = candidate - 4 * run - start;
      if (full > 0 ? lead + start != 64 * beat - 2 : lead + start + 3 < 64 * beat) continue;
      if (lead > 0 && lead + start - lead_last(lead) + 3 >= 64 * beat) continue;
      strips.push_back(candidate);
    end
    strip = strips[$urandom_range(strips.size() - 1)];
    lead  = strip - 4 * run - start;
    if (lead > 0) begin
      parts = (lead + 127) / 128;
      for (int part = 0; part < parts; part++) begin
        add_sized_option(recipe, (lead / 4) / parts + ((part < (lead / 4) % parts) ? 1 : 0));
      end
    end
    repeat (run) add_sized_option(recipe, 1);
    beat   = (strip - 1) / 64 + after;
    lowest = 64 * beat + 1;
    if (lowest <= strip) lowest = strip + 1;
    recipe.inner_length = $urandom_range(lowest, 64 * beat + 64) - strip;
    recipe.name = $sformatf("%0d headers in beat %0d of %0d", run, (strip - 1) / 64, beat + 1);
    return recipe;
  endfunction

  // Frame of one to eight options packed from the area start, spread at
  // random, or with long options first and the last headers late in the area
  function automatic frame_recipe behind_frame(int options, int layout);
    frame_recipe recipe;
    int          tail;
    int          total;
    recipe = new();
    set_encapsulation(recipe, $urandom_range(3));
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    case (layout)
      0: repeat (options) add_sized_option(recipe, $urandom_range(1, 2));
      1: begin
        for (int i = 0; i < options; i++) begin
          int words;
          int room;
          room  = 63 - recipe.option_area() / 4 - (options - i - 1);
          words = $urandom_range(1, 16);
          if (words > room) words = room;
          add_sized_option(recipe, words);
        end
      end
      default: begin
        tail  = $urandom_range(1, (options > 1) ? options - 1 : 1);
        total = $urandom_range(63 - 4 * tail, 63 - tail);
        for (int i = 0; i < options - tail; i++) begin
          int words;
          words = (total - tail - recipe.option_area() / 4) / (options - tail - i);
          if (words > 32) words = 32;
          add_sized_option(recipe, words);
        end
        repeat (tail) add_sized_option(recipe, $urandom_range(1, 2));
      end
    endcase
    recipe.inner_length = $urandom_range(1, 192);
    recipe.name = $sformatf("%0d options, layout %0d", options, layout);
    return recipe;
  endfunction

  // Frame of one beat, or two, with at most two option headers a beat
  function automatic frame_recipe between_frame(int beats);
    if (beats == 1) return one_beat_frame();
    if ($urandom_range(1) == 1) return plain_recipe($urandom_range(65, 128), 'h88B5, $urandom_range(1));
    return sparse_pair();
  endfunction

  // Five-beat frame with 15 one-word option headers in its fourth beat, then
  // at once a five-beat frame with eight options and strip offset 170
  task automatic dense_fourth_beat();
    frame_recipe dense;
    frame_recipe recipe;
    stream_frame behind;
    int          sizes [8];
    dense      = new();
    dense.vlan = 1;
    dense.ipv6 = 1;
    dense.vni  = vnis[$urandom_range(vnis.size() - 1)];
    add_sized_option(dense, 29);
    repeat (15) add_sized_option(dense, 1);
    dense.inner_length = $urandom_range(257, 320) - dense.strip_offset();
    dense.name         = "15 headers in beat 3 of 5";

    recipe = new();
    set_encapsulation(recipe, $urandom_range(3));
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    foreach (sizes[i]) sizes[i] = 1;
    for (int w = (170 - recipe.header_length()) / 4 - 8; w > 0; w--) sizes[$urandom_range(7)]++;
    foreach (sizes[i]) add_sized_option(recipe, sizes[i]);
    recipe.inner_length = $urandom_range(257, 320) - recipe.strip_offset();
    recipe.name         = "8 options, strip offset 170";
    behind = make_frame(recipe, 0);
    send(make_frame(dense, 0, 0));
    send(behind);
    wait_idle();
    $display("dense_tail: 15 headers in beat 3 of 5, then %s: latency %0d", behind.name, frame_latency[behind.id]);
  endtask

  // Frames behind a dense beat of each header count from 3 to 16, with the
  // given beats full of one-word options ahead of it, the given payload beats
  // after it in its own frame and the given beats of frames between. The
  // frames behind take one to eight options in turn, the first eight draws
  // with their last headers late in the option area, where the walk ends
  // latest, and the others packed or spread. The encapsulation of the dense
  // frame turns with the draw, and the frames between and behind are timed.
  // A dense frame shorter than the three beats can leave a dense beat of the
  // frame before it among them, which the frame behind then counts as well.
  task automatic dense_sweep(int full, int after, int between, int draws);
    for (int count = 3; count <= 16; count++) begin
      for (int draw = 0; draw < draws; draw++) begin
        stream_frame  ahead;
        stream_frame  behind;
        beat_counts_t counts;
        int           dense;
        int           expected;
        ahead  = make_frame(dense_beat_frame((count + draw) % 4, count, full, after), 0, 0);
        counts = headers_by_beat(ahead.bytes);
        dense  = counts.size() - 1 - after;
        foreach (counts[beat]) begin
          expected = (beat == dense) ? count : (beat < dense && beat >= dense - full) ? 16 : -1;
          if (expected >= 0 ? counts[beat] != expected : counts[beat] > 2) begin
            fail($sformatf("dense sweep: %s holds %0d option headers in beat %0d", ahead.name, counts[beat], beat));
          end
        end
        send(ahead);
        if (between == 2 && $urandom_range(1) == 1) begin
          send(make_frame(between_frame(1), 0));
          send(make_frame(between_frame(1), 0));
        end else if (between > 0) begin
          send(make_frame(between_frame(between), 0));
        end
        behind = make_frame(behind_frame(draw % 8 + 1, (draw < 8) ? 2 : $urandom_range(1)), 0);
        send(behind);

        // The frame after it must not inherit the late walk's lag
        send(make_frame(behind_frame($urandom_range(1, 8), 2), 0));
        wait_idle(20000, 8);
        if (behind.dense_beat != after + between + 1 || behind.dense_headers < count + 16 * full) begin
          fail($sformatf("dense sweep: frame %0d follows %0d headers in %0d beats from %0d beats ahead",
                         behind.id, behind.dense_headers, behind.dense_beats, behind.dense_beat));
        end
      end
    end
  endtask

  // Frame of five or six beats whose 252-byte option area holds the long
  // options first and one-word options from there to its end
  function automatic frame_recipe dense_tail_frame(int beats, int long_words [$]);
    frame_recipe recipe;
    int          strip;
    recipe      = new();
    recipe.vlan = (beats == 6);
    recipe.ihl  = (beats == 6) ? 15 : 5;
    recipe.vni  = vnis[$urandom_range(vnis.size() - 1)];
    foreach (long_words[i]) add_rule_option(recipe, long_words[i]);
    while (recipe.option_area() + 8 <= 252) begin
      if ($urandom_range(1) == 1) add_rule_option(recipe, 1);
      else add_unknown_option(recipe, 1, 0);
    end
    if (recipe.option_area() < 252) add_unknown_option(recipe, 0, 0);
    strip = recipe.strip_offset();
    recipe.inner_length = $urandom_range(64 * beats - 63, 64 * beats) - strip;
    if (recipe.inner_length < 1) recipe.inner_length = $urandom_range(1, 64 * beats - strip);
    recipe.name = $sformatf("dense tail %0d beats", beats);
    return recipe;
  endfunction

  function automatic frame_recipe short_option_frame(int options);
    frame_recipe recipe;
    recipe     = new();
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    for (int i = 0; i < options; i++) begin
      if ($urandom_range(1) == 1) add_rule_option(recipe, 0);
      else add_unknown_option(recipe, 0, 0);
    end
    recipe.inner_length = $urandom_range(1, 40);
    recipe.name = $sformatf("short, %0d options", options);
    return recipe;
  endfunction

  // The frame ahead goes untimed, because its tail is denser than the rates
  // allow; the short frame behind it is timed.
  task automatic test_dense_tail();
    int option_counts [3] = '{2, 4, 8};
    int worst;
    start_up();
    void'(load_rules(16));
    void'(load_vnis(16));
    load_image();
    latency_checked = 1;
    wait_core(20);

    worst = 0;
    for (int beats = 5; beats <= 6; beats++) begin
      for (int set = 0; set < 3; set++) begin
        int long_words [$];
        case (set)
          0:       long_words = '{23};
          1:       long_words = '{31};
          default: long_words = '{31, 15};
        endcase
        foreach (option_counts[count]) begin
          for (int gap = 0; gap <= 1; gap++) begin
            frame_recipe ahead;
            frame_recipe behind;
            int          dense_start;
            ahead       = dense_tail_frame(beats, long_words);
            behind      = short_option_frame(option_counts[count]);
            dense_start = ahead.header_length();
            foreach (long_words[i]) dense_start += 4 + 4 * long_words[i];
            send(make_frame(ahead, 0, 0));
            send(make_frame(behind, gap));
            wait_idle();
            if (latency_last > worst) worst = latency_last;
            $display("dense_tail: ahead %0d beats, %0d options, one-word options from byte %0d; behind %0d options, gap %0d: held %0d cycles, latency %0d",
                     beats, ahead.options.size(), dense_start, option_counts[count], gap,
                     input_start_wait - gap, latency_last);
          end
        end
      end
    end
    figure("dense_tail_latency_cycles", worst);

    // Dense beat one to three beats from the end of the frame ahead, then
    // two or three dense beats together
    dense_fourth_beat();
    for (int after = 0; after <= 2; after++) dense_sweep(0, after, 0, 12);
    dense_sweep(1, 0, 0, 8);
    dense_sweep(1, 1, 0, 8);
    dense_sweep(2, 0, 0, 8);
    report_dense();
    finish_run();
  endtask

  // ==========================================================================
  // Test: dense beats up to three beats ahead of a frame
  // ==========================================================================

  // Option sizes in words, header included
  function automatic void add_sized_option(frame_recipe recipe, int words);
    if ($urandom_range(1) == 1) add_rule_option(recipe, words - 1);
    else add_unknown_option(recipe, words - 1, 0);
  endfunction

  // Frame of four to six beats with sixteen one-word options from the word
  // that crosses into its third-to-last beat, or from the word after it
  function automatic frame_recipe third_dense_frame(int beats, int shift, output int dense_word);
    frame_recipe recipe;
    int          lead;
    int          tail [$];
    recipe     = new();
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    case (beats)
      4: begin
        lead = 3;
        tail = '{16, 8};
      end
      5: begin
        lead = 19;
        tail = '{16, 8};
      end
      default: begin
        recipe.vlan = 1;
        recipe.ihl  = 15;
        lead        = 24;
        tail        = '{16, 7};
      end
    endcase
    dense_word = (recipe.header_length() - 2) / 4 + lead + shift;
    add_sized_option(recipe, lead + shift);
    repeat (16) add_sized_option(recipe, 1);
    tail[1] -= shift;
    foreach (tail[i]) add_sized_option(recipe, tail[i]);
    recipe.inner_length = $urandom_range(1, 64 * beats - recipe.strip_offset());
    recipe.name = $sformatf("third-to-last beat dense, %0d beats", beats);
    return recipe;
  endfunction

  // Two-beat IPv4 frame with eight options ending in its second beat
  function automatic frame_recipe eight_option_pair();
    frame_recipe recipe;
    int          words [8];
    recipe      = new();
    recipe.vlan = $urandom_range(1);
    recipe.vni  = vnis[$urandom_range(vnis.size() - 1)];
    foreach (words[i]) words[i] = 0;
    for (int w = $urandom_range(4, (127 - recipe.header_length() - 32) / 4); w > 0; w--) words[$urandom_range(7)]++;
    foreach (words[i]) add_sized_option(recipe, words[i] + 1);
    recipe.inner_length = $urandom_range(1, 128 - recipe.strip_offset());
    recipe.name = "two beats, 8 options";
    return recipe;
  endfunction

  // Eight one-word options at words 12 to 19. The header at word 15 spans the
  // beat boundary and counts in the second beat, which holds its length byte,
  // so the beats carry three and five headers.
  function automatic frame_recipe dense_pair();
    frame_recipe recipe;
    recipe     = new();
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    repeat (8) add_sized_option(recipe, 1);
    recipe.inner_length = $urandom_range(1, 128 - recipe.strip_offset());
    recipe.name = "dense pair";
    return recipe;
  endfunction

  // Two-beat frame with up to two options of 32 bytes or more
  function automatic frame_recipe sparse_pair();
    frame_recipe recipe;
    int          lowest;
    recipe      = new();
    recipe.vlan = $urandom_range(1);
    recipe.vni  = vnis[$urandom_range(vnis.size() - 1)];
    repeat ($urandom_range(2)) add_sized_option(recipe, $urandom_range(8, 9));
    lowest = (recipe.strip_offset() < 64) ? 65 : recipe.strip_offset() + 1;
    recipe.inner_length = $urandom_range(lowest, 128) - recipe.strip_offset();
    recipe.name = "sparse pair";
    return recipe;
  endfunction

  // The frames ahead of each timed frame go untimed, because they carry or
  // closely follow beats denser than the rates allow
  task automatic test_dense_ahead();
    int worst_behind;
    int worst_late;
    start_up();
    void'(load_rules(16));
    void'(load_vnis(16));
    load_image();
    latency_checked = 1;
    wait_core(20);

    // Dense third-to-last beat, then a two-beat frame
    worst_behind = 0;
    for (int beats = 4; beats <= 6; beats++) begin
      for (int shift = 0; shift <= 1; shift++) begin
        for (int round = 0; round < 2; round++) begin
          frame_recipe pair;
          stream_frame ahead;
          stream_frame behind;
          int          dense_word;
          ahead  = make_frame(third_dense_frame(beats, shift, dense_word), 0, 0);
          pair   = eight_option_pair();
          behind = make_frame(pair, 0);
          send(ahead);
          send(behind);
          wait_idle();
          if (frame_latency[behind.id] > worst_behind) worst_behind = frame_latency[behind.id];
          $display("dense_ahead: A %0d beats, %0d options, one-word options from word %0d; B 8 options, strip offset %0d: held %0d cycles, latency A %0d, B %0d",
                   beats, ahead.option_count, dense_word, pair.strip_offset(), input_start_wait,
                   frame_latency[ahead.id], frame_latency[behind.id]);
        end
      end
    end

    // Dense pair two frames ahead of a late walk
    worst_late = 0;
    for (int form = 0; form < 2; form++) begin
      for (int round = 0; round < 4; round++) begin
        stream_frame dense;
        stream_frame sparse;
        stream_frame late;
        dense  = make_frame(dense_pair(), 0, 0);
        sparse = make_frame(sparse_pair(), 0, 0);
        late   = make_frame(form == 0 ? late_walk_frame(1, 0, 15, $urandom_range(1, 38))
                                      : late_walk_frame(1, 1, 5, $urandom_range(1, 58)), 0);
        send(dense);
        send(sparse);
        send(late);
        wait_idle();
        if (frame_latency[late.id] > worst_late) worst_late = frame_latency[late.id];
        $display("dense_ahead: D 8 options; S1 %0d options; %s, %0d beats: held %0d cycles, latency D %0d, S1 %0d, late walk %0d",
                 sparse.option_count, late.name, late.beats(), input_start_wait, frame_latency[dense.id],
                 frame_latency[sparse.id], frame_latency[late.id]);
      end
    end

    figure("dense_ahead_behind_latency_cycles", worst_behind);
    figure("dense_ahead_late_walk_latency_cycles", worst_late);

    // Dense beat at the end of a frame one or two frames ahead, alone and
    // behind a full one
    dense_sweep(0, 0, 1, 12);
    dense_sweep(0, 0, 2, 12);
    dense_sweep(0, 1, 1, 12);
    dense_sweep(1, 0, 1, 8);
    report_dense();
    finish_run();
  endtask

  // ==========================================================================
  // Test: option headers bunched at the start of the option area
  // ==========================================================================

  // Five one-word options, then two long ones: two options per 64 bytes of
  // option area on average, with five headers in its first 20 bytes
  function automatic frame_recipe bunched_frame(int beats);
    frame_recipe recipe;
    int          long_words [2];
    recipe     = new();
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    if (beats == 6) begin
      recipe.vlan = 1;
      recipe.ihl  = 15;
      long_words  = '{32, 26};
    end else begin
      long_words  = '{26, 25};
    end
    repeat (5) add_sized_option(recipe, 1);
    foreach (long_words[i]) add_sized_option(recipe, long_words[i]);
    recipe.inner_length = $urandom_range(1, 64 * beats - recipe.strip_offset());
    recipe.name = $sformatf("bunched, %0d beats", beats);
    return recipe;
  endfunction

  task automatic test_bunched();
    start_up();
    void'(load_rules(16));
    void'(load_vnis(16));
    load_image();
    latency_checked = 1;
    wait_core(20);
    for (int beats = 5; beats <= 6; beats++) begin
      for (int f = 0; f < 30; f++) send(make_frame(bunched_frame(beats), 0));
      measure_rate($sformatf("bunched_k%0d_pct", beats));
      $display("bunched: %0d-beat frames, %0d beats accepted in %0d offered cycles, first stall at edge %0d",
               beats, rate_accepted, rate_offered, rate_stall_edge);
    end
    figure("bunched_latency_cycles", latency_max);
    finish_run();
  endtask

  // ==========================================================================
  // Test: back-to-back table commands against frame walks
  // ==========================================================================

  localparam int BURST_OFFSETS = 48;
  localparam int LANDING_FIRST = -8;
  localparam int LANDING_LAST  = 24;

  longint burst_response_edges [$];
  int     command_spacing_min = 0;
  int     command_spacing_max = 0;

  // The fastest master that the protocol allows: address and data valid
  // together, raised again for the next command in the cycle after each
  // handshake, and every response taken at once
  task automatic table_burst(bit [31:0] commands [$]);
    int       address_next;
    int       data_next;
    int       answered;
    int       waited;
    int       spacing;
    bit       address_taken;
    bit       data_taken;
    bit [1:0] expected;
    cfg_drive_slot();
    s_axil_awaddr  = REG_TABLE_CMD;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = commands[0];
    s_axil_wstrb   = 4'($urandom);
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    address_next   = 0;
    data_next      = 0;
    answered       = 0;
    waited         = 0;
    while (answered < commands.size()) begin
      @(posedge cfg_clk);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken    = s_axil_wvalid && s_axil_wready;

      // Response, in command order
      if (s_axil_bvalid && s_axil_bready) begin
        expected = model.write_register(REG_TABLE_CMD, commands[answered]);
        if (s_axil_bresp != expected) begin
          fail($sformatf("table command %h: response %0d, expected %0d", commands[answered], s_axil_bresp,
                         expected));
        end
        if (answered > 0) begin
          spacing = int'(cycle_now() - burst_response_edges[$]);
          if (command_spacing_min == 0 || spacing < command_spacing_min) command_spacing_min = spacing;
          if (spacing > command_spacing_max) command_spacing_max = spacing;
        end
        burst_response_edges.push_back(cycle_now());
        answered++;
        waited = 0;
      end

      // Next command on each channel
      cfg_drive_slot();
      if (address_taken) begin
        address_next++;
        s_axil_awvalid = (address_next < commands.size());
      end
      if (data_taken) begin
        data_next++;
        s_axil_wvalid = (data_next < commands.size());
        if (s_axil_wvalid) s_axil_wdata = commands[data_next];
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("table burst: no response after command %0d of %0d", answered, commands.size()));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
  endtask

  // Buckets that hold a rule, so frames look them up
  function automatic void rule_buckets(output bit [7:0] buckets [$]);
    buckets.delete();
    for (int i = 0; i < 256; i++) begin
      if (image.option_bucket[i][31] || image.option_bucket[i][63]) buckets.push_back(8'(i));
    end
  endfunction

  // Each bucket is read into the data registers and written back at once, so
  // every command is one write and the tables keep the content of the model
  function automatic void burst_commands(bit [7:0] buckets [$], int count, output bit [31:0] commands [$]);
    bit [7:0] bucket;
    commands.delete();
    for (int c = 0; c < count; c++) begin
      bucket = buckets[(c / 2) % buckets.size()];
      commands.push_back({15'd0, c % 2 == 0, 6'd0, TABLE_OPTION, bucket});
    end
  endfunction

  // The three encapsulations of the late walk
  function automatic stream_frame late_walk_form(int form);
    case (form)
      0:       return make_frame(late_walk_frame(1, 0, 15, $urandom_range(230, 300)), 0);
      1:       return make_frame(late_walk_frame(1, 1, 5, $urandom_range(250, 320)), 0);
      default: return make_frame(late_walk_frame(0, 0, 5, $urandom_range(270, 340)), 0);
    endcase
  endfunction

  // Each offset starts a new burst and sends a late-walk frame that many
  // cycles after the burst's first response, alone or right behind a sparse
  // two-beat frame. The frames behind it keep to two option headers in any
  // 64 bytes, and its own dense beat is at least three beats ahead of the
  // next frame.
  task automatic test_table_burst();
    bit [7:0] buckets [$];
    bit       landed [2][3][LANDING_FIRST:LANDING_LAST];
    int       missed;
    start_up();
    void'(load_rules(24));
    void'(load_vnis(48));
    load_image();
    rule_buckets(buckets);
    foreach (landed[lead, form, position]) landed[lead][form][position] = 0;
    latency_checked = 1;
    wait_core(20);

    for (int lead = 0; lead < 2; lead++) begin
      for (int form = 0; form < 3; form++) begin
        for (int offset = 0; offset < BURST_OFFSETS; offset++) begin
          bit [31:0]   commands [$];
          stream_frame late;
          late = late_walk_form(form);
          burst_commands(buckets, 8 + offset / 8, commands);
          burst_response_edges.delete();
          fork
            table_burst(commands);
            begin
              while (burst_response_edges.size() == 0) @(posedge core_clk);
              wait_core(offset);
              if (lead == 1) send(make_frame(sparse_pair(), 0));
              send(late);
              send(make_frame(short_tunnel(), 0));
              for (int f = 0; f < 2; f++) begin
                send(make_frame(rated_frame($urandom_range(2, 6), $urandom_range(1, 8), 7, 12), 0));
              end
            end
          join
          wait_idle();

          // Responses around the late walk, counted from its first beat
          foreach (burst_response_edges[i]) begin
            longint position;
            position = burst_response_edges[i] - frame_start_edge[late.id];
            if (position >= LANDING_FIRST && position <= LANDING_LAST) landed[lead][form][int'(position)] = 1;
          end
          if (trace) begin
            $display("table_burst: lead %0d, offset %0d, %s, latency %0d, responses from %0d to %0d", lead,
                     offset, late.name, frame_latency[late.id], burst_response_edges[0] - frame_start_edge[late.id],
                     burst_response_edges[$] - frame_start_edge[late.id]);
          end
        end
      end
    end

    // Responses trail their command's table cycle by a few cycles, so the
    // window is wider than the walk itself
    missed = 0;
    foreach (landed[lead, form, position]) if (!landed[lead][form][position]) missed++;
    if (missed > 0) fail($sformatf("%0d cycles around the late walks saw no table response", missed));

    foreach (buckets[i]) check_image_entry(TABLE_OPTION, buckets[i]);
    figure("table_command_spacing_cycles", command_spacing_min);
    figure("table_command_spacing_max_cycles", command_spacing_max);
    figure("table_burst_latency_cycles", latency_max);
    finish_run();
  endtask

  // ==========================================================================
  // Test: frames right behind an exempt frame
  // ==========================================================================

  // Tunnel frame of a fixed encapsulation, option sizes in words with the
  // header, and length
  function automatic frame_recipe fixed_tunnel(bit vlan, bit ipv6, int ihl, int sizes [$], int length, string name);
    frame_recipe recipe;
    recipe      = new();
    recipe.vlan = vlan;
    recipe.ipv6 = ipv6;
    recipe.ihl  = ihl;
    recipe.vni  = vnis[$urandom_range(vnis.size() - 1)];
    foreach (sizes[i]) add_sized_option(recipe, sizes[i]);
    recipe.inner_length = length - recipe.strip_offset();
    recipe.name = name;
    return recipe;
  endfunction

  // Strip offset and option headers by beat as the case needs them, so that
  // a slip in a recipe fails the run
  function automatic void expect_headers(stream_frame frame, int strip, int counts [$]);
    beat_counts_t headers;
    string        text;
    headers = headers_by_beat(frame.bytes);
    text    = "";
    foreach (headers[beat]) text = {text, $sformatf(" %0d", headers[beat])};
    if (headers.size() != counts.size() || model.classify(frame.bytes).strip_offset != strip) begin
      fail($sformatf("%s: %0d beats, option headers by beat%s", frame.name, headers.size(), text));
      return;
    end
    foreach (counts[beat]) begin
      if (headers[beat] != counts[beat]) fail($sformatf("%s: option headers by beat%s", frame.name, text));
    end
  endfunction

  // Worst latency of the frames given, leaving out frames behind a dense
  // beat and frames of more than eight options
  function automatic int worst_latency(stream_frame frames [$]);
    int worst;
    worst = 0;
    foreach (frames[i]) begin
      if (frames[i].dense_beat == 0 && frames[i].option_count <= 8 && frame_latency.exists(frames[i].id) &&
          frame_latency[frames[i].id] > worst) begin
        worst = frame_latency[frames[i].id];
      end
    end
    return worst;
  endfunction

  // Dense frame, exempt frame, a frame whose three beats ahead carry no
  // option header, then a frame right behind it, because the late output
  // shows only while the input keeps streaming
  task automatic exempt_case(frame_recipe recipes [4], string label, ref stream_frame followers [$]);
    stream_frame frames [4];
    longint      start;
    string       sent;
    frames[0] = make_frame(recipes[0], 0, 0);
    frames[1] = make_frame(recipes[1], 0);
    frames[2] = make_frame(recipes[2], 0);
    frames[3] = make_frame(recipes[3], 0);
    foreach (frames[i]) send(frames[i]);
    wait_idle(20000, 8);
    followers.push_back(frames[2]);
    followers.push_back(frames[3]);
    start = frame_start_edge[frames[0].id];
    sent  = "";
    foreach (frames[i]) begin
      if (frame_latency.exists(frames[i].id)) begin
        sent = {sent, $sformatf(" %0d", frame_start_edge[frames[i].id] + frame_latency[frames[i].id] - start)};
      end
    end
    $display("lag_exempt: %s: first beats at edges 0, %0d, %0d, %0d; latency %0d, %0d, %0d, %0d; first output beats at edges%s",
             label, frame_start_edge[frames[1].id] - start, frame_start_edge[frames[2].id] - start,
             frame_start_edge[frames[3].id] - start, frame_latency[frames[0].id], frame_latency[frames[1].id],
             frame_latency[frames[2].id], frame_latency[frames[3].id], sent);
  endtask

  // Ten options, seven of them one-word headers in the last beat, then seven
  // headers in the second beat of a 6-beat frame, then a 5-beat frame of
  // three options. Variants: the second frame a beat longer, the first
  // ending in eight one-word headers, the second with eight options. The
  // last case has eleven headers in the third beat of the first frame, an
  // IPv4 frame of three options, then IPv6 frames without options and with
  // four.
  task automatic exempt_cases(ref stream_frame followers [$]);
    frame_recipe recipes [4];
    recipes[0] = fixed_tunnel(0, 1, 5, '{5, 5, 4, 1, 1, 1, 1, 1, 1, 1}, 168, "ten options, 3 beats");
    recipes[1] = fixed_tunnel(0, 1, 5, '{2, 2, 2, 2, 2, 2, 2}, 331, "seven options in beat 1 of 6");
    recipes[2] = fixed_tunnel(0, 1, 5, '{4, 14, 5}, 261, "three options, 5 beats");
    recipes[3] = plain_recipe(200);
    expect_headers(make_frame(recipes[0], 0, 0), 154, '{0, 3, 7});
    expect_headers(make_frame(recipes[1], 0, 0), 126, '{0, 7, 0, 0, 0, 0});
    expect_headers(make_frame(recipes[2], 0, 0), 162, '{0, 2, 1, 0, 0});
    exempt_case(recipes, "3 and 7 headers ahead", followers);

    recipes[1] = fixed_tunnel(0, 1, 5, '{2, 2, 2, 2, 2, 2, 2}, 400, "seven options in beat 1 of 7");
    exempt_case(recipes, "second frame of 7 beats", followers);

    recipes[0] = fixed_tunnel(0, 1, 5, '{14, 1, 1, 1, 1, 1, 1, 1, 1}, 168, "nine options, 3 beats");
    recipes[1] = fixed_tunnel(0, 1, 5, '{2, 2, 2, 2, 2, 2, 2}, 331, "seven options in beat 1 of 6");
    expect_headers(make_frame(recipes[0], 0, 0), 158, '{0, 1, 8});
    exempt_case(recipes, "8 headers ahead", followers);

    recipes[0] = fixed_tunnel(0, 1, 5, '{5, 5, 4, 1, 1, 1, 1, 1, 1, 1}, 168, "ten options, 3 beats");
    recipes[1] = fixed_tunnel(1, 1, 5, '{1, 2, 2, 2, 2, 1, 2, 1}, 352, "eight options in beat 1 of 6");
    expect_headers(make_frame(recipes[1], 0, 0), 126, '{0, 8, 0, 0, 0, 0});
    exempt_case(recipes, "second frame of eight options", followers);

    recipes[0] = fixed_tunnel(1, 0, 8, '{18, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1}, 195, "twelve options, 4 beats");
    recipes[1] = fixed_tunnel(0, 0, 7, '{1, 4, 6}, 292, "three options, 5 beats");
    recipes[2] = bare_tunnel(2, 159);
    recipes[3] = fixed_tunnel(0, 1, 5, '{3, 8, 3, 30}, 307, "four options, 5 beats");
    recipes[2].name = "no options, 3 beats";
    expect_headers(make_frame(recipes[0], 0, 0), 182, '{0, 1, 11, 0});
    expect_headers(make_frame(recipes[1], 0, 0), 102, '{1, 2, 0, 0, 0});
    expect_headers(make_frame(recipes[2], 0, 0), 70, '{0, 0, 0});
    expect_headers(make_frame(recipes[3], 0, 0), 246, '{0, 3, 1, 0, 0});
    exempt_case(recipes, "11 headers in the third beat ahead", followers);
  endtask

  // Frame of one to eight options, most of them packed at the area start,
  // and three beats or more, of which the last three carry no more than two
  // option headers each
  function automatic frame_recipe exempt_frame(int options);
    frame_recipe recipe;
    int          position;
    int          counts [8];
    int          dense;
    int          beats;
    int          lowest;
    recipe = behind_frame(options, ($urandom_range(3) == 0) ? $urandom_range(1, 2) : 0);
    foreach (counts[beat]) counts[beat] = 0;
    position = recipe.header_length();
    foreach (recipe.options[i]) begin
      counts[(position + 3) / 64]++;
      position += recipe.options[i].size();
    end
    dense = -4;
    foreach (counts[beat]) if (counts[beat] > 2) dense = beat;
    beats = recipe.strip_offset() / 64 + 1;
    if (beats < 3) beats = 3;
    if (beats < dense + 4) beats = dense + 4;
    beats += $urandom_range(1, 3);
    lowest = 64 * beats - 63;
    if (lowest <= recipe.strip_offset()) lowest = recipe.strip_offset() + 1;
    recipe.inner_length = $urandom_range(lowest, 64 * beats) - recipe.strip_offset();
    recipe.name = $sformatf("exempt, %0d options, %0d beats", options, beats);
    return recipe;
  endfunction

  // A frame ending in one to three dense beats, an exempt frame, then one or
  // two tunnel frames within the rates whose strip offsets lie in the second
  // to fourth beat. Draws follow each other without a gap, so every frame
  // but the last has a frame right behind it.
  task automatic exempt_draws(int draws, ref stream_frame followers [$]);
    for (int draw = 0; draw < draws; draw++) begin
      stream_frame dense;
      stream_frame exempt;
      int          full;
      full   = ($urandom_range(3) == 0) ? $urandom_range(1, 2) : 0;
      dense  = make_frame(dense_beat_frame($urandom_range(3), $urandom_range(3, 12), full, 0), 0, 0);
      exempt = make_frame(exempt_frame($urandom_range(1, 8)), 0);
      send(dense);
      send(exempt);
      for (int k = $urandom_range(1, 2); k > 0; k--) begin
        frame_recipe recipe;
        do recipe = stream_tunnel($urandom_range(1, 3), $urandom_range(0, 3)); while (recipe == null);
        recipe.oam      = 0;
        recipe.critical = 0;
        followers.push_back(make_frame(recipe, 0));
        send(followers[$]);
      end
      wait_queue(4);
    end
    wait_idle(20000, 8);
    foreach (followers[i]) begin
      if (followers[i].dense_beat > 0) fail($sformatf("lag_exempt: frame %0d follows a dense beat", followers[i].id));
    end
  endtask

  task automatic test_lag_exempt();
    stream_frame followers [$];
    int          late;
    start_up();
    void'(load_rules(16));
    void'(load_vnis(16));
    load_image();
    latency_checked = 1;
    wait_core(20);
    exempt_cases(followers);
    exempt_draws(300, followers);
    late = 0;
    foreach (followers[i]) begin
      if (frame_latency.exists(followers[i].id) && frame_latency[followers[i].id] > LATENCY_LIMIT) late++;
    end
    $display("FIGURE lag_exempt_late_frames %0d", late);
    figure("lag_exempt_latency_cycles", worst_latency(followers));
    report_dense();
    finish_run();
  endtask

  // ==========================================================================
  // Test: a stream within the rates with table reads and drops
  // ==========================================================================

  // Core edges and tables of the TABLE_CMD writes taken by the slave
  longint command_edges [$];
  int     command_tables [$];

  always @(posedge cfg_clk) begin
    if (monitors_on && s_axil_wvalid && s_axil_wready && s_axil_awaddr == REG_TABLE_CMD) begin
      command_edges.push_back(cycle_now());
      command_tables.push_back(int'(s_axil_wdata[9:8]));
    end
  end

  longint stream_offered   = 0;
  longint stream_accepted  = 0;
  int     stream_commands  = 0;
  int     stream_worst     = 0;
  int     stream_late      = 0;

  function automatic bit [31:0] table_read_command();
    return {15'd0, 1'b1, 6'd0, 2'($urandom_range(2)), 8'($urandom)};
  endfunction


  // Encapsulation, option sizes in words and verdict of a frame
  function automatic string frame_shape(stream_frame frame);
    frame_outcome outcome;
    string        text;
    int           network;
    int           position;
    int           words;
    outcome = model.classify(frame.bytes);
    if (outcome.kind != KIND_TUNNEL) begin
      return $sformatf("%0d bytes, EtherType %h%h, %s", frame.bytes.size(), frame.bytes[12], frame.bytes[13],
                       outcome.describe());
    end
    network = outcome.vlan ? 18 : 14;
    text    = $sformatf("%0d bytes, VLAN %0b, IPv6 %0b, IHL %0d, option words", frame.bytes.size(), outcome.vlan,
                        outcome.ipv6, outcome.ipv6 ? 0 : int'(frame.bytes[network][3:0]));
    position = network + (outcome.ipv6 ? 40 : 4 * int'(frame.bytes[network][3:0])) + 16;
    while (position < outcome.strip_offset) begin
      words    = int'(frame.bytes[position + 3][4:0]) + 1;
      text     = {text, $sformatf(" %0d", words)};
      position += 4 * words;
    end
    return {text, ", ", outcome.describe()};
  endfunction

  // Sends the frames and table reads one behind the other, the reads from
  // the given number of cycles after the frames are queued or the frames
  // from minus that number after the reads. Every beat must be taken at
  // once but for one cycle for each read of a VNI bank. A read taken just
  // before the first beat can still cost a cycle of the stream, so the count
  // of reads starts eight cycles ahead of it.
  task automatic stream_draw(stream_frame frames [$], bit [31:0] commands [$], int command_delay, string label);
    longint first_edge;
    longint last_edge;
    longint held;
    int     vni_commands;
    int     first_command;
    int     worst;
    first_command   = command_edges.size();
    rate_offered    = 0;
    rate_accepted   = 0;
    rate_stall_edge = 0;
    @(posedge cfg_clk);
    fork
      begin
        if (command_delay < 0) wait_core(-command_delay);
        foreach (frames[i]) send(frames[i]);
        while (!s_axis_tvalid) @(posedge core_clk);
        first_edge  = cycle_now();
        rate_window = 1;
        while (source_queue.size() > 0 || source_frame != null) @(posedge core_clk);
        rate_window = 0;
        last_edge   = cycle_now();
      end
      begin
        if (command_delay > 0) wait_core(command_delay);
        foreach (commands[c]) write_reg(REG_TABLE_CMD, commands[c]);
      end
    join
    wait_idle(20000, 8);

    // Held cycles against the reads of a VNI bank
    held         = rate_offered - rate_accepted;
    vni_commands = 0;
    for (int c = first_command; c < command_edges.size(); c++) begin
      if (command_tables[c] != 0 && command_edges[c] >= first_edge - 8 && command_edges[c] <= last_edge) vni_commands++;
    end
    stream_offered  += rate_offered;
    stream_accepted += rate_accepted;
    stream_commands += vni_commands;
    if (held > vni_commands) begin
      fail($sformatf("%s: s_axis_tready low in %0d of %0d offered cycles with %0d VNI table reads, first at edge %0d of the draw",
                     label, held, rate_offered, vni_commands, rate_stall_edge - first_edge));
    end

    // Latency
    foreach (frames[i]) begin
      if (frames[i].dense_beat > 0) fail($sformatf("%s: frame %0d follows a beat of more than two option headers", label, frames[i].id));
    end
    worst = worst_latency(frames);
    if (worst > stream_worst) stream_worst = worst;
    if (worst > LATENCY_LIMIT) stream_late++;
    if (trace || worst > LATENCY_LIMIT || held > vni_commands) begin
      $display("lag_stream: %s, %0d frames, %0d beats in %0d cycles, %0d VNI table reads, worst latency %0d",
               label, frames.size(), rate_accepted, rate_offered, vni_commands, worst);
      foreach (frames[i]) begin
        $display("lag_stream:   edge %0d, %0d beats, %s, latency %0d", frame_start_edge[frames[i].id] - first_edge,
                 frames[i].beats(), frame_shape(frames[i]),
                 frame_latency.exists(frames[i].id) ? frame_latency[frames[i].id] : -1);
      end
      for (int c = first_command; c < command_edges.size(); c++) begin
        $display("lag_stream:   table %0d read taken at edge %0d", command_tables[c], command_edges[c] - first_edge);
      end
    end
  endtask

  // Non-tunnel frames of 18 and 12 beats, dropped, between tunnel frames of
  // one, four and three options. The reads are taken about 2 cycles before
  // the first beat, the first on a VNI bank, and 16, 34 and 52 cycles after.
  task automatic stream_exact();
    stream_frame frames [$];
    bit [31:0]   commands [$];
    longint      start;
    write_reg(REG_DROP_RULES, 32'h1);
    frames.push_back(make_frame(plain_recipe(1124), 0));
    frames.push_back(make_frame(fixed_tunnel(0, 0, 5, '{25}, 317, "one option, 5 beats"), 0));
    frames.push_back(make_frame(fixed_tunnel(0, 0, 5, '{10, 10, 10, 10}, 224, "four options, 4 beats"), 0));
    frames.push_back(make_frame(plain_recipe(759), 0));
    frames.push_back(make_frame(fixed_tunnel(0, 1, 5, '{4, 14, 13}, 286, "three options, 5 beats"), 0));
    expect_headers(frames[1], 150, '{1, 0, 0, 0, 0});
    expect_headers(frames[2], 210, '{1, 1, 2, 0});
    expect_headers(frames[4], 194, '{0, 2, 1, 0, 0});
    repeat (4) commands.push_back(table_read_command());
    commands[0][9:8] = 2'($urandom_range(1, 2));
    stream_draw(frames, commands, -6, "first draw");
    start = frame_start_edge[frames[0].id];
    $display("lag_stream: first draw, first beats at edges 0, %0d, %0d, %0d, %0d; latency %0d, %0d, %0d",
             frame_start_edge[frames[1].id] - start, frame_start_edge[frames[2].id] - start,
             frame_start_edge[frames[3].id] - start, frame_start_edge[frames[4].id] - start,
             frame_latency[frames[1].id], frame_latency[frames[2].id], frame_latency[frames[4].id]);
    for (int c = command_edges.size() - 4; c < command_edges.size(); c++) begin
      $display("lag_stream: first draw, table %0d read taken at edge %0d", command_tables[c], command_edges[c] - start);
    end
  endtask

  // Tunnel frame with its strip offset in the given beat (0 to 3), up to
  // eight options, no more than two option headers in a beat and no more
  // than two for each 64 bytes of option area, or a single option. An
  // option takes at most 32 words, the most that its length field holds.
  // Null when the draw does not fit.
  function automatic frame_recipe stream_tunnel(int strip_beat, int extra_beats);
    frame_recipe recipe;
    int          start;
    int          lowest;
    int          highest;
    int          strip;
    int          words;
    int          options;
    int          sizes [$];
    int          counts [8];
    int          position;
    bit          fits;
    recipe = new();
    set_encapsulation(recipe, $urandom_range(3));
    start   = recipe.header_length();
    lowest  = (64 * strip_beat > start) ? 64 * strip_beat : start;
    highest = 64 * strip_beat + 63;
    if (highest > start + 252) highest = start + 252;
    strip = lowest + 4 * $urandom_range(0, 16);
    strip += (start - strip) % 4;
    if (strip < lowest) strip += 4;
    if (strip > highest) return null;
    words   = (strip - start) / 4;
    options = 0;
    if (words > 0) begin
      options = $urandom_range((words + 31) / 32, 8);
      if (options > words) options = words;
      if (options > words / 8 && options > 1) options = (words / 8 > 1) ? words / 8 : 1;
    end

    // Option sizes drawn until no beat holds more than two headers
    fits = (options == 0);
    for (int attempt = 0; attempt < 40 && !fits; attempt++) begin
      int left;
      sizes.delete();
      left = words;
      for (int i = 0; i < options; i++) begin
        int least;
        int most;
        least = left - 32 * (options - i - 1);
        if (least < 1) least = 1;
        most = left - (options - i - 1);
        if (most > 32) most = 32;
        sizes.push_back($urandom_range(least, most));
        left -= sizes[i];
      end
      foreach (counts[beat]) counts[beat] = 0;
      position = start;
      foreach (sizes[i]) begin
        counts[(position + 3) / 64]++;
        position += 4 * sizes[i];
      end
      fits = 1;
      foreach (counts[beat]) if (counts[beat] > 2) fits = 0;
      if (!fits && attempt % 10 == 9 && options > (words + 31) / 32) options--;
    end
    if (!fits) return null;

    recipe.vni      = ($urandom_range(9) > 0) ? vnis[$urandom_range(vnis.size() - 1)] : unknown_vni();
    recipe.oam      = ($urandom_range(9) == 0);
    recipe.critical = ($urandom_range(3) == 0);
    foreach (sizes[i]) begin
      if ($urandom_range(9) < 7) add_rule_option(recipe, sizes[i] - 1);
      else add_unknown_option(recipe, sizes[i] - 1, $urandom_range(3) == 0);
    end
    highest = 64 * (strip / 64 + extra_beats) + 64;
    recipe.inner_length = $urandom_range(strip + 1, highest) - strip;
    recipe.name = $sformatf("%0d options, strip offset %0d", options, strip);
    return recipe;
  endfunction

  function automatic frame_recipe stream_frame_recipe();
    frame_recipe recipe;
    int          choice;
    choice = $urandom_range(99);
    if (choice < 10) return plain_recipe($urandom_range(193, 64 * $urandom_range(4, 20)), 'h88B5, $urandom_range(1));
    if (choice < 30) return random_plain(3);
    if (choice < 40) return random_bypass(4);
    do recipe = stream_tunnel($urandom_range(3), ($urandom_range(1) == 1) ? 0 : $urandom_range(1, 4)); while (recipe == null);
    return recipe;
  endfunction

  // Each drop rule is on in about a third of the draws. The reads start up
  // to eight cycles before the frames or up to 16 after.
  task automatic stream_random(int draw);
    stream_frame frames [$];
    bit [31:0]   commands [$];
    int          beats;
    bit [3:0]    drop;
    foreach (drop[i]) drop[i] = ($urandom_range(2) == 0);
    write_reg(REG_DROP_RULES, 32'(drop));
    beats = 0;
    for (int f = $urandom_range(10, 30); f > 0; f--) begin
      frames.push_back(make_frame(stream_frame_recipe(), ($urandom_range(19) == 0) ? $urandom_range(1, 3) : 0));
      beats += frames[$].beats() + frames[$].gap_before;
    end
    for (int c = beats / 18 + 2; c > 0; c--) commands.push_back(table_read_command());
    stream_draw(frames, commands, $urandom_range(0, 24) - 8, $sformatf("draw %0d", draw));
  endtask


  function automatic frame_recipe bypass_frame(bit ipv6, int length);
    frame_recipe recipe;
    recipe      = new();
    recipe.ipv6 = ipv6;
    recipe.vni  = vnis[$urandom_range(vnis.size() - 1)];
    recipe.udp_port     = 6090;
    recipe.inner_length = length - recipe.strip_offset();
    recipe.name         = "udp";
    return recipe;
  endfunction

  // A run of short VLAN frames, passed, between tunnel frames, with reads
  // of a VNI bank about 2, 34, 52, 70 and 88 cycles after the first beat.
  // The output falls behind over the run. How far depends on state left by
  // earlier frames, so the draw is sent once alone and once behind a
  // one-beat frame.
  task automatic stream_second(bit behind_one_beat);
    stream_frame frames [$];
    bit [31:0]   commands [$];
    string       label;
    string       text;
    label = "second draw, alone";
    if (behind_one_beat) label = "second draw, behind a one-beat frame";
    write_reg(REG_DROP_RULES, 32'h0);
    if (behind_one_beat) begin
      send(make_frame(plain_recipe(60), 0));
      wait_idle(20000, 8);
    end
    frames.push_back(make_frame(plain_recipe(567, 'h88B5, 1), 0));
    frames.push_back(make_frame(fixed_tunnel(1, 1, 5, '{14, 1, 10}, 360, "three options, 6 beats"), 0));
    frames.push_back(make_frame(fixed_tunnel(0, 1, 5, '{6, 16, 15, 1, 6}, 256, "five options, 4 beats"), 0));
    frames.push_back(make_frame(plain_recipe(175), 0));
    frames.push_back(make_frame(fixed_tunnel(1, 0, 9, '{7, 20, 12}, 234, "three options, 4 beats"), 0));
    frames.push_back(make_frame(plain_recipe(89, 'h0806), 0));
    frames.push_back(make_frame(fixed_tunnel(0, 1, 5, '{15}, 159, "one option, 3 beats"), 0));
    frames.push_back(make_frame(fixed_tunnel(1, 0, 8, '{7}, 123, "one option, 2 beats"), 0));
    frames.push_back(make_frame(bypass_frame(1, 132), 0));
    frames.push_back(make_frame(plain_recipe(136), 0));
    frames.push_back(make_frame(fixed_tunnel(0, 1, 5, '{19, 13, 2, 1}, 224, "four options, 4 beats"), 0));
    frames.push_back(make_frame(fixed_tunnel(0, 0, 10, '{1, 18, 5}, 186, "three options, 3 beats"), 0));
    frames.push_back(make_frame(plain_recipe(91, 'h8847), 0));
    frames.push_back(make_frame(plain_recipe(104, 'h88B5, 1), 0));
    frames.push_back(make_frame(plain_recipe(108, 'h88B5, 1), 0));
    frames.push_back(make_frame(plain_recipe(71, 'h88B5, 1), 0));
    frames.push_back(make_frame(fixed_tunnel(1, 0, 10, '{1}, 89, "one option, 2 beats"), 0));
    frames.push_back(make_frame(plain_recipe(178, 'h0806), 0));
    frames.push_back(make_frame(plain_recipe(158, 'h88B5, 1), 0));
    frames.push_back(make_frame(plain_recipe(165, 'h88B5, 1), 0));
    frames.push_back(make_frame(fixed_tunnel(1, 0, 14, '{10, 16, 1}, 321, "three options, 6 beats"), 0));
    frames.push_back(make_frame(fixed_tunnel(0, 0, 7, '{9, 13}, 232, "two options, 4 beats"), 0));
    frames.push_back(make_frame(fixed_tunnel(1, 1, 5, '{11}, 128, "one option, 2 beats"), 0));
    frames.push_back(make_frame(fixed_tunnel(0, 0, 10, '{2}, 82, "one option, 2 beats"), 0));
    commands = '{{15'd0, 1'b1, 6'd0, TABLE_VNI0, 8'($urandom)}, {15'd0, 1'b1, 6'd0, TABLE_OPTION, 8'($urandom)},
                 {15'd0, 1'b1, 6'd0, TABLE_VNI0, 8'($urandom)}, {15'd0, 1'b1, 6'd0, TABLE_VNI1, 8'($urandom)},
                 {15'd0, 1'b1, 6'd0, TABLE_VNI1, 8'($urandom)}, {15'd0, 1'b1, 6'd0, TABLE_VNI1, 8'($urandom)}};
    stream_draw(frames, commands, -6, label);
    text = "";
    foreach (frames[i]) text = {text, $sformatf(" %0d", frame_latency.exists(frames[i].id) ? frame_latency[frames[i].id] : -1)};
    $display("lag_stream: %s, latency by frame%s", label, text);
  endtask

  task automatic test_lag_stream();
    start_up();
    void'(load_rules(16));
    void'(load_vnis(32));
    load_image();
    latency_checked = 1;
    wait_core(20);
    stream_exact();
    stream_second(0);
    stream_second(1);
    for (int draw = 1; draw < 64; draw++) stream_random(draw);
    write_reg(REG_DROP_RULES, 32'h0);
    figure("lag_stream_line_rate_pct", 100.0 * real'(stream_accepted) / real'(stream_offered));
    $display("FIGURE lag_stream_vni_reads %0d", stream_commands);
    $display("FIGURE lag_stream_held_cycles %0d", stream_offered - stream_accepted);
    $display("FIGURE lag_stream_late_draws %0d", stream_late);
    figure("lag_stream_latency_cycles", stream_worst);
    finish_run();
  endtask

  // ==========================================================================
  // Test: a frame right behind a dense beat
  // ==========================================================================

  localparam int DENSE_FOLLOW_LIMIT = 16;

  int dense_follow_worst = 0;
  int dense_follow_over  = 0;
  int dense_follow_late  = 0;

  // Lead frames, the dense frame, the frame under test, then a frame that
  // keeps the input streaming behind it
  task automatic dense_follow_case(frame_recipe lead [$], frame_recipe dense, frame_recipe recipe, string label,
                                   output stream_frame behind);
    foreach (lead[i]) send(make_frame(lead[i], 0));
    send(make_frame(dense, 0, 0));
    behind = make_frame(recipe, 0);
    send(behind);
    send(make_frame(plain_recipe($urandom_range(65, 256)), 0));
    wait_idle(20000, 8);
    if (frame_latency[behind.id] > dense_follow_worst) dense_follow_worst = frame_latency[behind.id];
    if (frame_latency[behind.id] > LATENCY_LIMIT) dense_follow_late++;
    $display("dense_follow: %s, %0d options, strip offset %0d: %0d headers in %0d dense beats ahead, latency %0d, bound %0d",
             label, behind.option_count, model.classify(behind.bytes).strip_offset, behind.dense_headers,
             behind.dense_beats, frame_latency[behind.id], dense_latency_limit(behind));
  endtask

  // Seventeen options, thirteen one-word headers in the second beat and three
  // in the third, then a 3-beat frame of eight options. A frame of the same
  // eight options goes ahead, whose walk the dense frame inherits.
  task automatic dense_follow_exact();
    frame_recipe lead [$];
    frame_recipe dense;
    frame_recipe recipe;
    stream_frame behind;
    lead.push_back(fixed_tunnel(0, 0, 5, '{3, 3, 3, 3, 3, 3, 2, 2}, 160, "8 options, 3 beats"));
    dense  = fixed_tunnel(0, 0, 5, '{6, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1}, 141, "17 options, 3 beats");
    recipe = fixed_tunnel(0, 0, 5, '{3, 3, 3, 3, 3, 3, 2, 2}, 160, "8 options, 3 beats");
    expect_headers(make_frame(dense, 0, 0), 138, '{1, 13, 3});
    expect_headers(make_frame(recipe, 0, 0), 138, '{1, 6, 1});
    dense_follow_case(lead, dense, recipe, "13 and 3 headers ahead", behind);
    if (frame_latency[behind.id] > DENSE_FOLLOW_LIMIT) begin
      fail($sformatf("frame %0d (%s) right behind a dense beat: latency %0d cycles, limit %0d", behind.id,
                     behind.name, frame_latency[behind.id], DENSE_FOLLOW_LIMIT));
    end
  endtask

  // Three-beat tunnel frame of the given encapsulation and options of one to
  // three words
  function automatic frame_recipe follow_frame(int kind, int options);
    frame_recipe recipe;
    recipe = new();
    set_encapsulation(recipe, kind);
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    repeat (options) add_sized_option(recipe, $urandom_range(1, 3));
    recipe.inner_length = $urandom_range((recipe.strip_offset() < 128) ? 129 : recipe.strip_offset() + 1, 192) -
                          recipe.strip_offset();
    recipe.name = $sformatf("%0d options, 3 beats", options);
    return recipe;
  endfunction

  // A dense beat of 3 to 16 one-word headers at the end of its frame, a
  // 3-beat frame of one to eight options behind it, and a frame of the same
  // shape ahead. The encapsulations turn with the case.
  task automatic dense_follow_variants(int rounds);
    for (int round = 0; round < rounds; round++) begin
      for (int count = 3; count <= 16; count++) begin
        frame_recipe lead [$];
        frame_recipe dense;
        frame_recipe recipe;
        stream_frame behind;
        int          options;
        options = (count + round) % 8 + 1;
        recipe  = follow_frame((count + round) % 4, options);
        lead.push_back(follow_frame((count + round) % 4, options));
        dense = dense_beat_frame((count + round + 1) % 4, count, 0, 0);
        dense_follow_case(lead, dense, recipe, $sformatf("%s, VLAN %0b, IPv6 %0b", dense.name, recipe.vlan, recipe.ipv6),
                          behind);
        if (frame_latency[behind.id] > DENSE_FOLLOW_LIMIT) dense_follow_over++;
      end
    end
  endtask

  task automatic test_dense_follow();
    start_up();
    void'(load_rules(16));
    void'(load_vnis(16));
    load_image();
    latency_checked = 1;
    wait_core(20);
    dense_follow_exact();
    dense_follow_variants(2);
    $display("FIGURE dense_follow_over_limit %0d", dense_follow_over);
    $display("FIGURE dense_follow_over_14 %0d", dense_follow_late);
    figure("dense_follow_latency_cycles", dense_follow_worst);
    report_dense();
    finish_run();
  endtask

  // ==========================================================================
  // Test: one-beat frames behind a backlog
  // ==========================================================================

  int backlog_worst = 0;
  int backlog_late  = 0;

  // First beats, output edges and latencies of a group, the edges counted
  // from its first frame. Groups with a late frame are listed in full.
  task automatic backlog_report(stream_frame frames [$], string label, bit always_show);
    longint start;
    string  accepted;
    string  sent;
    string  latency;
    int     worst;
    start    = frame_start_edge[frames[0].id];
    accepted = "";
    sent     = "";
    latency  = "";
    foreach (frames[i]) begin
      accepted = {accepted, $sformatf(" %0d", frame_start_edge[frames[i].id] - start)};
      if (frame_latency.exists(frames[i].id)) begin
        sent    = {sent, $sformatf(" %0d", frame_start_edge[frames[i].id] + frame_latency[frames[i].id] - start)};
        latency = {latency, $sformatf(" %0d", frame_latency[frames[i].id])};
      end
    end
    worst = worst_latency(frames);
    if (worst > backlog_worst) backlog_worst = worst;
    if (worst > LATENCY_LIMIT) backlog_late++;
    if (always_show || trace || worst > LATENCY_LIMIT) begin
      $display("lag_backlog: %s, first beats at edges%s", label, accepted);
      $display("lag_backlog: %s, first output beats at edges%s, latency%s", label, sent, latency);
    end
    if (trace || worst > LATENCY_LIMIT) begin
      foreach (frames[i]) begin
        $display("lag_backlog:   edge %0d, %0d beats, %s, latency %0d, %0d dense beats ahead",
                 frame_start_edge[frames[i].id] - start, frames[i].beats(), frame_shape(frames[i]),
                 frame_latency.exists(frames[i].id) ? frame_latency[frames[i].id] : -1, frames[i].dense_beats);
      end
    end
  endtask

  // Seven options with six headers in the second beat, a 5-beat non-tunnel
  // frame and, after an idle cycle, three one-beat frames, then a 6-beat
  // frame of six options, a 3-beat frame of three, and the non-tunnel and
  // one-beat frames again. The non-tunnel frames leave behind the walk of
  // the frame ahead, and the one-beat frames arrive faster than the output
  // drains.
  task automatic backlog_exact();
    frame_recipe recipes [$];
    stream_frame frames [$];
    recipes.push_back(fixed_tunnel(0, 0, 5, '{3, 1, 1, 1, 1, 11, 1}, 246, "seven options, 4 beats"));
    recipes.push_back(plain_recipe(308));
    recipes.push_back(bare_tunnel(0, 54));
    recipes.push_back(bare_tunnel(0, 58));
    recipes.push_back(bare_tunnel(0, 55));
    recipes.push_back(fixed_tunnel(0, 0, 5, '{3, 1, 1, 1, 12, 1}, 354, "six options, 6 beats"));
    recipes.push_back(fixed_tunnel(0, 0, 5, '{3, 1, 1}, 185, "three options, 3 beats"));
    recipes.push_back(plain_recipe(283));
    recipes.push_back(bare_tunnel(0, 56));
    recipes.push_back(bare_tunnel(0, 51));
    recipes.push_back(bare_tunnel(0, 55));
    recipes.push_back(fixed_tunnel(0, 0, 5, '{3, 1, 1, 1, 12, 1}, 339, "six options, 6 beats"));
    foreach (recipes[i]) frames.push_back(make_frame(recipes[i], (i == 2 || i == 8) ? 1 : 0));
    expect_headers(frames[0], 126, '{1, 6, 0, 0});
    expect_headers(frames[2], 50, '{0});
    expect_headers(frames[5], 126, '{1, 5, 0, 0, 0, 0});
    expect_headers(frames[6], 70, '{1, 2, 0});
    expect_headers(frames[9], 50, '{0});
    expect_headers(frames[11], 126, '{1, 5, 0, 0, 0, 0});
    foreach (frames[i]) send(frames[i]);
    wait_idle(20000, 8);
    backlog_report(frames, "first case", 1);
  endtask

  // Tunnel frame of three to six beats and up to eight options, whose second
  // beat carries the given number of option headers (three to seven). The
  // first of them may start anywhere that leaves room for the others, which
  // follow it packed or spread over the beat, and the last reaches past the
  // beat.
  function automatic frame_recipe second_beat_frame(int count);
    frame_recipe recipe;
    int          position;
    int          headers [$];
    int          needed;
    int          slots;
    int          words;
    int          strip;
    int          beats;
    int          lowest;
    recipe = new();
    set_encapsulation(recipe, $urandom_range(3));
    recipe.vni = vnis[$urandom_range(vnis.size() - 1)];
    position = recipe.header_length();
    if (position + 3 < 64) begin
      words = $urandom_range((64 - position) / 4, (126 - 4 * count - position) / 4);
      add_sized_option(recipe, words);
      position += 4 * words;
    end

    // Header places in the second beat, the last at byte 122 at most
    headers.push_back(position);
    if ($urandom_range(1) == 1) begin
      slots = (122 - position) / 4 - (count - 1);
      for (int i = 1; i < count; i++) begin
        words = (slots > 0) ? $urandom_range(1, 2) : 1;
        slots -= words - 1;
        headers.push_back(headers[$] + 4 * words);
      end
    end else begin
      needed = count - 1;
      slots  = (122 - position) / 4;
      for (int slot = 1; slot <= (122 - position) / 4; slot++) begin
        if ($urandom_range(slots - 1) < needed) begin
          headers.push_back(position + 4 * slot);
          needed--;
        end
        slots--;
      end
    end
    for (int i = 1; i < count; i++) add_sized_option(recipe, (headers[i] - headers[i-1]) / 4);
    words = (128 - headers[$]) / 4 + (($urandom_range(1) == 1) ? $urandom_range(0, 12) : 0);
    add_sized_option(recipe, words);
    if (recipe.options.size() < 8 && $urandom_range(1) == 1) add_sized_option(recipe, $urandom_range(1, 4));

    strip  = recipe.strip_offset();
    beats  = (strip / 64 + 1 > 3) ? strip / 64 + 1 : 3;
    beats  = $urandom_range(beats, (beats > 6) ? beats : 6);
    lowest = (64 * beats - 63 > strip) ? 64 * beats - 63 : strip + 1;
    recipe.inner_length = $urandom_range(lowest, 64 * beats) - strip;
    recipe.name = $sformatf("%0d options, %0d headers in beat 1 of %0d", recipe.options.size(), count, beats);
    return recipe;
  endfunction

  // One-beat frame, most often a tunnel frame without options
  function automatic frame_recipe backlog_one_beat();
    frame_recipe recipe;
    int          kind;
    if ($urandom_range(3) == 0) return one_beat_frame();
    kind   = $urandom_range(1);
    recipe = bare_tunnel(kind, $urandom_range(kind ? 55 : 51, 64));
    recipe.name = "one-beat tunnel";
    return recipe;
  endfunction

  // Frame of up to eight options: dense in its second beat, packed or spread
  // from the area start, or within the rates
  function automatic frame_recipe backlog_tail();
    frame_recipe recipe;
    case ($urandom_range(2))
      0:       recipe = second_beat_frame($urandom_range(3, 7));
      1:       recipe = behind_frame($urandom_range(1, 8), $urandom_range(2));
      default: do recipe = stream_tunnel($urandom_range(1, 3), $urandom_range(0, 3)); while (recipe == null);
    endcase
    recipe.oam      = 0;
    recipe.critical = 0;
    return recipe;
  endfunction

  // A frame with five to seven headers in its second beat, a non-tunnel frame
  // of five or six beats, two to six one-beat frames two cycles apart, the
  // first of them at once or a cycle later, then one or two frames of up to
  // eight options, and the same pattern again right behind it
  task automatic backlog_draw(int draw);
    frame_recipe  recipes [$];
    stream_frame  frames [$];
    beat_counts_t counts;
    int           dense;
    int           gap;
    dense = $urandom_range(5, 7);
    recipes.push_back(second_beat_frame(dense));
    recipes.push_back(plain_recipe($urandom_range(257, 384)));
    repeat ($urandom_range(2, 6)) recipes.push_back(backlog_one_beat());
    repeat ($urandom_range(1, 2)) recipes.push_back(backlog_tail());
    gap = $urandom_range(1);
    repeat (2) foreach (recipes[i]) frames.push_back(make_frame(recipes[i], (i == 2) ? gap : 0));
    counts = headers_by_beat(frames[0].bytes);
    if (counts[1] != dense) fail($sformatf("lag_backlog: %s holds %0d option headers in beat 1", frames[0].name, counts[1]));
    foreach (frames[i]) send(frames[i]);
    wait_idle(20000, 8);
    backlog_report(frames, $sformatf("draw %0d", draw), 0);
  endtask

  // Frames of every kind, with runs of two to six one-beat frames offered
  // back to back among them. Each drop rule is on in about a third of the
  // draws. Malformed frames carry two options at most, so that no beat of
  // theirs holds more than two option headers.
  task automatic backlog_stream(int draw);
    stream_frame frames [$];
    bit [3:0]    drop;
    foreach (drop[i]) drop[i] = ($urandom_range(2) == 0);
    write_reg(REG_DROP_RULES, 32'(drop));
    for (int f = $urandom_range(8, 20); f > 0; f--) begin
      frame_recipe recipe;
      int          choice;
      choice = $urandom_range(99);
      if (choice < 30) begin
        repeat ($urandom_range(2, 6)) begin
          frames.push_back(make_frame(backlog_one_beat(), 0));
          frames[$].back_to_back = 1;
        end
        continue;
      end
      if (choice < 45)      recipe = second_beat_frame($urandom_range(3, 7));
      else if (choice < 60) recipe = behind_frame($urandom_range(1, 8), $urandom_range(2));
      else if (choice < 80) recipe = stream_frame_recipe();
      else if (choice < 90) recipe = plain_recipe($urandom_range(65, 384), 'h88B5, $urandom_range(1));
      else if (choice < 96) recipe = dense_beat_frame($urandom_range(3), $urandom_range(3, 12), 0, 0);
      else begin
        recipe = behind_frame($urandom_range(0, 2), 0);
        recipe.truncate = recipe.strip_offset();
        recipe.name     = "malformed";
      end
      frames.push_back(make_frame(recipe, 0));
    end
    foreach (frames[i]) send(frames[i]);
    wait_idle(20000, 8);
    backlog_report(frames, $sformatf("stream %0d", draw), 0);
  endtask

  task automatic test_lag_backlog();
    start_up();
    void'(load_rules(16));
    void'(load_vnis(16));
    load_image();
    latency_checked = 1;
    wait_core(20);
    backlog_exact();
    for (int draw = 1; draw <= 200; draw++) backlog_draw(draw);
    for (int draw = 1; draw <= 400; draw++) backlog_stream(draw);
    write_reg(REG_DROP_RULES, 32'h0);
    $display("FIGURE lag_backlog_late_draws %0d", backlog_late);
    figure("lag_backlog_latency_cycles", backlog_worst);
    report_dense();
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int watchdog_cycles = 200000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "single_frames": test_single_frames();
      "overload":     test_overload();
      "tables":       test_tables();
      "spacing":      test_spacing();
      "offsets":      test_offsets();
      "backpressure": test_backpressure();
      "corners":      test_corners();
      "core_reset":   test_core_reset();
      "cfg_reset":    test_cfg_reset();
      "windows":      test_windows();
      "dense_tail":   test_dense_tail();
      "dense_ahead":  test_dense_ahead();
      "bunched":      test_bunched();
      "table_burst":  test_table_burst();
      "lag_exempt":   test_lag_exempt();
      "dense_follow": test_dense_follow();
      "lag_stream":   test_lag_stream();
      "lag_backlog":  test_lag_backlog();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1;
    repeat (watchdog_cycles) @(posedge core_clk);
    fail("watchdog");
    $display("BENCH FAIL: watchdog after %0d cycles in %s", watchdog_cycles, test_name);
    $finish;
  end

endmodule
