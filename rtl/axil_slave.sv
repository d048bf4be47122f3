// ----------------------------------------------------------------------------
// axil_slave.sv   AXI4-Lite slave and request handshake
// ----------------------------------------------------------------------------

module axil_slave (
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst,

  // AXI4-Lite port
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Request to the core domain
  output logic        request_valid,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  input  logic        request_busy,
  input  logic        request_done,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_busy
);

  typedef enum logic [2:0] {
    IDLE,
    OFFER,
    TAKE,
    HOLD,
    PASS,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        awvalid_in;
  logic        wvalid_in;
  logic        arvalid_in;
  logic [15:2] awaddr_in;
  logic [31:0] wdata_in;
  logic [15:2] araddr_in;

  logic        read_ready;
  logic        write_ready;
  logic        read_offer;
  logic        write_offer;
  logic        core_free;
  logic        taken;
  logic        answer;
  logic        answer_error;
  logic        response_taken;
  logic        bvalid;
  logic        rvalid;
  logic        response_slverr;
  logic [31:0] read_data;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    awvalid_in <= s_axil_awvalid;
    wvalid_in  <= s_axil_wvalid;
    arvalid_in <= s_axil_arvalid;
    awaddr_in  <= s_axil_awaddr[15:2];
    wdata_in   <= s_axil_wdata;
    araddr_in  <= s_axil_araddr[15:2];
  end

  // ==========================================================================
  // Request state
  // ==========================================================================

  // Valids are seen one cycle late, so a ready is raised for one cycle only
  // after both halves of a request have been seen. A read wins a tie.
  assign core_free   = !core_busy && !request_busy;
  assign read_offer  = state == IDLE && !rst_early && !rst && core_free && arvalid_in;
  assign write_offer = state == IDLE && !rst_early && !rst && core_free && !arvalid_in && awvalid_in && wvalid_in;

  assign taken = request_write ? awvalid_in && wvalid_in : arvalid_in;

  // A core reset seen while the request is passed ends it with SLVERR
  assign answer       = state == PASS && (core_busy || request_done);
  assign answer_error = core_busy || response_error;

  assign response_taken = (bvalid && s_axil_bready) || (rvalid && s_axil_rready);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (read_offer || write_offer) begin
          state_next = OFFER;
        end
      end
      OFFER: begin
        state_next = TAKE;
      end
      TAKE: begin
        if (!taken) begin
          state_next = IDLE;
        end else if (core_free) begin
          state_next = PASS;
        end else begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (core_free) begin
          state_next = PASS;
        end
      end
      PASS: begin
        if (answer) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (response_taken) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (rst) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    state         <= state_next;
    request_valid <= state_next == PASS;
  end

  // ==========================================================================
  // Port ready flops
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_early) begin
      read_ready  <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      read_ready  <= read_offer;
      write_ready <= write_offer;
    end
  end

  assign s_axil_arready = read_ready;
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  // ==========================================================================
  // Held request
  // ==========================================================================

  // These stay unchanged until the core domain has let go of the request,
  // also across a reset of this domain, because the core reads them directly.
  always_ff @(posedge clk) begin
    if (read_offer || write_offer) begin
      request_write <= write_offer;
    end
    if (state == TAKE && taken) begin
      request_address <= request_write ? awaddr_in : araddr_in;
      request_data    <= wdata_in;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else if (answer) begin
      bvalid <= request_write;
      rvalid <= !request_write;
    end else begin
      if (s_axil_bready) begin
        bvalid <= 1'b0;
      end
      if (s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      response_slverr <= answer_error;
      read_data       <= answer_error ? 32'd0 : response_data;
    end
  end

  // OKAY is 2'b00 and SLVERR 2'b10
  assign s_axil_bvalid = bvalid;
  assign s_axil_bresp  = {response_slverr, 1'b0};
  assign s_axil_rvalid = rvalid;
  assign s_axil_rresp  = {response_slverr, 1'b0};
  assign s_axil_rdata  = read_data;

endmodule
