// ----------------------------------------------------------------------------
// option_walker.sv   Geneve option walk, two options a cycle
// ----------------------------------------------------------------------------

module option_walker
  import geneve_decap_pkg::*;
#(
  parameter int HOLD_LIMIT = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [23:0]           option_seed,

  // Beat bus
  input  logic                  beat_valid,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic                  beat_first,
  input  logic                  beat_last,

  // Header record and late verdict from the parser
  input  logic                  header_valid,
  input  logic                  header_window,
  input  logic                  header_walk,
  input  logic [6:0]            header_start_word,
  input  logic [6:0]            header_end_word,
  input  logic [5:0]            header_area_words,
  input  logic                  header_final,
  input  logic                  header_malformed,
  input  logic                  final_valid,
  input  logic                  final_window,
  input  logic                  final_malformed,

  // Table port taken by a table command this cycle
  input  logic                  table_stall,

  // VNI lookup of each window's frame far enough for its result
  input  logic [1:0]            vni_ready,

  // Input control
  output logic                  frame_start_ok,
  output logic                  walk_hold,
  output logic                  walk_hold_unseen,
  output logic [7:0]            walk_owed,

  // Lookups, in the walk cycle
  output logic [1:0]            lookup_valid,
  output logic [1:0][7:0]       lookup_hash,

  // Walked options, one cycle later
  output logic [1:0]            lane_valid,
  output logic [1:0][23:0]      lane_key,
  output logic [1:0][4:0]       lane_length,
  output logic [1:0][127:0]     lane_data,
  output logic [1:0]            lane_past_end,

  // Frame end, in the cycle after the frame's last walk
  output logic                  frame_end_valid,
  output logic                  frame_end_window
);

  // Window words are indexed by frame word w, which holds bytes 4w+2 to 4w+5.
  // Option headers lie in words 12 to 85; word 16k+15 straddles beats k and k+1.
  localparam int FIRST_WORD = 12;
  localparam int LAST_WORD  = 85;
  localparam int GROUPS     = 6;

  function automatic int word_group(input int word);
    word_group = (word + 1) / 16;
  endfunction

  function automatic int word_position(input int word);
    word_position = (word + 1) % 16;
  endfunction

  // ==========================================================================
  // Frame windows on the bus
  // ==========================================================================

  logic       assign_window;
  logic       frame_window;
  logic       bus_window;
  logic [2:0] beat_count;
  logic [2:0] beat_index;

  assign beat_index = beat_first ? 3'd0 : beat_count;
  assign bus_window = beat_first ? assign_window : frame_window;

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
  // Word fields from the bus
  // ==========================================================================

  logic [3:0][23:0] hash_seed;
  logic [15:0]      beat_tail;
  logic [15:0][31:0] bus_word;
  logic [15:0][6:0]  bus_next;
  logic [15:0][2:0]  bus_ready;
  logic [15:0][7:0]  bus_hash;

  // The seed is registered here, one copy for every four bus words, to keep
  // the fan-out off the hash path. A seed change takes effect a cycle later.
  always_ff @(posedge clk) begin
    hash_seed <= {4{option_seed}};
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beat_tail <= {beat_data[8*62 +: 8], beat_data[8*63 +: 8]};
    end
  end

  always_comb begin
    bus_word[0] = {beat_tail, beat_data[0 +: 8], beat_data[8 +: 8]};
    for (int q = 1; q < 16; q++) begin
      bus_word[q] = {beat_data[8*(4*q-2) +: 8], beat_data[8*(4*q-1) +: 8],
                     beat_data[8*(4*q) +: 8],   beat_data[8*(4*q+1) +: 8]};
    end
  end

  // Next word and the beat that completes the first four data words, both
  // as if the word were an option header
  for (genvar q = 0; q < 16; q++) begin : g_position
    logic [4:0] length;
    logic [2:0] head_words;
    logic       head_carry;

    assign length     = bus_word[q][4:0];
    assign head_words = (length > 5'd4) ? 3'd4 : length[2:0];
    assign head_carry = (5'(q) + {2'b00, head_words}) > 5'd15;

    assign bus_next[q]  = {beat_index, 4'd0} + 7'(q) + {2'b00, length};
    assign bus_ready[q] = beat_index + {2'b00, head_carry};
    assign bus_hash[q]  = table_hash(bus_word[q][31:8], hash_seed[q / 4]);
  end

  // ==========================================================================
  // Window storage
  // ==========================================================================

  logic [1:0][GROUPS-1:0] group_write;
  logic [1:0][GROUPS-1:0] group_clk;

  logic [31:0] store_word  [2][FIRST_WORD:LAST_WORD];
  logic [6:0]  store_next  [2][FIRST_WORD:LAST_WORD];
  logic [7:0]  store_hash  [2][FIRST_WORD:LAST_WORD];

  for (genvar x = 0; x < 2; x++) begin : g_window
    for (genvar k = 0; k < GROUPS; k++) begin : g_group
      assign group_write[x][k] = beat_valid && (bus_window == 1'(x)) && (beat_index == 3'(k));

      clock_gate u_gate (
        .clk        (clk),
        .enable     (group_write[x][k]),
        .test_enable(scan_en),
        .gated_clk  (group_clk[x][k])
      );
    end

    for (genvar w = FIRST_WORD; w <= LAST_WORD; w++) begin : g_word
      localparam int GROUP    = word_group(w);
      localparam int POSITION = word_position(w);

      logic [31:0] word_q;
      logic [6:0]  next_q;
      logic [7:0]  hash_q;

      always_ff @(posedge group_clk[x][GROUP]) begin
        word_q <= bus_word[POSITION];
        next_q <= bus_next[POSITION];
        hash_q <= bus_hash[POSITION];
      end

      assign store_word[x][w] = word_q;
      assign store_next[x][w] = next_q;
      assign store_hash[x][w] = hash_q;
    end
  end

  // ==========================================================================
  // Window records
  // ==========================================================================

  logic [1:0]                       record_valid;
  logic [1:0]                       parsed;
  logic [1:0]                       walk_ok;
  logic [1:0]                       walk_done;
  logic [1:0]                       final_known;
  logic [1:0]                       final_bad;
  logic [1:0]                       ended;
  logic [1:0][2:0]                  beats;
  logic [1:0][6:0]                  end_word;
  logic [1:0][LAST_WORD:FIRST_WORD] place;
  logic [1:0][LAST_WORD:FIRST_WORD] place_copy;

  logic [1:0]                       new_frame;
  logic [1:0]                       frame_beat;
  logic [1:0]                       header_here;
  logic [1:0]                       final_here;
  logic [1:0]                       complete;
  logic [1:0]                       closing;
  logic [1:0]                       walking;
  logic [1:0]                       walk_last;
  logic [1:0]                       both_go;
  logic [1:0]                       walk_ok_next;
  logic [1:0]                       ended_next;
  logic [1:0][2:0]                  beats_next;
  logic [1:0][6:0]                  end_word_next;
  logic [1:0][LAST_WORD:FIRST_WORD] place_two;
  logic [LAST_WORD:FIRST_WORD]      start_place;

  logic                             active;
  logic                             frame_done;

  always_comb begin
    for (int w = FIRST_WORD; w <= LAST_WORD; w++) begin
      start_place[w] = (header_start_word == 7'(w));
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_record
    assign new_frame[x]   = beat_valid && beat_first && (bus_window == 1'(x));
    assign frame_beat[x]  = beat_valid && (bus_window == 1'(x));
    assign header_here[x] = header_valid && (header_window == 1'(x));
    assign final_here[x]  = final_valid && (final_window == 1'(x));
    assign closing[x]     = frame_done && (active == 1'(x));

    // A frame closes from registers alone, in the cycle after its last walk
    assign complete[x] = record_valid[x] && parsed[x] && final_known[x] && vni_ready[x]
                      && (walk_done[x] || !walk_ok[x] || final_bad[x]);

    always_comb begin
      walk_ok_next[x]  = walk_ok[x];
      ended_next[x]    = ended[x];
      beats_next[x]    = beats[x];
      end_word_next[x] = end_word[x];
      if (new_frame[x]) begin
        walk_ok_next[x] = 1'b0;
        ended_next[x]   = beat_last;
        beats_next[x]   = 3'd1;
      end else if (frame_beat[x]) begin
        ended_next[x] = ended[x] || beat_last;
        if (beats[x] != 3'd7) begin
          beats_next[x] = beats[x] + 3'd1;
        end
      end
      if (header_here[x]) begin
        walk_ok_next[x]  = header_walk;
        end_word_next[x] = header_end_word;
      end
    end

    // A new frame may take the window in the cycle that closes the old one
    always_ff @(posedge clk) begin
      if (rst) begin
        record_valid[x] <= 1'b0;
        parsed[x]       <= 1'b0;
        walk_ok[x]      <= 1'b0;
        walk_done[x]    <= 1'b0;
        final_known[x]  <= 1'b0;
        final_bad[x]    <= 1'b0;
        ended[x]        <= 1'b0;
        beats[x]        <= 3'd0;
        end_word[x]     <= 7'd0;
        place[x]        <= '0;
        place_copy[x]   <= '0;
      end else begin
        walk_ok[x]  <= walk_ok_next[x];
        ended[x]    <= ended_next[x];
        beats[x]    <= beats_next[x];
        end_word[x] <= end_word_next[x];
        if (new_frame[x]) begin
          record_valid[x] <= 1'b1;
          parsed[x]       <= 1'b0;
          walk_done[x]    <= 1'b0;
          final_known[x]  <= 1'b0;
          final_bad[x]    <= 1'b0;
        end else if (closing[x]) begin
          record_valid[x] <= 1'b0;
          parsed[x]       <= 1'b0;
        end
        if (header_here[x]) begin
          parsed[x]      <= 1'b1;
          walk_done[x]   <= (header_end_word == header_start_word);
          final_known[x] <= header_final;
          final_bad[x]   <= header_malformed;
        end else if (walking[x]) begin
          walk_done[x] <= walk_last[x];
        end
        if (final_here[x]) begin
          final_known[x] <= 1'b1;
          final_bad[x]   <= final_malformed;
        end

        // The parser's start word belongs to this window's frame from its
        // first beat to its header, so the position follows it until the
        // header is in. That keeps the parser's timing off these flops.
        if (!parsed[x]) begin
          place[x]      <= start_place;
          place_copy[x] <= start_place;
        end else if (walking[x]) begin
          place[x]      <= place_two[x];
          place_copy[x] <= place_two[x];
        end
      end
    end
  end

  // ==========================================================================
  // Walkable words
  // ==========================================================================

  // A word can be walked once it and its first data words are in the window,
  // or once the frame has ended. The option end and the parser's verdict are
  // left out, so that the late header fields stay off these 148 flops. The
  // walk stops at the option end through the last bits, and a frame without
  // a walk through walk_ok. A closed window keeps these bits until its next
  // frame starts, because nothing walks a window without a record.
  logic [1:0][LAST_WORD:FIRST_WORD] go;
  logic [1:0][LAST_WORD:FIRST_WORD] last;

  for (genvar x = 0; x < 2; x++) begin : g_go
    for (genvar w = FIRST_WORD; w <= LAST_WORD; w++) begin : g_word
      localparam int GROUP    = word_group(w);
      localparam int POSITION = word_position(w);

      logic [4:0] stored_length;
      logic [2:0] stored_words;
      logic [2:0] stored_ready;
      logic [2:0] ready_next;
      logic       written_next;
      logic       go_next;

      // Beat that completes a stored word's first data words
      assign stored_length = store_word[x][w][4:0];
      assign stored_words  = (stored_length > 5'd4) ? 3'd4 : stored_length[2:0];
      assign stored_ready  = 3'((7'(w) + {4'd0, stored_words} + 7'd1) >> 4);

      assign ready_next   = group_write[x][GROUP] ? bus_ready[POSITION] : stored_ready;
      assign written_next = (3'(GROUP) < beats_next[x]);
      assign go_next      = written_next && (ended_next[x] || (ready_next < beats_next[x]));

      always_ff @(posedge clk) begin
        if (rst) begin
          go[x][w] <= 1'b0;
        end else begin
          go[x][w] <= go_next;
        end
      end

      // A word is last when its option reaches the option end or runs past it
      assign last[x][w] = (store_next[x][w] >= end_word[x]);
    end
  end

  // ==========================================================================
  // Walk loop
  // ==========================================================================

  // Each window's position is one-hot over the header words, so that neither
  // step of a cycle has a decoder in it. A step moves the position by the
  // word's length, taken from its high and low decoded bits, and a word that
  // cannot be walked holds it. An option that ends past the window sets the
  // walk done, so a position outside the window is never walked.
  logic [1:0][LAST_WORD:FIRST_WORD] place_one;
  logic [1:0]                       first_go;
  logic [1:0]                       second_go;
  logic [1:0][7:0]                  first_hash;
  logic [1:0][7:0]                  second_hash;
  logic [1:0][6:0]                  first_position;
  logic [1:0][4:0]                  first_length;
  logic [1:0][6:0]                  second_position;
  logic                             walk_window;
  logic                             walk_enable;

  for (genvar x = 0; x < 2; x++) begin : g_chain
    logic [LAST_WORD:FIRST_WORD][3:0] length_high;
    logic [LAST_WORD:FIRST_WORD][7:0] length_low;
    logic [LAST_WORD:FIRST_WORD][3:0] place_moves;
    logic [LAST_WORD:FIRST_WORD][3:0] place_one_moves;
    logic                             first_last;
    logic                             second_last;

    always_comb begin
      for (int w = FIRST_WORD; w <= LAST_WORD; w++) begin
        for (int h = 0; h < 4; h++) begin
          length_high[w][h] = (store_word[x][w][4:3] == 2'(h));
        end
        for (int l = 0; l < 8; l++) begin
          length_low[w][l] = (store_word[x][w][2:0] == 3'(l));
        end
      end
    end

    // First step
    always_comb begin
      for (int w = FIRST_WORD; w <= LAST_WORD; w++) begin
        for (int h = 0; h < 4; h++) begin
          place_moves[w][h] = place[x][w] && go[x][w] && length_high[w][h];
        end
      end
      for (int v = FIRST_WORD; v <= LAST_WORD; v++) begin
        place_one[x][v] = place[x][v] && !go[x][v];
        for (int w = v - 32; w < v; w++) begin
          if (w >= FIRST_WORD) begin
            place_one[x][v] = place_one[x][v] || (place_moves[w][(v - w - 1) / 8] && length_low[w][(v - w - 1) % 8]);
          end
        end
      end
    end

    // Second step
    always_comb begin
      for (int w = FIRST_WORD; w <= LAST_WORD; w++) begin
        for (int h = 0; h < 4; h++) begin
          place_one_moves[w][h] = place_one[x][w] && go[x][w] && length_high[w][h];
        end
      end
      for (int v = FIRST_WORD; v <= LAST_WORD; v++) begin
        place_two[x][v] = place_one[x][v] && !go[x][v];
        for (int w = v - 32; w < v; w++) begin
          if (w >= FIRST_WORD) begin
            place_two[x][v] = place_two[x][v] || (place_one_moves[w][(v - w - 1) / 8] && length_low[w][(v - w - 1) % 8]);
          end
        end
      end
    end

    // Flags and hashes at both positions. The first hash is taken from the
    // copy of the position, to keep the loop's own flops lightly loaded.
    always_comb begin
      first_last     = 1'b0;
      second_last    = 1'b0;
      first_go[x]    = 1'b0;
      second_go[x]   = 1'b0;
      first_hash[x]  = 8'd0;
      second_hash[x] = 8'd0;
      for (int w = FIRST_WORD; w <= LAST_WORD; w++) begin
        first_last     = first_last || (place[x][w] && last[x][w]);
        second_last    = second_last || (place_one[x][w] && go[x][w] && last[x][w]);
        first_go[x]    = first_go[x] || (place[x][w] && go[x][w]);
        second_go[x]   = second_go[x] || (place_one[x][w] && go[x][w]);
        first_hash[x]  = first_hash[x] | ({8{place_copy[x][w]}} & store_hash[x][w]);
        second_hash[x] = second_hash[x] | ({8{place_one[x][w]}} & store_hash[x][w]);
      end
    end

    // Positions of both lanes, for the data words and the input hold
    always_comb begin
      first_position[x] = 7'd0;
      first_length[x]   = 5'd0;
      for (int w = FIRST_WORD; w <= LAST_WORD; w++) begin
        first_position[x] = first_position[x] | ({7{place_copy[x][w]}} & 7'(w));
        first_length[x]   = first_length[x] | ({5{place_copy[x][w]}} & store_word[x][w][4:0]);
      end
    end

    assign second_position[x] = first_position[x] + 7'd1 + {2'b00, first_length[x]};

    // The second option is walked only if the first one ends before the
    // option end, and its last flag counts only if it can be walked
    assign both_go[x]   = first_go[x] && second_go[x] && !first_last;
    assign walking[x]   = walk_enable && (walk_window == 1'(x));
    assign walk_last[x] = first_go[x] && (first_last || second_last);
  end

  // The closing cycle already walks the other window
  assign frame_done  = complete[active];
  assign walk_window = frame_done ? !active : active;
  assign walk_enable = record_valid[walk_window] && parsed[walk_window] && walk_ok[walk_window]
                    && !walk_done[walk_window] && !table_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (frame_done) begin
      active <= !active;
    end
  end

  assign frame_end_valid  = frame_done;
  assign frame_end_window = active;

  // ==========================================================================
  // Lookups
  // ==========================================================================

  // The table enables are kept off the walk loop: both lanes read while any
  // window has a parsed frame, and a read that walks nothing is ignored.
  // The enable then meets the table's setup from registers.
  logic [1:0] walk_lane;
  logic       lookup_read;

  assign walk_lane[0] = walk_enable && first_go[walk_window];
  assign walk_lane[1] = walk_enable && both_go[walk_window];
  assign lookup_read  = |(record_valid & parsed);

  assign lookup_valid    = {2{lookup_read}};
  assign lookup_hash[0]  = first_hash[walk_window];
  assign lookup_hash[1]  = second_hash[walk_window];

  // ==========================================================================
  // Option fields and data words
  // ==========================================================================

  // Five-word rows from the header on, read while the window still holds them.
  // A row lies in two aligned four-word blocks, which are selected first and
  // then shifted by the pointer's low bits. The window, block and shift
  // selects are decoded in the walk cycle and held in copies that drive 16 or
  // 32 bits each, because one register would drive up to 256.
  localparam int FIRST_BLOCK = FIRST_WORD / 4;
  localparam int LAST_BLOCK  = LAST_WORD / 4;
  localparam int COPIES      = 8;

  logic [1:0]                                            walked;
  logic [1:0][6:0]                                       walked_pointer;
  logic [6:0]                                            walked_end;
  logic [LAST_WORD:FIRST_WORD][1:0]                      walked_window;
  logic [1:0][COPIES-1:0][LAST_BLOCK:FIRST_BLOCK]        walked_block;
  logic [1:0][4:0][3:0]                                  walked_shift;
  logic [LAST_BLOCK+1:FIRST_BLOCK][3:0][31:0]            block;
  logic [1:0][7:0][31:0]                                 pair;
  logic [1:0][4:0][31:0]                                 row;
  logic [1:0][6:0]                                       lane_position;

  assign lane_position[0] = first_position[walk_window];
  assign lane_position[1] = second_position[walk_window];

  always_ff @(posedge clk) begin
    if (rst) begin
      walked <= 2'b00;
    end else begin
      walked <= walk_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_lane[0]) begin
      walked_pointer <= lane_position;
      walked_end     <= end_word[walk_window];
      walked_window  <= {(2 * (LAST_WORD - FIRST_WORD + 1)){walk_window}};
      for (int lane = 0; lane < 2; lane++) begin
        for (int c = 0; c < COPIES; c++) begin
          for (int b = FIRST_BLOCK; b <= LAST_BLOCK; b++) begin
            walked_block[lane][c][b] <= (lane_position[lane][6:2] == 5'(b));
          end
        end
        for (int j = 0; j < 5; j++) begin
          for (int r = 0; r < 4; r++) begin
            walked_shift[lane][j][r] <= (lane_position[lane][1:0] == 2'(r));
          end
        end
      end
    end
  end

  always_comb begin
    block = '0;
    for (int w = FIRST_WORD; w <= LAST_WORD; w++) begin
      for (int h = 0; h < 2; h++) begin
        block[w / 4][w % 4][16*h +: 16] = walked_window[w][h] ? store_word[1][w][16*h +: 16] : store_word[0][w][16*h +: 16];
      end
    end
  end

  always_comb begin
    pair = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int b = FIRST_BLOCK; b <= LAST_BLOCK; b++) begin
        for (int i = 0; i < 8; i++) begin
          pair[lane][i] = pair[lane][i] | ({32{walked_block[lane][i][b]}} & (i < 4 ? block[b][i % 4] : block[b + 1][i % 4]));
        end
      end
    end
  end

  always_comb begin
    row = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int j = 0; j < 5; j++) begin
        for (int r = 0; r < 4; r++) begin
          row[lane][j] = row[lane][j] | ({32{walked_shift[lane][j][r]}} & pair[lane][j + r]);
        end
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0] option_next;

    assign option_next = {1'b0, walked_pointer[lane]} + 8'd1 + {3'd0, row[lane][0][4:0]};

    assign lane_valid[lane]    = walked[lane];
    assign lane_key[lane]      = row[lane][0][31:8];
    assign lane_length[lane]   = row[lane][0][4:0];
    assign lane_data[lane]     = {row[lane][4], row[lane][3], row[lane][2], row[lane][1]};
    assign lane_past_end[lane] = option_next > {1'b0, walked_end};
  end

  // ==========================================================================
  // Input hold
  // ==========================================================================

  // Each window has a scout that counts the option headers of its frame a
  // whole beat a cycle, from the header cycle on. Every beat gets a table of
  // header counts while it is on the bus, and the scout takes the count and
  // the next header from that table a cycle later, at the word where it
  // entered the beat. The scout thus stays on the last beat that has arrived,
  // and no arrived word is owed as an option. The walk owes the options that
  // the scout has counted and the walk has not taken. A frame whose header
  // is not yet in owes one option a word that has arrived.
  logic [1:0][6:0]  scout_position;
  logic [1:0][5:0]  scout_count;
  logic [1:0][1:0]  scout_walked;
  logic [1:0][5:0]  scout_left;
  logic [1:0]       scout_here;
  logic [1:0][4:0]  scout_step_count;
  logic [1:0][3:0]  scout_after;
  logic [1:0][6:0]  scout_exit;
  logic             walked_from;
  logic [2:0]       previous_index;
  logic [1:0]       previous_beat;
  logic             previous_clk;
  logic [1:0][7:0]  owed_options;
  logic [1:0][7:0]  owed_cycles;
  logic [7:0]       owed_older;
  logic [7:0]       owed_total;

  // Every bus word is taken as an option header, and its next offset is
  // followed through the beat by doubling the links four times. A link stays
  // inside while it points below the beat's end and below its frame's option
  // end, so each word gets the count of headers from it to the first link
  // outside, and that link. The option end arrives with the second beat, so
  // the first beat is counted to its own end. Links inside the beat are kept
  // one-hot, so that a step is a single AND-OR level of selects.
  logic [6:0]  bus_end;
  logic [15:0] bus_inside;

  // Select of the linked word's entry by a one-hot link
  function automatic logic [15:0] linked_target(input logic [15:0] link, input logic [15:0][15:0] target);
    linked_target = '0;
    for (int t = 0; t < 16; t++) begin
      linked_target = linked_target | ({16{link[t]}} & target[t]);
    end
  endfunction

  function automatic logic [3:0] linked_after(input logic [15:0] link, input logic [15:0][3:0] after);
    linked_after = '0;
    for (int t = 0; t < 16; t++) begin
      linked_after = linked_after | ({4{link[t]}} & after[t]);
    end
  endfunction

  function automatic logic [6:0] linked_exit(input logic [15:0] link, input logic [15:0][6:0] exit_word);
    linked_exit = '0;
    for (int t = 0; t < 16; t++) begin
      linked_exit = linked_exit | ({7{link[t]}} & exit_word[t]);
    end
  endfunction

  assign bus_end = (beat_index == 3'd0) ? 7'd127 : end_word[bus_window];

  // Bus word p holds frame word 16k - 1 + p, which lies below the option end
  // exactly when 16k + p does not exceed it. The second beat compares the
  // parser's area length instead of its option end, to keep the adder off
  // this path. Its words below the start word then read as outside, but no
  // count starts there.
  for (genvar p = 0; p < 16; p++) begin : g_bus_inside
    logic second_inside;
    logic later_inside;

    assign second_inside = (7'(16 + p) - header_start_word) <= {1'b0, header_area_words};
    assign later_inside  = {beat_index, 4'(p)} <= bus_end;
    assign bus_inside[p] = (beat_index == 3'd1) ? second_inside : later_inside;
  end

  // A word's after count is the number of headers that follow its own. A
  // link that is still inside after step j - 1 has SPAN headers behind it,
  // so step j adds SPAN to a count below SPAN, which is a set bit rather
  // than an adder.
  for (genvar j = 0; j < 5; j++) begin : g_count
    logic [15:0][15:0] target;
    logic [15:0][3:0]  after;
    logic [15:0][6:0]  exit_word;

    if (j == 0) begin : g_start
      for (genvar q = 0; q < 16; q++) begin : g_word
        for (genvar p = 0; p < 16; p++) begin : g_target
          assign target[q][p] = (p > q) && (bus_word[q][4:0] == 5'(p - q - 1)) && bus_inside[p];
        end

        assign after[q]     = 4'd0;
        assign exit_word[q] = bus_next[q];
      end
    end else begin : g_step
      localparam int SPAN = 1 << (j - 1);

      for (genvar q = 0; q < 16; q++) begin : g_word
        logic [15:0] link;
        logic        linked;

        assign link         = g_count[j-1].target[q];
        assign linked       = |link;
        assign target[q]    = linked_target(link, g_count[j-1].target);
        assign after[q]     = linked ? (linked_after(link, g_count[j-1].after) | 4'(SPAN)) : g_count[j-1].after[q];
        assign exit_word[q] = linked ? linked_exit(link, g_count[j-1].exit_word) : g_count[j-1].exit_word[q];
      end
    end
  end

  // Previous beat on the bus. Its table is kept by the low bits of each
  // frame word, which the scout reads from its position without an adder.
  logic [15:0][3:0] previous_after;
  logic [15:0][6:0] previous_exit;

  clock_gate u_previous_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    for (int w = 0; w < 16; w++) begin
      previous_after[w] <= g_count[4].after[(w + 1) % 16];
      previous_exit[w]  <= g_count[4].exit_word[(w + 1) % 16];
    end
    previous_index <= beat_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_beat <= 2'b00;
    end else if (beat_valid) begin
      previous_beat <= frame_beat;
    end
  end

  // The scout's word lies in the previous beat, or in a beat that has not yet
  // arrived, from the header cycle on. The header comes with the second
  // beat, or a cycle after a lone first beat, so the start word is then in
  // the previous beat or later. A step moves the scout past the previous
  // beat, and the next beat becomes the previous one in the cycle after it
  // arrives.
  for (genvar x = 0; x < 2; x++) begin : g_scout
    logic                           running;
    logic [6:0]                     at_word;
    logic [6:0]                     stop_word;
    logic [3:0]                     at_group;
    logic                           at_previous;
    logic                           step;
    logic [FIRST_WORD+2:FIRST_WORD] opening;
    logic [4:0]                     opening_count;

    // Before its header a window starts from the parser's start word, and it
    // moves only in the header cycle. The selects are registers, so that the
    // late header valid only enables the step.
    assign running     = header_here[x] || (parsed[x] && walk_ok[x]);
    assign at_word     = parsed[x] ? scout_position[x] : header_start_word;
    assign stop_word   = parsed[x] ? end_word[x] : header_end_word;
    assign at_group    = 4'(({1'b0, at_word} + 8'd1) >> 4);
    assign at_previous = previous_beat[x] && (at_group == {1'b0, previous_index});
    assign step        = running && (at_word < stop_word) && at_previous;

    // The first beat is stepped in the header cycle. It holds at most three
    // option words, which are followed here from the window so that the
    // count stops at the option end.
    always_comb begin
      opening[FIRST_WORD]     = (at_word == 7'(FIRST_WORD));
      opening[FIRST_WORD + 1] = (at_word == 7'(FIRST_WORD + 1))
                             || (opening[FIRST_WORD] && (store_next[x][FIRST_WORD] == 7'(FIRST_WORD + 1)));
      opening[FIRST_WORD + 2] = (at_word == 7'(FIRST_WORD + 2))
                             || (opening[FIRST_WORD] && (store_next[x][FIRST_WORD] == 7'(FIRST_WORD + 2)))
                             || (opening[FIRST_WORD + 1] && (store_next[x][FIRST_WORD + 1] == 7'(FIRST_WORD + 2)));
      opening_count = 5'd0;
      for (int w = FIRST_WORD; w <= FIRST_WORD + 2; w++) begin
        opening_count = opening_count + 5'(opening[w] && (7'(w) < stop_word));
      end
    end

    assign scout_step_count[x] = (previous_index == 3'd0) ? opening_count : 5'(previous_after[at_word[3:0]]) + 5'd1;
    assign scout_exit[x]       = previous_exit[at_word[3:0]];

    // The owed count reads the table alone, because a parsed window's scout
    // has left the first beat
    assign scout_here[x]  = parsed[x] && at_previous && (scout_position[x] < end_word[x]);
    assign scout_after[x] = previous_after[scout_position[x][3:0]];

    // Walked options are taken from the walk's registers, a cycle late, so
    // that the count stays off the walk loop
    assign scout_walked[x] = (walked_from == 1'(x)) ? ({1'b0, walked[0]} + {1'b0, walked[1]}) : 2'd0;
    assign scout_left[x]   = (scout_count[x] < 6'(scout_walked[x])) ? 6'd0 : scout_count[x] - 6'(scout_walked[x]);

    always_ff @(posedge clk) begin
      if (rst) begin
        scout_position[x] <= 7'd0;
        scout_count[x]    <= 6'd0;
      end else if (new_frame[x]) begin
        scout_count[x] <= 6'd0;
      end else if (step) begin
        scout_count[x]    <= scout_left[x] + 6'(scout_step_count[x]);
        scout_position[x] <= scout_exit[x];
      end else begin
        scout_count[x]    <= scout_left[x];
        scout_position[x] <= at_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walked_from <= 1'b0;
    end else begin
      walked_from <= walk_window;
    end
  end

  // Owed options of each window. Beats of the option area that are still to
  // come are owed two options each, as at line rate, because only the frame
  // directly ahead of a new frame start can have such beats. They are counted
  // from the beat of the next header that the scout knows of, because an
  // option that spans whole beats leaves no header in them. The scout's step
  // of this cycle is owed at once, and the count goes on from its next header.
  for (genvar x = 0; x < 2; x++) begin : g_owed
    logic       owing;
    logic [6:0] arrived_end;
    logic [6:0] from_word;
    logic [3:0] from_group;
    logic [3:0] start_group;
    logic [4:0] stepped;
    logic [6:0] words;
    logic [3:0] coming;

    // A window with a record holds at least one beat, so the words that have
    // arrived never count below word 15
    assign owing       = record_valid[x] && !walk_done[x] && (walk_ok[x] || !parsed[x]);
    assign arrived_end = {beats[x], 4'd0} - 7'd1;
    assign stepped     = scout_here[x] ? {1'b0, scout_after[x]} + 5'd1 : 5'd0;
    assign from_word   = scout_here[x] ? scout_exit[x] : scout_position[x];
    assign from_group  = 4'(({1'b0, from_word} + 8'd1) >> 4);
    assign start_group = (from_word < arrived_end) ? {1'b0, beats[x]} : from_group;

    always_comb begin
      words  = 7'd0;
      coming = 4'd0;
      if (parsed[x]) begin
        if (!ended[x] && (end_word[x] > arrived_end) && (from_word < end_word[x])) begin
          coming = 4'(end_word[x] >> 4) - start_group + 4'd1;
        end
      end else begin
        words = arrived_end - 7'(FIRST_WORD);
      end
    end

    assign owed_options[x] = owing ? ({2'b00, scout_left[x]} + {3'd0, stepped} + {1'b0, words} + {3'd0, coming, 1'b0}) : 8'd0;
  end

  // Each window's options are walked two a cycle
  for (genvar x = 0; x < 2; x++) begin : g_cycles
    assign owed_cycles[x] = (owed_options[x] + 8'd1) >> 1;
  end

  // A hold acts on a frame start two cycles later. The next frame to reach
  // the bus takes the window assign_window, whose frame is the older one.
  // Where the frame ahead of the start is already in a window, the older
  // frame must be walked within HOLD_LIMIT cycles, so that it closes as the
  // new frame reaches the bus, and both within HOLD_LIMIT + 2, so that the
  // walk is free when the new frame is parsed. Where the frame ahead is not
  // yet in a window, it will take assign_window, and both frames must be
  // walked within HOLD_LIMIT cycles.
  assign owed_older = owed_cycles[assign_window];
  assign owed_total = owed_cycles[0] + owed_cycles[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_hold        <= 1'b0;
      walk_hold_unseen <= 1'b0;
      walk_owed        <= '0;
    end else begin
      walk_hold        <= (owed_older > 8'(HOLD_LIMIT)) || (owed_total > 8'(HOLD_LIMIT + 2));
      walk_hold_unseen <= owed_total > 8'(HOLD_LIMIT);
      walk_owed        <= owed_total;
    end
  end

  assign frame_start_ok = !record_valid[assign_window] || closing[assign_window];

endmodule
