// ----------------------------------------------------------------------------
// geneve_decap_pkg.sv   Shared types and constants of geneve_decap
// ----------------------------------------------------------------------------

package geneve_decap_pkg;

  // Sizes
  localparam int BEAT_BYTES    = 64;
  localparam int BEAT_BITS     = 512;
  localparam int SLOT_POSITIONS = 12;
  localparam int SLOT_BITS     = 32;

  // Frame result, one per frame, from the front end to frame control
  typedef struct packed {
    logic                                malformed;
    logic                                tunnel;
    logic                                vlan;
    logic                                ipv6;
    logic                                fragment;
    logic                                oam;
    logic                                critical;
    logic                                vni_hit;
    logic                                unmatched_critical;
    logic [5:0]                          option_count;
    logic [5:0]                          match_count;
    logic [23:0]                         vni;
    logic [31:0]                         context_word;
    logic [15:0]                         inner_length;
    logic [8:0]                          strip_offset;
    logic [SLOT_POSITIONS*SLOT_BITS-1:0] slots;
  } frame_result_t;

  // Descriptor fields
  localparam int DESC_TUNNEL             = 0;
  localparam int DESC_VLAN               = 1;
  localparam int DESC_IPV6               = 2;
  localparam int DESC_FRAGMENT           = 3;
  localparam int DESC_OAM                = 4;
  localparam int DESC_CRITICAL           = 5;
  localparam int DESC_VNI_HIT            = 6;
  localparam int DESC_UNMATCHED_CRITICAL = 7;
  localparam int DESC_ABORTED            = 8;
  localparam int DESC_OPTION_COUNT       = 16;
  localparam int DESC_MATCH_COUNT        = 24;
  localparam int DESC_VNI                = 32;
  localparam int DESC_CONTEXT            = 64;
  localparam int DESC_INNER_LENGTH       = 96;
  localparam int DESC_STRIP_OFFSET       = 112;
  localparam int DESC_SLOTS              = 128;

  // Drop rule bits
  localparam int RULE_NON_TUNNEL  = 0;
  localparam int RULE_OAM         = 1;
  localparam int RULE_UNKNOWN_VNI = 2;
  localparam int RULE_CRITICAL    = 3;

  // Register addresses
  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG           = 16'h0004;
  localparam logic [15:0] ADDR_DROP_RULES       = 16'h0010;
  localparam logic [15:0] ADDR_OPTION_SEED      = 16'h0014;
  localparam logic [15:0] ADDR_VNI_SEED0        = 16'h0018;
  localparam logic [15:0] ADDR_VNI_SEED1        = 16'h001C;
  localparam logic [15:0] ADDR_TABLE_DATA0      = 16'h0020;
  localparam logic [15:0] ADDR_TABLE_DATA1      = 16'h0024;
  localparam logic [15:0] ADDR_TABLE_DATA2      = 16'h0028;
  localparam logic [15:0] ADDR_TABLE_CMD        = 16'h002C;
  localparam logic [15:0] ADDR_FRAMES_DECAP     = 16'h0100;
  localparam logic [15:0] ADDR_FRAMES_BYPASS    = 16'h0104;
  localparam logic [15:0] ADDR_DROP_MALFORMED   = 16'h0108;
  localparam logic [15:0] ADDR_DROP_NON_TUNNEL  = 16'h010C;
  localparam logic [15:0] ADDR_DROP_OAM         = 16'h0110;
  localparam logic [15:0] ADDR_DROP_UNKNOWN_VNI = 16'h0114;
  localparam logic [15:0] ADDR_DROP_CRITICAL    = 16'h0118;

  localparam logic [31:0] ID_VALUE         = 32'h4744_0100;
  localparam logic [23:0] VNI_SEED1_RESET  = 24'h9E_3779;

  // Table selects of TABLE_CMD
  localparam logic [1:0] TABLE_OPTION = 2'd0;
  localparam logic [1:0] TABLE_VNI0   = 2'd1;
  localparam logic [1:0] TABLE_VNI1   = 2'd2;

  // Counter indices, in address order
  localparam int COUNT_DECAP       = 0;
  localparam int COUNT_BYPASS      = 1;
  localparam int COUNT_MALFORMED   = 2;
  localparam int COUNT_NON_TUNNEL  = 3;
  localparam int COUNT_OAM         = 4;
  localparam int COUNT_UNKNOWN_VNI = 5;
  localparam int COUNT_CRITICAL    = 6;
  localparam int COUNTERS          = 7;

  // Table hash. The sum of the key and its rotation is built as a prefix
  // adder, because synthesis maps a plain 24-bit sum to a ripple chain.
  function automatic logic [7:0] table_hash(input logic [23:0] key, input logic [23:0] seed);
    logic [23:0] mixed;
    logic [23:0] rotated;
    logic [23:0] propagate;
    logic [23:0] generate_all;
    logic [23:0] propagate_all;
    logic [23:0] summed;

    mixed         = key ^ seed;
    rotated       = {mixed[16:0], mixed[23:17]};
    propagate     = mixed ^ rotated;
    generate_all  = mixed & rotated;
    propagate_all = propagate;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int i = 23; i >= span; i--) begin
        generate_all[i]  = generate_all[i] | (propagate_all[i] & generate_all[i - span]);
        propagate_all[i] = propagate_all[i] & propagate_all[i - span];
      end
    end

    summed = propagate ^ {generate_all[22:0], 1'b0};
    table_hash = summed[7:0] ^ summed[15:8] ^ summed[23:16];
  endfunction

endpackage
