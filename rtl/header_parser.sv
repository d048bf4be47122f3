// ----------------------------------------------------------------------------
// header_parser.sv   Outer header classification of each frame
// ----------------------------------------------------------------------------

module header_parser
  import geneve_decap_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Beat bus
  input  logic                  beat_valid,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [BEAT_BYTES-1:0] beat_keep,
  input  logic                  beat_first,
  input  logic                  beat_last,

  // Header record, in the cycle after the first beat or with the second
  output logic                  header_valid,
  output logic                  header_window,
  output logic                  header_walk,
  output logic [6:0]            header_start_word,
  output logic [6:0]            header_end_word,
  output logic [5:0]            header_area_words,
  output logic                  header_final,
  output logic                  header_malformed,
  output logic                  header_tunnel,
  output logic                  header_vlan,
  output logic                  header_ipv6,
  output logic                  header_fragment,
  output logic                  header_oam,
  output logic                  header_critical,
  output logic [23:0]           header_vni,
  output logic [15:0]           header_inner_length,
  output logic [8:0]            header_strip_offset,

  // Late verdict of the inner-byte rule
  output logic                  final_valid,
  output logic                  final_window,
  output logic                  final_malformed
);

  localparam logic [1:0] KIND_OPEN      = 2'd0;
  localparam logic [1:0] KIND_NONTUNNEL = 2'd1;
  localparam logic [1:0] KIND_MALFORMED = 2'd2;

  localparam int HEADER_BASE  = 34;
  localparam int HEADER_BYTES = 60;

  function automatic logic [7:0] bus_byte(input logic [BEAT_BITS-1:0] data, input int index);
    bus_byte = data[8*index +: 8];
  endfunction

  // Whether a beat holds its frame's byte (bytes - 1), that is whether its
  // length is at least bytes. Taken from the keep bits at and above that lane,
  // which is shorter than a compare of the beat's length.
  function automatic logic beat_reaches(input logic last, input logic [BEAT_BYTES-1:0] keep, input int bytes);
    beat_reaches = !last || (|(keep >> (bytes - 1)));
  endfunction

  // Length of a last beat, the highest lane in its keep plus one. The lanes
  // above each lane are ORed in a prefix tree, so that the encoder is a few
  // levels deep rather than a chain through all 64 lanes.
  function automatic logic [6:0] keep_length(input logic [BEAT_BYTES-1:0] keep);
    logic [BEAT_BYTES-1:0] above;
    logic [BEAT_BYTES-1:0] highest;
    logic [6:0]            length;
    above = keep;
    for (int span = 1; span < BEAT_BYTES; span = span * 2) begin
      above = above | (above >> span);
    end
    highest = above & ~(above >> 1);
    length  = 7'd0;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      length = length | ({7{highest[i]}} & 7'(i + 1));
    end
    keep_length = length;
  endfunction

  // ==========================================================================
  // Frame window and beat index
  // ==========================================================================

  logic       assign_window;
  logic       frame_window;
  logic [2:0] beat_count;
  logic [2:0] beat_index;

  assign beat_index = beat_first ? 3'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      assign_window <= 1'b0;
      frame_window  <= 1'b0;
      beat_count    <= 3'd0;
    end else if (beat_valid) begin
      if (beat_first) begin
        assign_window <= !assign_window;
        frame_window  <= assign_window;
      end
      if (beat_index != 3'd7) begin
        beat_count <= beat_index + 3'd1;
      end
    end
  end

  // ==========================================================================
  // First beat: Ethernet and IP
  // ==========================================================================

  logic        first_beat;
  logic [6:0]  first_length;
  logic        first_vlan;
  logic [15:0] first_ethertype;
  logic [7:0]  ip_byte0;
  logic [15:0] ip_total_length;
  logic [15:0] ip_fragment_word;
  logic [7:0]  ip_protocol;
  logic [15:0] ip6_payload_length;
  logic [7:0]  ip6_next_header;
  logic [3:0]  ip_header_words;
  logic        short_ethernet;
  logic        short_ipv4;
  logic        short_ipv6;
  logic [1:0]  first_kind;
  logic        first_ipv6;
  logic        first_fragment;
  logic [6:0]  first_udp;
  logic [15:0] first_payload;

  assign first_beat   = beat_valid && beat_first;
  assign first_length = beat_last ? keep_length(beat_keep) : 7'd127;

  assign first_vlan      = beat_reaches(beat_last, beat_keep, 14) && ({bus_byte(beat_data, 12), bus_byte(beat_data, 13)} == 16'h8100);
  assign first_ethertype = first_vlan ? {bus_byte(beat_data, 16), bus_byte(beat_data, 17)}
                                      : {bus_byte(beat_data, 12), bus_byte(beat_data, 13)};

  // IP fields at n = 14, or 18 behind a tag
  assign ip_byte0           = first_vlan ? bus_byte(beat_data, 18) : bus_byte(beat_data, 14);
  assign ip_total_length    = first_vlan ? {bus_byte(beat_data, 20), bus_byte(beat_data, 21)}
                                         : {bus_byte(beat_data, 16), bus_byte(beat_data, 17)};
  assign ip_fragment_word   = first_vlan ? {bus_byte(beat_data, 24), bus_byte(beat_data, 25)}
                                         : {bus_byte(beat_data, 20), bus_byte(beat_data, 21)};
  assign ip_protocol        = first_vlan ? bus_byte(beat_data, 27) : bus_byte(beat_data, 23);
  assign ip6_payload_length = first_vlan ? {bus_byte(beat_data, 22), bus_byte(beat_data, 23)}
                                         : {bus_byte(beat_data, 18), bus_byte(beat_data, 19)};
  assign ip6_next_header    = first_vlan ? bus_byte(beat_data, 24) : bus_byte(beat_data, 20);
  assign ip_header_words    = ip_byte0[3:0];

  // Length checks of steps 2, 4a and 5a
  assign short_ethernet = first_vlan ? !beat_reaches(beat_last, beat_keep, 18) : !beat_reaches(beat_last, beat_keep, 14);
  assign short_ipv4     = first_vlan ? !beat_reaches(beat_last, beat_keep, 38) : !beat_reaches(beat_last, beat_keep, 34);
  assign short_ipv6     = first_vlan ? !beat_reaches(beat_last, beat_keep, 58) : !beat_reaches(beat_last, beat_keep, 54);

  // Classification steps 1 to 6, in order
  always_comb begin
    first_kind     = KIND_OPEN;
    first_ipv6     = 1'b0;
    first_fragment = 1'b0;
    if (short_ethernet) begin
      first_kind = KIND_NONTUNNEL;
    end else if (first_ethertype == 16'h0800) begin
      if (short_ipv4) begin
        first_kind = KIND_MALFORMED;
      end else if ((ip_byte0[7:4] != 4'd4) || (ip_header_words < 4'd5)) begin
        first_kind = KIND_NONTUNNEL;
      end else if (ip_fragment_word[13] || (ip_fragment_word[12:0] != 13'd0)) begin
        first_kind     = KIND_NONTUNNEL;
        first_fragment = 1'b1;
      end else if (ip_protocol != 8'd17) begin
        first_kind = KIND_NONTUNNEL;
      end
    end else if (first_ethertype == 16'h86DD) begin
      first_ipv6 = 1'b1;
      if (short_ipv6) begin
        first_kind = KIND_MALFORMED;
      end else if ((ip_byte0[7:4] != 4'd6) || (ip6_next_header != 8'd17)) begin
        first_kind = KIND_NONTUNNEL;
      end
    end else begin
      first_kind = KIND_NONTUNNEL;
    end
  end

  // The UDP start and payload length are taken whatever the kind, because
  // only a tunnel frame uses them
  assign first_udp     = (first_ethertype == 16'h86DD) ? (first_vlan ? 7'd58 : 7'd54)
                                                       : (first_vlan ? 7'd18 : 7'd14) + {1'b0, ip_header_words, 2'b00};
  assign first_payload = (first_ethertype == 16'h86DD) ? ip6_payload_length
                                                       : ip_total_length - {10'd0, ip_header_words, 2'b00};

  // ==========================================================================
  // First beat record
  // ==========================================================================

  logic                      pending;
  logic                      pending_ended;
  logic [6:0]                saved_length;
  logic                      saved_vlan;
  logic                      saved_ipv6;
  logic                      saved_fragment;
  logic [1:0]                saved_kind;
  logic [6:0]                saved_udp;
  logic [11:0]               saved_udp_slot;
  logic [6:0]                saved_start_word;
  logic [15:0]               saved_payload;
  logic [8*30-1:0]           saved_bytes;
  logic [11:0]               first_udp_slot;

  // The UDP header starts at a byte 2 mod 4 between 34 and 78, one of twelve
  // slots, kept one-hot for the second step
  always_comb begin
    first_udp_slot = '0;
    for (int i = 0; i < 12; i++) begin
      first_udp_slot[i] = (first_udp == 7'(34 + 4 * i));
    end
  end
  logic                      second_beat;
  logic                      second_step;

  assign second_beat = beat_valid && !beat_first && (beat_count == 3'd1);
  assign second_step = pending && (pending_ended || second_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      pending_ended <= 1'b0;
    end else if (first_beat) begin
      pending       <= 1'b1;
      pending_ended <= beat_last;
    end else if (second_step) begin
      pending       <= 1'b0;
      pending_ended <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      saved_length   <= first_length;
      saved_vlan     <= first_vlan;
      saved_ipv6     <= first_ipv6;
      saved_fragment <= first_fragment;
      saved_kind     <= first_kind;
      saved_udp        <= first_udp;
      saved_udp_slot   <= first_udp_slot;
      saved_start_word <= 7'((first_udp + 7'd14) >> 2);
      saved_payload    <= first_payload;
      saved_bytes    <= beat_data[8*HEADER_BASE +: 8*30];
    end
  end

  // ==========================================================================
  // Second step: UDP and Geneve
  // ==========================================================================

  logic [8*HEADER_BYTES-1:0] header_bytes;
  logic [8*16-1:0]           udp_slice;
  logic [8:0]                frame_length;
  logic                      length_known;
  logic [15:0]               udp_port;
  logic [7:0]                geneve_byte0;
  logic [7:0]                geneve_byte1;
  logic [15:0]               geneve_protocol;
  logic [8:0]                udp_start;
  logic [8:0]                option_start;
  logic [8:0]                option_bytes;
  logic [8:0]                strip_offset;
  logic [1:0]                second_kind;
  logic                      inner_pending;

  // Bytes 34 to 93: the first beat's tail and the second beat's head
  assign header_bytes = {beat_data[0 +: 8*30], saved_bytes};

  always_comb begin
    udp_slice = '0;
    for (int i = 0; i < 12; i++) begin
      udp_slice = udp_slice | ({128{saved_udp_slot[i]}} & header_bytes[8*4*i +: 8*16]);
    end
  end

  assign length_known = pending_ended || beat_last;
  assign frame_length = pending_ended ? {2'b00, saved_length}
                      : beat_last     ? 9'd64 + {2'b00, keep_length(beat_keep)}
                      :                 9'd511;

  assign udp_port        = {udp_slice[8*2 +: 8], udp_slice[8*3 +: 8]};
  assign geneve_byte0    = udp_slice[8*8 +: 8];
  assign geneve_byte1    = udp_slice[8*9 +: 8];
  assign geneve_protocol = {udp_slice[8*10 +: 8], udp_slice[8*11 +: 8]};

  assign udp_start    = {2'b00, saved_udp};
  assign option_start = udp_start + 9'd16;
  assign option_bytes = {1'b0, geneve_byte0[5:0], 2'b00};
  assign strip_offset = option_start + option_bytes;

  // Steps 7 to 10
  always_comb begin
    second_kind = saved_kind;
    if (saved_kind == KIND_OPEN) begin
      if (frame_length < udp_start + 9'd8) begin
        second_kind = KIND_MALFORMED;
      end else if (udp_port != 16'd6081) begin
        second_kind = KIND_NONTUNNEL;
      end else if (frame_length < udp_start + 9'd16) begin
        second_kind = KIND_MALFORMED;
      end else if ((geneve_byte0[7:6] != 2'd0) || (geneve_protocol != 16'h6558)) begin
        second_kind = KIND_NONTUNNEL;
      end else if (frame_length <= strip_offset) begin
        second_kind = KIND_MALFORMED;
      end
    end
  end

  // With the length still open, the inner byte is settled only for an offset
  // below 129
  assign inner_pending = (second_kind == KIND_OPEN) && !length_known && (strip_offset > 9'd128);

  assign header_valid        = second_step;
  assign header_window       = frame_window;
  assign header_walk         = (second_kind == KIND_OPEN);
  assign header_start_word   = saved_start_word;
  assign header_end_word     = saved_start_word + {1'b0, geneve_byte0[5:0]};
  assign header_area_words   = geneve_byte0[5:0];
  assign header_final        = !inner_pending;
  assign header_malformed    = (second_kind == KIND_MALFORMED);
  assign header_tunnel       = (second_kind == KIND_OPEN);
  assign header_vlan         = saved_vlan;
  assign header_ipv6         = saved_ipv6;
  assign header_fragment     = saved_fragment;
  assign header_oam          = geneve_byte1[7];
  assign header_critical     = geneve_byte1[6];
  assign header_vni          = {udp_slice[8*12 +: 8], udp_slice[8*13 +: 8], udp_slice[8*14 +: 8]};
  assign header_inner_length = saved_payload - 16'd16 - {7'd0, option_bytes};
  assign header_strip_offset = strip_offset;

  // ==========================================================================
  // Inner-byte rule on later beats
  // ==========================================================================

  logic       watch;
  logic [8:0] watch_offset;
  logic [9:0] beat_end;
  logic [9:0] last_length;
  logic       watch_event;

  // A beat that is not the last, ending at or past S, proves L > S
  assign beat_end    = {1'b0, beat_index, 6'd0} + 10'd64;
  assign last_length = {1'b0, beat_index, 6'd0} + {3'b000, keep_length(beat_keep)};
  assign watch_event = watch && beat_valid && !beat_first && (beat_last || (beat_end >= {1'b0, watch_offset}));

  always_ff @(posedge clk) begin
    if (rst) begin
      watch <= 1'b0;
    end else if (header_valid) begin
      watch <= inner_pending;
    end else if (watch_event) begin
      watch <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      watch_offset <= strip_offset;
    end
  end

  assign final_valid     = watch_event;
  assign final_window    = frame_window;
  assign final_malformed = beat_last && (last_length <= {1'b0, watch_offset});

endmodule
