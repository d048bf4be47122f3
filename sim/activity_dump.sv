// ----------------------------------------------------------------------------
// activity_dump.sv   Workload activity dump of the DUT
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module activity_dump;

  localparam int REALIGN_ENTRIES = 3;
  localparam int FRAME_SLOTS     = 32;
  localparam int COUNTERS        = 7;

  string dump_file = "workload.vcd";
  event  dump_start;

  // The dump covers exactly the testbench's rate window, which opens at the
  // first offered beat and closes when the source queue runs dry.
  initial begin
    void'($value$plusargs("activity_vcd=%s", dump_file));
    $dumpfile(dump_file);
    @(posedge tb_geneve_decap.rate_window);
    $dumpvars(0, tb_geneve_decap.dut);
    -> dump_start;
    $display("ACTIVITY dump_start_ns %0.3f", $realtime);
    @(negedge tb_geneve_decap.rate_window);
    $display("ACTIVITY dump_end_ns %0.3f", $realtime);
    $dumpoff;
    $dumpflush;
  end

  // Register arrays
  // A plain dump leaves out unpacked arrays, so their words are added one by
  // one. The realigner's entries are most of the flops in the expected hot
  // spot.
  for (genvar i = 0; i < REALIGN_ENTRIES; i++) begin : g_realign
    initial begin
      @(dump_start);
      $dumpvars(1, tb_geneve_decap.dut.u_frame_realign.entry_data[i]);
      $dumpvars(1, tb_geneve_decap.dut.u_frame_realign.entry_bytes[i]);
      $dumpvars(1, tb_geneve_decap.dut.u_frame_realign.entry_position[i]);
    end
  end

  for (genvar i = 0; i < FRAME_SLOTS; i++) begin : g_frame_slot
    initial begin
      @(dump_start);
      $dumpvars(1, tb_geneve_decap.dut.u_frame_control.strip_entry[i]);
      $dumpvars(1, tb_geneve_decap.dut.u_frame_control.pass_entry[i]);
      $dumpvars(1, tb_geneve_decap.dut.u_skid_buffer.end_bytes[i]);
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    initial begin
      @(dump_start);
      $dumpvars(1, tb_geneve_decap.dut.u_stat_counters.count[i]);
    end
  end

endmodule
