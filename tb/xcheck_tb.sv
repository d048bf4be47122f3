// ----------------------------------------------------------------------------
// xcheck_tb.sv   Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ps/100fs

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES  = 600;
  localparam int TIMEOUT      = 2000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  // Both clocks come from one process, so that their coinciding edges fall
  // in one time step and neither is a delta behind the other.
  initial begin
    #416.5;
    forever begin
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #416.5;
      core_clk = 1'b0;
      #416.5;
      core_clk = 1'b1;
      cfg_clk  = 1'b0;
      #416.5;
      core_clk = 1'b0;
      #416.5;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [511:0] s_axis_tdata   = '0;
  logic [63:0]  s_axis_tkeep   = '0;
  logic         s_axis_tlast   = 1'b0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready  = 1'b1;
  logic [511:0] m_desc_data;
  logic         m_desc_valid;
  logic         m_desc_ready   = 1'b1;
  logic [15:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = 4'hF;
  logic         s_axil_wvalid  = 1'b0;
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
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  geneve_decap u_dut (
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
  // Unknown-value monitor
  // ==========================================================================

  // A domain's logic is in reset from the fourth rising edge of its clock
  // after its pin falls, so each group is watched from that edge on.
  int  core_edges = 0;
  int  cfg_edges  = 0;
  int  unknowns   = 0;
  int  samples    = 0;
  bit  failed     = 0;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
  end

  task automatic note_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("XCHECK unknown %s at %0.3f ns", name, $realtime / 1000.0);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 4) begin
      samples++;
      note_unknown("s_axis_tready", s_axis_tready);
      note_unknown("m_axis_tvalid", m_axis_tvalid);
      note_unknown("m_axis_tlast", m_axis_tlast);
      note_unknown("m_desc_valid", m_desc_valid);
    end
    if (cfg_edges >= 4) begin
      note_unknown("s_axil_awready", s_axil_awready);
      note_unknown("s_axil_wready", s_axil_wready);
      note_unknown("s_axil_bvalid", s_axil_bvalid);
      note_unknown("s_axil_arready", s_axil_arready);
      note_unknown("s_axil_rvalid", s_axil_rvalid);
    end
  end

  // ==========================================================================
  // AXI4-Lite accesses
  // ==========================================================================

  task automatic write_access(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 0;
    bit data_done    = 0;
    int cycles       = 0;
    response = 2'bxx;
    s_axil_awaddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wvalid  <= 1'b1;
    s_axil_bready  <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
        address_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
      end
      if (++cycles > TIMEOUT) begin
        $display("XCHECK write %04h not accepted", address);
        failed = 1;
        return;
      end
    end
    forever begin
      @(posedge cfg_clk);
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        s_axil_bready <= 1'b0;
        return;
      end
      if (++cycles > TIMEOUT) begin
        $display("XCHECK write %04h not answered", address);
        failed = 1;
        return;
      end
    end
  endtask

  // rready stays low for a few cycles to hold a response on the port
  task automatic read_access(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles = 0;
    int held   = 0;
    response = 2'bxx;
    data     = 'x;
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
        s_axil_arvalid <= 1'b0;
        break;
      end
      if (++cycles > TIMEOUT) begin
        $display("XCHECK read %04h not accepted", address);
        failed = 1;
        return;
      end
    end
    forever begin
      @(posedge cfg_clk);
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
        response = s_axil_rresp;
        data     = s_axil_rdata;
        s_axil_rready <= 1'b0;
        return;
      end
      if (s_axil_rvalid === 1'b1) begin
        held++;
      end
      if (held >= 3) begin
        s_axil_rready <= 1'b1;
      end
      if (++cycles > TIMEOUT) begin
        $display("XCHECK read %04h not answered", address);
        failed = 1;
        return;
      end
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] wanted, input logic [1:0] wanted_response);
    logic [31:0] data;
    logic [1:0]  response;
    read_access(address, data, response);
    if (response !== wanted_response || data !== wanted) begin
      $display("XCHECK read %04h gave %b %08h, expected %b %08h", address, response, data, wanted_response, wanted);
      failed = 1;
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] wanted_response);
    logic [1:0] response;
    write_access(address, data, response);
    if (response !== wanted_response) begin
      $display("XCHECK write %04h gave %b, expected %b", address, response, wanted_response);
      failed = 1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    @(posedge cfg_clk);
    expect_read(16'h0000, 32'h4744_0100, 2'b00);
    expect_write(16'h0010, 32'h0000_000F, 2'b00);
    expect_read(16'h0010, 32'h0000_000F, 2'b00);
    expect_write(16'h0020, 32'h1234_5678, 2'b00);
    expect_write(16'h0024, 32'h8000_0042, 2'b00);
    expect_write(16'h002C, 32'h0000_0103, 2'b00);
    expect_write(16'h0020, 32'h0000_0000, 2'b00);
    expect_write(16'h002C, 32'h0001_0103, 2'b00);
    expect_read(16'h0020, 32'h1234_5678, 2'b00);
    expect_read(16'h0100, 32'h0000_0000, 2'b00);
    expect_read(16'h0008, 32'h0000_0000, 2'b10);

    repeat (100) @(posedge core_clk);

    if (samples == 0) begin
      $display("XCHECK no sample taken");
      failed = 1;
    end
    if (unknowns != 0 || failed) begin
      $display("XCHECK FAIL: %0d unknown control samples in %0d cycles", unknowns, samples);
      $error("four-state reset check failed");
    end else begin
      $display("XCHECK PASS: no unknown control output in %0d cycles", samples);
    end
    $finish;
  end

endmodule
