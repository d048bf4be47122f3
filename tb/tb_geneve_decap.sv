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

  // A timed frame starts at least two cycles after the previous frame's start
  function automatic void send(stream_frame frame);
    if (frame.timed && previous_length <= 64 && frame.gap_before == 0) frame.gap_before = 1;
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
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("frame %0d (%s, %s) latency %0d cycles", output_frame.source.id,
                           output_frame.source.name, output_frame.outcome.describe(), latency));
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

  task automatic wait_idle(int limit = 20000);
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
    wait_core(24);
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
