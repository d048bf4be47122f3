// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 16;
  localparam int MAX_LENGTH  = 1024;
  localparam int CHECKED     = 256;
  localparam int CYCLES      = MAX_LENGTH + CHECKED;
  localparam int ALTERNATING = 64;
  localparam real PERIOD     = 10.0;

  // ==========================================================================
  // Chain lengths and polarity
  // ==========================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL no valid +scan_length_%0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL no +scan_invert_%0d", chain);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain starts with alternating bits, in a phase of its own, and goes
  // on with random bits from its own seed, so that crossed or shorted chains
  // differ.
  bit pattern [CHAINS][CYCLES];

  initial begin
    int seed;
    int unsigned state;
    seed = 1;
    void'($value$plusargs("scan_seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1) ^ seed;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (cycle < ALTERNATING) begin
          pattern[chain][cycle] = (cycle + chain) % 2;
        end else begin
          pattern[chain][cycle] = state[16];
        end
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks come from one process, so that their edges fall in one time
  // step, as the tester drives them in shift.
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2);
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      cfg_clk  = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  geneve_decap u_dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .m_desc_data    (),
    .m_desc_valid   (),
    .m_desc_ready   (1'b1),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Shift and capture
  // ==========================================================================

  // Bit k goes onto scan_in 2 ns after a rising edge and is taken by the
  // next one. scan_out is read 1 ns before each rising edge, so sample m
  // holds bit m - length once the chain is full.
  logic [CHAINS-1:0] observed [CYCLES];

  initial begin
    #(PERIOD * 0.7);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD * 0.7);
      observed[cycle] = scan_out;
      #(PERIOD * 0.3);
      if (cycle + 1 >= longest + CHECKED) begin
        report();
        $finish;
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic int misses(int chain, int delay, bit flip, int first, int last, output int unknowns);
    int count = 0;
    unknowns = 0;
    for (int cycle = first; cycle <= last; cycle++) begin
      logic value = observed[cycle][chain];
      if ($isunknown(value)) begin
        unknowns++;
      end else if (value !== (pattern[chain][cycle - delay] ^ flip)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Looks for the delay and polarity at which a failing chain's pattern does
  // appear, to tell a short or long chain from a broken one.
  function automatic string diagnose(int chain, int last);
    int unknowns;
    for (int delay = 1; delay <= last - CHECKED / 2; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        if (misses(chain, delay, flip[0], delay, last, unknowns) == 0 && unknowns == 0) begin
          return $sformatf("pattern appears after %0d cycles, %s", delay, flip ? "inverted" : "true");
        end
      end
    end
    return "pattern never appears";
  endfunction

  task automatic report();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first = length[chain];
      int last  = longest + CHECKED - 1;
      int unknowns;
      int count = misses(chain, length[chain], invert[chain], first, last, unknowns);
      string polarity = invert[chain] ? "inverted" : "true    ";
      if (count == 0 && unknowns == 0) begin
        $display("SCAN chain %2d PASS  %4d flops  %s  %0d bits checked", chain, length[chain], polarity,
                 last - first + 1);
      end else begin
        failures++;
        $display("SCAN chain %2d FAIL  %4d flops  %s  %0d of %0d bits wrong, %0d unknown, %s", chain,
                 length[chain], polarity, count, last - first + 1, unknowns, diagnose(chain, last));
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS  %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL  %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
