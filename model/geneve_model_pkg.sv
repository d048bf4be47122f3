// ----------------------------------------------------------------------------
// geneve_model_pkg.sv   Frame-level reference model of geneve_decap
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package geneve_model_pkg;

  typedef byte unsigned frame_bytes_t[$];

  typedef enum int {
    KIND_NON_TUNNEL,
    KIND_TUNNEL,
    KIND_MALFORMED
  } frame_kind_e;

  typedef enum int {
    VERDICT_PASS,
    VERDICT_MALFORMED,
    VERDICT_NON_TUNNEL,
    VERDICT_OAM,
    VERDICT_UNKNOWN_VNI,
    VERDICT_CRITICAL
  } verdict_e;

  // Register map
  localparam bit [15:0] REG_ID               = 16'h0000;
  localparam bit [15:0] REG_CONFIG           = 16'h0004;
  localparam bit [15:0] REG_DROP_RULES       = 16'h0010;
  localparam bit [15:0] REG_OPTION_SEED      = 16'h0014;
  localparam bit [15:0] REG_VNI_SEED0        = 16'h0018;
  localparam bit [15:0] REG_VNI_SEED1        = 16'h001C;
  localparam bit [15:0] REG_TABLE_DATA0      = 16'h0020;
  localparam bit [15:0] REG_TABLE_DATA1      = 16'h0024;
  localparam bit [15:0] REG_TABLE_DATA2      = 16'h0028;
  localparam bit [15:0] REG_TABLE_CMD        = 16'h002C;
  localparam bit [15:0] REG_FRAMES_DECAP     = 16'h0100;
  localparam bit [15:0] REG_FRAMES_BYPASS    = 16'h0104;
  localparam bit [15:0] REG_DROP_MALFORMED   = 16'h0108;
  localparam bit [15:0] REG_DROP_NON_TUNNEL  = 16'h010C;
  localparam bit [15:0] REG_DROP_OAM         = 16'h0110;
  localparam bit [15:0] REG_DROP_UNKNOWN_VNI = 16'h0114;
  localparam bit [15:0] REG_DROP_CRITICAL    = 16'h0118;

  localparam bit [31:0] ID_VALUE        = 32'h4744_0100;
  localparam bit [23:0] VNI_SEED1_RESET = 24'h9E_3779;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // Counter indices, in address order
  localparam int COUNT_DECAP       = 0;
  localparam int COUNT_BYPASS      = 1;
  localparam int COUNT_MALFORMED   = 2;
  localparam int COUNT_NON_TUNNEL  = 3;
  localparam int COUNT_OAM         = 4;
  localparam int COUNT_UNKNOWN_VNI = 5;
  localparam int COUNT_CRITICAL    = 6;
  localparam int COUNTERS          = 7;

  // Drop rule bits
  localparam int RULE_NON_TUNNEL  = 0;
  localparam int RULE_OAM         = 1;
  localparam int RULE_UNKNOWN_VNI = 2;
  localparam int RULE_CRITICAL    = 3;

  // Table selects of TABLE_CMD
  localparam bit [1:0] TABLE_OPTION = 2'd0;
  localparam bit [1:0] TABLE_VNI0   = 2'd1;
  localparam bit [1:0] TABLE_VNI1   = 2'd2;
  localparam bit [1:0] TABLE_NONE   = 2'd3;

  localparam int SLOT_POSITIONS = 12;
  localparam bit [511:0] ABORTED_DESCRIPTOR = 512'h100;

  // ==========================================================================
  // Hash
  // ==========================================================================

  function automatic bit [7:0] table_hash(bit [23:0] key, bit [23:0] seed);
    bit [23:0] mixed;
    bit [23:0] summed;
    mixed  = key ^ seed;
    summed = mixed + {mixed[16:0], mixed[23:17]};
    return summed[7:0] ^ summed[15:8] ^ summed[23:16];
  endfunction

  function automatic bit [15:0] be16(const ref frame_bytes_t frame, input int at);
    return {frame[at], frame[at+1]};
  endfunction

  function automatic bit [23:0] be24(const ref frame_bytes_t frame, input int at);
    return {frame[at], frame[at+1], frame[at+2]};
  endfunction

  // ==========================================================================
  // Outcome of one frame
  // ==========================================================================

  class frame_outcome;
    frame_kind_e  kind               = KIND_NON_TUNNEL;
    verdict_e     verdict            = VERDICT_PASS;
    bit           vlan               = 0;
    bit           ipv6               = 0;
    bit           fragment           = 0;
    bit           oam                = 0;
    bit           critical           = 0;
    bit           vni_hit            = 0;
    bit           unmatched_critical = 0;
    int           option_count       = 0;
    int           match_count        = 0;
    bit [23:0]    vni                = '0;
    bit [31:0]    context_word       = '0;
    bit [15:0]    inner_length       = '0;
    int           strip_offset       = 0;
    bit           short_frame        = 0;
    bit [31:0]    slots [SLOT_POSITIONS];
    bit [511:0]   descriptor         = '0;
    frame_bytes_t data;

    function new();
      foreach (slots[i]) slots[i] = '0;
    endfunction

    function bit passed();
      return verdict == VERDICT_PASS;
    endfunction

    function string describe();
      string kind_name;
      kind_name = (kind == KIND_TUNNEL) ? "tunnel" : (kind == KIND_MALFORMED) ? "malformed" : "non-tunnel";
      return $sformatf("%s %s S=%0d options=%0d matched=%0d vni=%06h hit=%0b out=%0dB",
                       kind_name, verdict.name(), strip_offset, option_count, match_count,
                       vni, vni_hit, data.size());
    endfunction
  endclass

  // ==========================================================================
  // Block model
  // ==========================================================================

  class geneve_model;

    // Tables
    bit [63:0] option_bucket [256];
    bit [31:0] option_action [256];
    bit [63:0] vni_entry     [2][256];

    // Registers
    bit [3:0]  drop_rules;
    bit [23:0] option_seed;
    bit [23:0] vni_seed0;
    bit [23:0] vni_seed1;
    bit [31:0] table_data [3];
    bit [31:0] counters [COUNTERS];
    int        metadata_slots;

    function new();
      metadata_slots = 8;
      reset_core();
    endfunction

    // Reset of the core domain alone
    function void reset_core();
      drop_rules  = '0;
      option_seed = '0;
      vni_seed0   = '0;
      vni_seed1   = VNI_SEED1_RESET;
      foreach (table_data[i]) table_data[i] = '0;
      foreach (counters[i]) counters[i] = '0;
      clear_tables();
    endfunction

    function void clear_tables();
      for (int i = 0; i < 256; i++) begin
        option_bucket[i] = '0;
        option_action[i] = '0;
        vni_entry[0][i]  = '0;
        vni_entry[1][i]  = '0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit [1:0] write_register(bit [15:0] address, bit [31:0] data);
      case ({address[15:2], 2'b00})
        REG_ID, REG_CONFIG,
        REG_FRAMES_DECAP, REG_FRAMES_BYPASS, REG_DROP_MALFORMED, REG_DROP_NON_TUNNEL,
        REG_DROP_OAM, REG_DROP_UNKNOWN_VNI, REG_DROP_CRITICAL: return RESP_OKAY;
        REG_DROP_RULES:  drop_rules  = data[3:0];
        REG_OPTION_SEED: option_seed = data[23:0];
        REG_VNI_SEED0:   vni_seed0   = data[23:0];
        REG_VNI_SEED1:   vni_seed1   = data[23:0];
        REG_TABLE_DATA0: table_data[0] = data;
        REG_TABLE_DATA1: table_data[1] = data;
        REG_TABLE_DATA2: table_data[2] = data;
        REG_TABLE_CMD:   return table_command(data[9:8], data[7:0], data[16]);
        default:         return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    function bit [1:0] read_register(bit [15:0] address, output bit [31:0] data);
      data = '0;
      case ({address[15:2], 2'b00})
        REG_ID:               data = ID_VALUE;
        REG_CONFIG:           data = 32'(metadata_slots);
        REG_DROP_RULES:       data = 32'(drop_rules);
        REG_OPTION_SEED:      data = 32'(option_seed);
        REG_VNI_SEED0:        data = 32'(vni_seed0);
        REG_VNI_SEED1:        data = 32'(vni_seed1);
        REG_TABLE_DATA0:      data = table_data[0];
        REG_TABLE_DATA1:      data = table_data[1];
        REG_TABLE_DATA2:      data = table_data[2];
        REG_TABLE_CMD:        data = '0;
        REG_FRAMES_DECAP:     data = counters[COUNT_DECAP];
        REG_FRAMES_BYPASS:    data = counters[COUNT_BYPASS];
        REG_DROP_MALFORMED:   data = counters[COUNT_MALFORMED];
        REG_DROP_NON_TUNNEL:  data = counters[COUNT_NON_TUNNEL];
        REG_DROP_OAM:         data = counters[COUNT_OAM];
        REG_DROP_UNKNOWN_VNI: data = counters[COUNT_UNKNOWN_VNI];
        REG_DROP_CRITICAL:    data = counters[COUNT_CRITICAL];
        default:              return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    function bit [1:0] table_command(bit [1:0] table_select, bit [7:0] index, bit read);
      case (table_select)
        TABLE_OPTION: begin
          if (read) begin
            table_data[0] = option_bucket[index][31:0];
            table_data[1] = option_bucket[index][63:32];
            table_data[2] = option_action[index];
          end else begin
            option_bucket[index] = {table_data[1], table_data[0]};
            option_action[index] = table_data[2];
          end
        end
        TABLE_VNI0, TABLE_VNI1: begin
          if (read) begin
            table_data[0] = vni_entry[table_select - 1][index][31:0];
            table_data[1] = vni_entry[table_select - 1][index][63:32];
          end else begin
            vni_entry[table_select - 1][index] = {table_data[1], table_data[0]};
          end
        end
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    // ------------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------------

    function bit option_lookup(bit [15:0] option_class, bit [7:0] option_type,
                               output bit [3:0] first_slot, output int words);
      bit [7:0]  bucket;
      bit [31:0] way;
      bit [15:0] action;
      bucket     = table_hash({option_class, option_type}, option_seed);
      first_slot = '0;
      words      = 0;
      for (int w = 0; w < 2; w++) begin
        way    = option_bucket[bucket][32*w +: 32];
        action = option_action[bucket][16*w +: 16];
        if (way[31] && way[23:8] == option_class && way[7:0] == option_type) begin
          first_slot = action[3:0];
          words      = int'(action[5:4]) + 1;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit vni_lookup(bit [23:0] vni, output bit [31:0] context_word);
      bit [7:0]  address [2];
      bit [63:0] entry;
      address[0]   = table_hash(vni, vni_seed0);
      address[1]   = table_hash(vni, vni_seed1);
      context_word = '0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int a = 0; a < 2; a++) begin
          entry = vni_entry[bank][address[a]];
          if (entry[63] && entry[55:32] == vni) begin
            context_word = entry[31:0];
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Classification, extraction and verdict
    // ------------------------------------------------------------------------

    function frame_outcome classify(const ref frame_bytes_t frame);
      frame_outcome result;
      int           length;
      int           eth_end;
      int           network;
      int           udp;
      int           geneve;
      int           option_start;
      int           area;
      int           position;
      int           payload;
      int           ihl;
      bit [15:0]    ethertype;

      result         = new();
      result.kind    = KIND_NON_TUNNEL;
      length         = frame.size();
      eth_end        = 12;

      // Ethernet and VLAN
      if (length >= 14 && be16(frame, 12) == 16'h8100) begin
        result.vlan = 1;
        eth_end     = 16;
      end
      if (length < eth_end + 2) begin
        result.short_frame = 1;
        return finish(result, frame);
      end
      ethertype = be16(frame, eth_end);
      network   = eth_end + 2;

      // Network header
      if (ethertype == 16'h0800) begin
        if (length < network + 20) return malformed(result);
        if (frame[network][7:4] != 4 || frame[network][3:0] < 5) return finish(result, frame);
        if (frame[network+6][5] || (be16(frame, network + 6) & 16'h1FFF) != 0) begin
          result.fragment = 1;
          return finish(result, frame);
        end
        if (frame[network+9] != 17) return finish(result, frame);
        ihl     = int'(frame[network][3:0]);
        udp     = network + 4 * ihl;
        payload = int'(be16(frame, network + 2)) - 4 * ihl;
      end else if (ethertype == 16'h86DD) begin
        result.ipv6 = 1;
        if (length < network + 40) return malformed(result);
        if (frame[network][7:4] != 6 || frame[network+6] != 17) return finish(result, frame);
        udp     = network + 40;
        payload = int'(be16(frame, network + 4));
      end else begin
        return finish(result, frame);
      end

      // UDP and Geneve
      if (length < udp + 8) return malformed(result);
      if (be16(frame, udp + 2) != 16'd6081) return finish(result, frame);
      geneve = udp + 8;
      if (length < geneve + 8) return malformed(result);
      if (frame[geneve][7:6] != 0 || be16(frame, geneve + 2) != 16'h6558) return finish(result, frame);

      result.kind          = KIND_TUNNEL;
      option_start         = geneve + 8;
      area                 = 4 * int'(frame[geneve][5:0]);
      result.strip_offset  = option_start + area;
      result.oam           = frame[geneve+1][7];
      result.critical      = frame[geneve+1][6];
      result.vni           = be24(frame, geneve + 4);
      result.inner_length  = 16'(payload - 16 - area);
      if (length <= result.strip_offset) return malformed(result);

      // Option walk
      position = 0;
      while (position < area) begin
        bit [15:0] option_class;
        bit [7:0]  option_type;
        int        words;
        int        take;
        bit [3:0]  first_slot;
        int        at;
        at           = option_start + position;
        option_class = be16(frame, at);
        option_type  = frame[at+2];
        words        = int'(frame[at+3][4:0]);
        if (position + 4 + 4 * words > area) begin
          void'(malformed(result));
          result.short_frame = 0;
          return result;
        end
        result.option_count++;
        if (option_lookup(option_class, option_type, first_slot, take)) begin
          result.match_count++;
          if (words < take) take = words;
          for (int j = 0; j < take; j++) begin
            int slot;
            slot = int'(first_slot) + j;
            if (slot < metadata_slots) begin
              result.slots[slot] = {frame[at+4+4*j], frame[at+5+4*j], frame[at+6+4*j], frame[at+7+4*j]};
            end
          end
        end else if (option_type[7]) begin
          result.unmatched_critical = 1;
        end
        position += 4 + 4 * words;
      end

      result.vni_hit = vni_lookup(result.vni, result.context_word);
      return finish(result, frame);
    endfunction

    function frame_outcome malformed(frame_outcome result);
      result.short_frame = 1;
      result.kind    = KIND_MALFORMED;
      result.verdict = VERDICT_MALFORMED;
      return result;
    endfunction

    function frame_outcome finish(frame_outcome result, const ref frame_bytes_t frame);
      bit [511:0] d;

      // Verdict
      if (result.kind == KIND_NON_TUNNEL) begin
        result.verdict = drop_rules[RULE_NON_TUNNEL] ? VERDICT_NON_TUNNEL : VERDICT_PASS;
      end else if (drop_rules[RULE_OAM] && result.oam) begin
        result.verdict = VERDICT_OAM;
      end else if (drop_rules[RULE_UNKNOWN_VNI] && !result.vni_hit) begin
        result.verdict = VERDICT_UNKNOWN_VNI;
      end else if (drop_rules[RULE_CRITICAL] && result.unmatched_critical) begin
        result.verdict = VERDICT_CRITICAL;
      end else begin
        result.verdict = VERDICT_PASS;
      end

      // Descriptor
      d = '0;
      d[1] = result.vlan;
      d[2] = result.ipv6;
      d[3] = result.fragment;
      if (result.kind == KIND_TUNNEL) begin
        d[0]       = 1'b1;
        d[4]       = result.oam;
        d[5]       = result.critical;
        d[6]       = result.vni_hit;
        d[7]       = result.unmatched_critical;
        d[21:16]   = 6'(result.option_count);
        d[29:24]   = 6'(result.match_count);
        d[55:32]   = result.vni;
        d[95:64]   = result.context_word;
        d[111:96]  = result.inner_length;
        d[120:112] = 9'(result.strip_offset);
        for (int i = 0; i < SLOT_POSITIONS; i++) d[128 + 32*i +: 32] = result.slots[i];
      end
      result.descriptor = d;

      // Output bytes
      if (result.verdict == VERDICT_PASS) begin
        if (result.kind == KIND_TUNNEL) begin
          for (int k = result.strip_offset; k < frame.size(); k++) result.data.push_back(frame[k]);
        end else begin
          result.data = frame;
        end
      end
      return result;
    endfunction

    // Classify a frame at its verdict and count it
    function frame_outcome process(const ref frame_bytes_t frame);
      frame_outcome result;
      result = classify(frame);
      case (result.verdict)
        VERDICT_PASS:        counters[result.kind == KIND_TUNNEL ? COUNT_DECAP : COUNT_BYPASS]++;
        VERDICT_MALFORMED:   counters[COUNT_MALFORMED]++;
        VERDICT_NON_TUNNEL:  counters[COUNT_NON_TUNNEL]++;
        VERDICT_OAM:         counters[COUNT_OAM]++;
        VERDICT_UNKNOWN_VNI: counters[COUNT_UNKNOWN_VNI]++;
        VERDICT_CRITICAL:    counters[COUNT_CRITICAL]++;
        default: ;
      endcase
      return result;
    endfunction

  endclass

  // ==========================================================================
  // Table placement as software does it
  // ==========================================================================

  typedef struct {
    bit [15:0] option_class;
    bit [7:0]  option_type;
    bit [3:0]  first_slot;
    int        words;
  } option_rule_t;

  typedef struct {
    bit [1:0]  table_select;
    bit [7:0]  index;
    bit [31:0] data [3];
  } table_write_t;

  class table_image;
    bit [63:0] option_bucket [256];
    bit [31:0] option_action [256];
    bit [63:0] vni_entry     [2][256];
    bit        option_dirty  [256];
    bit        vni_dirty     [2][256];
    bit [23:0] option_seed = '0;
    bit [23:0] vni_seed0   = '0;
    bit [23:0] vni_seed1   = VNI_SEED1_RESET;
    int        vni_count   = 0;

    function new();
      for (int i = 0; i < 256; i++) begin
        option_bucket[i] = '0;
        option_action[i] = '0;
        option_dirty[i]  = 0;
        for (int b = 0; b < 2; b++) begin
          vni_entry[b][i] = '0;
          vni_dirty[b][i] = 0;
        end
      end
    endfunction

    // Invalidate every option rule; buckets that held one are rewritten
    function void clear_options();
      for (int i = 0; i < 256; i++) begin
        if (option_bucket[i] != '0 || option_action[i] != '0) option_dirty[i] = 1;
        option_bucket[i] = '0;
        option_action[i] = '0;
      end
    endfunction

    function int option_bucket_of(bit [15:0] option_class, bit [7:0] option_type);
      return int'(table_hash({option_class, option_type}, option_seed));
    endfunction

    // Place a rule in a free way of its bucket; 0 when the bucket is full
    function bit add_option_rule(option_rule_t rule, bit [6:0] way_reserved = '0,
                                 bit [9:0] action_reserved = '0);
      int        bucket;
      bit [31:0] way;
      bit [15:0] action;
      bucket = option_bucket_of(rule.option_class, rule.option_type);
      way    = {1'b1, way_reserved, rule.option_class, rule.option_type};
      action = {action_reserved, 2'(rule.words - 1), rule.first_slot};
      for (int w = 0; w < 2; w++) begin
        if (!option_bucket[bucket][32*w + 31]) begin
          option_bucket[bucket][32*w +: 32] = way;
          option_action[bucket][16*w +: 16] = action;
          option_dirty[bucket]              = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    function void vni_candidates(bit [23:0] vni, output int bank [4], output int index [4]);
      int a0;
      int a1;
      a0 = int'(table_hash(vni, vni_seed0));
      a1 = int'(table_hash(vni, vni_seed1));
      bank[0] = 0; index[0] = a0;
      bank[1] = 0; index[1] = a1;
      bank[2] = 1; index[2] = a0;
      bank[3] = 1; index[3] = a1;
    endfunction

    function bit holds_vni(bit [23:0] vni);
      int bank [4];
      int index [4];
      vni_candidates(vni, bank, index);
      for (int c = 0; c < 4; c++) begin
        if (vni_entry[bank[c]][index[c]][63] && vni_entry[bank[c]][index[c]][55:32] == vni) return 1;
      end
      return 0;
    endfunction

    // Cuckoo insertion over the four candidates; the table is left unchanged on failure
    function bit add_vni(bit [23:0] vni, bit [31:0] context_word, bit [6:0] reserved = '0);
      bit [63:0] saved_entry [2][256];
      bit        saved_dirty [2][256];
      bit [63:0] moving;
      int        bank [4];
      int        index [4];
      int        last_bank;
      int        last_index;

      if (holds_vni(vni)) return 0;
      saved_entry = vni_entry;
      saved_dirty = vni_dirty;
      moving      = {1'b1, reserved, vni, context_word};
      last_bank   = -1;
      last_index  = -1;
      for (int kick = 0; kick < 500; kick++) begin
        int pick;
        bit [63:0] evicted;
        vni_candidates(moving[55:32], bank, index);
        for (int c = 0; c < 4; c++) begin
          if (!vni_entry[bank[c]][index[c]][63]) begin
            vni_entry[bank[c]][index[c]] = moving;
            vni_dirty[bank[c]][index[c]] = 1;
            vni_count++;
            return 1;
          end
        end
        do begin
          pick = $urandom_range(3);
        end while (bank[pick] == last_bank && index[pick] == last_index);
        evicted                              = vni_entry[bank[pick]][index[pick]];
        vni_entry[bank[pick]][index[pick]]   = moving;
        vni_dirty[bank[pick]][index[pick]]   = 1;
        last_bank                            = bank[pick];
        last_index                           = index[pick];
        moving                               = evicted;
      end
      vni_entry = saved_entry;
      vni_dirty = saved_dirty;
      return 0;
    endfunction

    // Commands that bring the hardware tables to this image
    function void take_writes(ref table_write_t writes [$]);
      table_write_t write;
      for (int i = 0; i < 256; i++) begin
        if (option_dirty[i]) begin
          write.table_select = TABLE_OPTION;
          write.index        = 8'(i);
          write.data[0]      = option_bucket[i][31:0];
          write.data[1]      = option_bucket[i][63:32];
          write.data[2]      = option_action[i];
          writes.push_back(write);
          option_dirty[i] = 0;
        end
      end
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 256; i++) begin
          if (vni_dirty[b][i]) begin
            write.table_select = (b == 0) ? TABLE_VNI0 : TABLE_VNI1;
            write.index        = 8'(i);
            write.data[0]      = vni_entry[b][i][31:0];
            write.data[1]      = vni_entry[b][i][63:32];
            write.data[2]      = '0;
            writes.push_back(write);
            vni_dirty[b][i] = 0;
          end
        end
      end
    endfunction

  endclass

endpackage
