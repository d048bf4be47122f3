// ----------------------------------------------------------------------------
// stat_counters.sv   Frame and drop counters
// ----------------------------------------------------------------------------

module stat_counters
  import geneve_decap_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [COUNTERS-1:0] count_event,

  input  logic [2:0]          read_index,
  output logic [31:0]         read_value
);

  logic [COUNTERS-1:0][31:0] count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        count[i] <= 32'd0;
      end else if (count_event[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // The read takes the flops as they stand, so an increment in the same
  // cycle lands after it and is never lost.
  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_index == 3'(i)) begin
        read_value = count[i];
      end
    end
  end

endmodule
