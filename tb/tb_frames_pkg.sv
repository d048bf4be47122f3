// ----------------------------------------------------------------------------
// tb_frames_pkg.sv   Outer and inner frame builder for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package tb_frames_pkg;

  import geneve_model_pkg::*;

  class geneve_option;
    bit [15:0] option_class = '0;
    bit [7:0]  option_type  = '0;
    bit [2:0]  flags        = '0;
    bit [31:0] data [$];

    function new(bit [15:0] option_class = '0, bit [7:0] option_type = '0, int words = 0);
      this.option_class = option_class;
      this.option_type  = option_type;
      flags             = 3'($urandom);
      for (int j = 0; j < words; j++) data.push_back($urandom);
    endfunction

    function int size();
      return 4 + 4 * data.size();
    endfunction
  endclass

  // One outer frame; fields left at their defaults give a valid tunnel frame
  class frame_recipe;
    bit           vlan             = 0;
    int           ethertype        = -1;
    bit           ipv6             = 0;
    int           ihl              = 5;
    int           ip_version       = -1;
    int           ip_protocol      = 17;
    bit           more_fragments   = 0;
    int           fragment_offset  = 0;
    int           ip_length        = -1;
    int           udp_port         = 6081;
    int           geneve_version   = 0;
    int           geneve_protocol  = 'h6558;
    bit           oam              = 0;
    bit           critical         = 0;
    bit [23:0]    vni              = '0;
    int           option_words     = -1;
    geneve_option options [$];
    int           inner_length     = 46;
    int           truncate         = -1;
    bit           plain            = 0;
    int           plain_length     = 0;
    string        name             = "frame";

    function void add_option(bit [15:0] option_class, bit [7:0] option_type, int words);
      geneve_option option;
      option = new(option_class, option_type, words);
      options.push_back(option);
    endfunction

    function int option_area();
      int area;
      area = 0;
      foreach (options[i]) area += options[i].size();
      return area;
    endfunction

    function int header_length();
      int length;
      length = vlan ? 18 : 14;
      length += ipv6 ? 40 : 4 * ihl;
      return length + 16;
    endfunction

    function int strip_offset();
      return header_length() + option_area();
    endfunction

    function frame_bytes_t build();
      frame_bytes_t frame;
      int area;
      int type_field;

      if (plain) begin
        for (int k = 0; k < plain_length; k++) frame.push_back(8'($urandom));
        if (vlan && plain_length >= 14) begin
          frame[12] = 8'h81;
          frame[13] = 8'h00;
        end
        if (ethertype >= 0 && plain_length >= (vlan ? 18 : 14)) begin
          frame[vlan ? 16 : 12] = 8'(ethertype >> 8);
          frame[vlan ? 17 : 13] = 8'(ethertype);
        end
        return cut(frame);
      end

      area       = option_area();
      type_field = (ethertype >= 0) ? ethertype : (ipv6 ? 'h86DD : 'h0800);

      // Ethernet
      for (int k = 0; k < 12; k++) frame.push_back(8'($urandom));
      if (vlan) begin
        push16(frame, 16'h8100);
        push16(frame, 16'($urandom));
      end
      push16(frame, 16'(type_field));

      // IP
      if (ipv6) begin
        frame.push_back(8'(((ip_version >= 0 ? ip_version : 6) << 4) | ($urandom & 15)));
        frame.push_back(8'($urandom));
        push16(frame, 16'($urandom));
        push16(frame, 16'(ip_length >= 0 ? ip_length : 16 + area + inner_length));
        frame.push_back(8'(ip_protocol));
        frame.push_back(8'($urandom));
        for (int k = 0; k < 32; k++) frame.push_back(8'($urandom));
      end else begin
        frame.push_back(8'(((ip_version >= 0 ? ip_version : 4) << 4) | (ihl & 15)));
        frame.push_back(8'($urandom));
        push16(frame, 16'(ip_length >= 0 ? ip_length : 4 * ihl + 16 + area + inner_length));
        push16(frame, 16'($urandom));
        push16(frame, 16'({1'b0, 1'($urandom), more_fragments, 13'(fragment_offset)}));
        frame.push_back(8'($urandom));
        frame.push_back(8'(ip_protocol));
        push16(frame, 16'($urandom));
        for (int k = 0; k < 8; k++) frame.push_back(8'($urandom));
        for (int k = 20; k < 4 * ihl; k++) frame.push_back(8'($urandom));
      end

      // UDP
      push16(frame, 16'($urandom));
      push16(frame, 16'(udp_port));
      push16(frame, 16'(16 + area + inner_length));
      push16(frame, 16'($urandom));

      // Geneve
      frame.push_back(8'({2'(geneve_version), 6'(option_words >= 0 ? option_words : area / 4)}));
      frame.push_back(8'({oam, critical, 6'($urandom)}));
      push16(frame, 16'(geneve_protocol));
      frame.push_back(vni[23:16]);
      frame.push_back(vni[15:8]);
      frame.push_back(vni[7:0]);
      frame.push_back(8'($urandom));

      // Options
      foreach (options[i]) begin
        push16(frame, options[i].option_class);
        frame.push_back(options[i].option_type);
        frame.push_back({options[i].flags, 5'(options[i].data.size())});
        foreach (options[i].data[j]) begin
          frame.push_back(options[i].data[j][31:24]);
          frame.push_back(options[i].data[j][23:16]);
          frame.push_back(options[i].data[j][15:8]);
          frame.push_back(options[i].data[j][7:0]);
        end
      end

      // Inner frame
      for (int k = 0; k < inner_length; k++) frame.push_back(8'($urandom));
      return cut(frame);
    endfunction

    function frame_bytes_t cut(frame_bytes_t frame);
      if (truncate >= 0) begin
        while (frame.size() > truncate) void'(frame.pop_back());
      end
      return frame;
    endfunction

    static function void push16(ref frame_bytes_t frame, input bit [15:0] value);
      frame.push_back(value[15:8]);
      frame.push_back(value[7:0]);
    endfunction
  endclass

  // Frame that is not a tunnel, with a chosen EtherType
  function automatic frame_recipe plain_recipe(int length, int ethertype = 'h88B5, bit vlan = 0);
    frame_recipe recipe;
    recipe              = new();
    recipe.plain        = 1;
    recipe.plain_length = length;
    recipe.ethertype    = ethertype;
    recipe.vlan         = vlan;
    recipe.name         = "plain";
    return recipe;
  endfunction

  typedef int beat_counts_t [$];

  // Option headers of a frame by beat. A header counts in the beat that holds
  // its length byte, the beat in which the whole header has arrived.
  function automatic beat_counts_t headers_by_beat(const ref frame_bytes_t frame);
    beat_counts_t counts;
    int           length;
    int           network;
    int           udp;
    int           start;
    int           area;
    int           position;
    int           words;
    bit [15:0]    ethertype;

    length = frame.size();
    for (int beat = 0; beat < (length + 63) / 64; beat++) counts.push_back(0);

    // Headers as the classification reads them
    network = (length >= 14 && be16(frame, 12) == 16'h8100) ? 18 : 14;
    if (length < network) return counts;
    ethertype = be16(frame, network - 2);
    if (ethertype == 16'h0800) begin
      if (length < network + 20) return counts;
      if (frame[network][7:4] != 4 || frame[network][3:0] < 5) return counts;
      if (frame[network+6][5] || (be16(frame, network + 6) & 16'h1FFF) != 0) return counts;
      if (frame[network+9] != 17) return counts;
      udp = network + 4 * int'(frame[network][3:0]);
    end else if (ethertype == 16'h86DD) begin
      if (length < network + 40) return counts;
      if (frame[network][7:4] != 6 || frame[network+6] != 17) return counts;
      udp = network + 40;
    end else begin
      return counts;
    end
    if (length < udp + 16 || be16(frame, udp + 2) != 16'd6081) return counts;
    if (frame[udp+8][7:6] != 0 || be16(frame, udp + 10) != 16'h6558) return counts;
    start = udp + 16;
    area  = 4 * int'(frame[udp+8][5:0]);
    if (length <= start + area) return counts;

    // Option walk, up to and including a header that overruns the area
    position = 0;
    while (position < area) begin
      counts[(start + position + 3) / 64]++;
      words = int'(frame[start+position+3][4:0]);
      position += 4 + 4 * words;
    end
    return counts;
  endfunction

  // A frame as the source offers it
  class stream_frame;
    frame_bytes_t bytes;
    beat_counts_t headers;
    int           id             = 0;
    int           gap_before     = 0;
    int           option_count   = 0;
    string        name           = "";
    bit           timed          = 0;
    bit           discarded      = 0;
    int           beats_accepted = 0;
    int           dense_beat     = 0;
    int           dense_beats    = 0;
    int           dense_headers  = 0;
    int           dense_excess   = 0;
    bit           back_to_back   = 0;

    function int beats();
      return (bytes.size() + 63) / 64;
    endfunction
  endclass

  // A passed frame as the scoreboard expects it
  class expected_frame;
    stream_frame  source      = null;
    frame_outcome outcome     = null;
    longint       start_cycle = 0;
  endclass

endpackage
