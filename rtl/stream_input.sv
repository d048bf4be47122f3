// ----------------------------------------------------------------------------
// stream_input.sv   Input register slice and frame-start spacing
// ----------------------------------------------------------------------------

module stream_input
  import geneve_decap_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_early,
  input  logic                  scan_en,
  input  logic                  open_flag_clear,

  // Stream port
  input  logic [BEAT_BITS-1:0]  s_axis_tdata,
  input  logic [BEAT_BYTES-1:0] s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  // Holds
  input  logic                  back_hold,
  input  logic                  lag_hold,
  input  logic                  walk_hold,
  input  logic                  walk_hold_unseen,
  input  logic                  table_clearing,
  input  logic                  frame_start_ok,

  // Beat bus
  output logic                  beat_valid,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic [BEAT_BYTES-1:0] beat_keep,
  output logic                  beat_first,
  output logic                  beat_last
);

  // ==========================================================================
  // Port acceptance and framing
  // ==========================================================================

  logic accept;
  logic take;
  logic take_first;
  logic open_frame;
  logic discard;

  assign accept     = s_axis_tvalid && s_axis_tready;
  assign take       = accept && !discard;
  assign take_first = !open_frame;

  // The open-frame flag tracks the port's framing across a core reset, so it
  // is cleared only when both domains are in reset.
  always_ff @(posedge clk) begin
    if (open_flag_clear) begin
      open_frame <= 1'b0;
    end else if (accept) begin
      open_frame <= !s_axis_tlast;
    end
  end

  // Beats of a frame cut by a core reset are dropped up to its last beat
  always_ff @(posedge clk) begin
    if (open_flag_clear) begin
      discard <= 1'b0;
    end else if (rst) begin
      discard <= open_frame;
    end else if (accept && s_axis_tlast) begin
      discard <= 1'b0;
    end
  end

  // ==========================================================================
  // Main and skid entries
  // ==========================================================================

  logic                  main_valid;
  logic [BEAT_BITS-1:0]  main_data;
  logic [BEAT_BYTES-1:0] main_keep;
  logic                  main_first;
  logic                  main_last;
  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  skid_data;
  logic [BEAT_BYTES-1:0] skid_keep;
  logic                  skid_first;
  logic                  skid_last;
  logic                  start_last_cycle;
  logic                  stall;
  logic                  pop;
  logic                  main_free;
  logic                  main_load;
  logic                  skid_load;
  logic                  main_valid_next;
  logic                  skid_valid_next;
  logic                  main_clk;
  logic                  skid_clk;

  // A frame start waits while the previous one was on the bus last cycle, or
  // while the walker has no option window for it
  assign stall     = main_first && (start_last_cycle || !frame_start_ok);
  assign pop       = main_valid && !stall;
  assign main_free = !main_valid || pop;
  assign main_load = main_free && (skid_valid || take);
  assign skid_load = take && main_valid && !pop && !skid_valid;

  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (main_free) begin
      main_valid_next = skid_valid || take;
      skid_valid_next = skid_valid && take;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid       <= 1'b0;
      skid_valid       <= 1'b0;
      start_last_cycle <= 1'b0;
    end else begin
      main_valid       <= main_valid_next;
      skid_valid       <= skid_valid_next;
      start_last_cycle <= pop && main_first;
    end
  end

  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load || (main_free && skid_valid && take)),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data  <= skid_data;
      main_keep  <= skid_keep;
      main_first <= skid_first;
      main_last  <= skid_last;
    end else begin
      main_data  <= s_axis_tdata;
      main_keep  <= s_axis_tkeep;
      main_first <= take_first;
      main_last  <= s_axis_tlast;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data  <= s_axis_tdata;
    skid_keep  <= s_axis_tkeep;
    skid_first <= take_first;
    skid_last  <= s_axis_tlast;
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic open_next;
  logic start_unseen;
  logic frame_hold;

  // The walk and lag holds stop only the start of a frame, so that a frame
  // whose options are still owed is never held in its own middle. The walker's
  // count of two cycles ago has not seen a frame whose first beat reached
  // the bus since, and the stricter hold applies behind such a frame.
  // A frame start is also not taken in the cycle after a one-beat frame,
  // because it would wait in the register for the start spacing, and every
  // start behind it would wait longer, inside its latency.
  assign open_next    = accept ? !s_axis_tlast : open_frame;
  assign start_unseen = start_last_cycle || (main_valid && main_first) || (skid_valid && skid_first) || (accept && take_first);
  assign frame_hold   = ((start_unseen ? walk_hold_unseen : walk_hold) || lag_hold || (accept && take_first)) && !open_next;

  // Ready falls once the skid entry is taken, and one cycle ahead of the core
  // reset so that no beat enters logic in reset
  always_ff @(posedge clk) begin
    if (rst_early) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !skid_valid_next && !back_hold && !frame_hold && !table_clearing;
    end
  end

  // ==========================================================================
  // Beat bus
  // ==========================================================================

  assign beat_valid = pop;
  assign beat_data  = main_data;
  assign beat_keep  = main_keep;
  assign beat_first = main_first;
  assign beat_last  = main_last;

endmodule
