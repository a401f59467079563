// Reference model of the posting index builder, written from the interface specification.
package pib_model_pkg;

  // SIZES
  localparam int SEED_BITS   = 1216;
  localparam int SEED_WORDS  = 38;
  localparam int SLICES      = 8;
  localparam int BUCKETS     = 256;
  localparam int STASH_SLOTS = 8;
  localparam int MAX_KEYS    = 128;
  localparam int MAX_BLOCKS  = 128;
  localparam int MAX_OFFSETS = 1024;
  localparam int BLOCK_OFFS  = 8;
  localparam int DROP_MAX    = 65535;

  // TRAILER FLAGS, bit positions within the 4-bit flag field (word bits 51:48)
  localparam int FLAG_KEY_LIMIT  = 0;
  localparam int FLAG_OFFSET     = 1;
  localparam int FLAG_NO_SLOT    = 2;
  localparam int FLAG_QUEUE_FULL = 3;

  // Posting words are {last, hdr, data[127:0]}.
  typedef logic [129:0] post_word_t;
  typedef post_word_t   post_stream_t[$];
  typedef logic [31:0]  offset_list_t[$];

  // HASH AND SEED

  function automatic logic [31:0] xorshift32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [SEED_BITS-1:0] default_seed();
    logic [SEED_BITS-1:0] seed;
    logic [31:0]          x;
    x = 32'h9E3779B9;
    for (int w = 0; w < SEED_WORDS; w++) begin
      x = xorshift32(x);
      seed[32*w +: 32] = x;
    end
    return seed;
  endfunction

  function automatic logic [18:0] hash(input logic [63:0] key, input logic [SEED_BITS-1:0] seed);
    logic [18:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      if (key[i]) result = result ^ seed[19*i +: 19];
    end
    return result;
  endfunction

  // WORD FORMATS

  function automatic post_word_t header_word(input logic [63:0] key, input int count, input bit cut);
    logic [127:0] data;
    data         = '0;
    data[63:0]   = key;
    data[74:64]  = 11'(count);
    data[96]     = cut;
    return {1'b0, 1'b1, data};
  endfunction

  function automatic post_word_t end_word(input int keys, input int offsets, input int drops,
                                          input logic [3:0] flags, input bit reset_flag);
    logic [127:0] data;
    data        = '0;
    data[15:0]  = 16'(keys);
    data[31:16] = 16'(offsets);
    data[47:32] = (drops > DROP_MAX) ? 16'hFFFF : 16'(drops);
    data[51:48] = flags;
    data[52]    = reset_flag;
    return {1'b1, 1'b0, data};
  endfunction

  // Counts add, the dropped field saturates, flags are ORed.
  function automatic post_word_t add_end_word(input post_word_t total, input post_word_t part);
    int drops;
    drops = int'(total[47:32]) + int'(part[47:32]);
    return end_word(int'(total[15:0]) + int'(part[15:0]), int'(total[31:16]) + int'(part[31:16]),
                    drops, total[51:48] | part[51:48], 1'b0);
  endfunction

  function automatic string word_text(input post_word_t word);
    return $sformatf("last=%0b hdr=%0b data=%032h", word[129], word[128], word[127:0]);
  endfunction

  // ONE STORED KEY

  class key_entry;
    logic [63:0] key;
    logic [31:0] offsets[$];
    bit          cut;      // an offset was dropped for capacity

    function new(input logic [63:0] key_value);
      key = key_value;
      cut = 0;
    endfunction
  endclass

  // ONE SLICE

  class slice_model;
    int unsigned key_limit;
    int unsigned offset_limit;

    bit          way_used[2][BUCKETS];
    logic [63:0] way_key[2][BUCKETS];
    bit          stash_used_slot[STASH_SLOTS];
    logic [63:0] stash_key[STASH_SLOTS];
    key_entry    entries[logic [63:0]];

    int          keys;
    int          offsets;
    int          blocks;
    int          drops;
    logic [3:0]  flags;

    function new();
      key_limit    = MAX_KEYS;
      offset_limit = MAX_OFFSETS;
      clear();
    endfunction

    // Register values above the maximum act as the maximum.
    function void set_limits(input int unsigned key_limit_value, input int unsigned offset_limit_value);
      key_limit    = (key_limit_value > MAX_KEYS) ? MAX_KEYS : key_limit_value;
      offset_limit = (offset_limit_value > MAX_OFFSETS) ? MAX_OFFSETS : offset_limit_value;
    endfunction

    function void clear();
      for (int way = 0; way < 2; way++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          way_used[way][bucket] = 0;
          way_key[way][bucket]  = '0;
        end
      end
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        stash_used_slot[slot] = 0;
        stash_key[slot]       = '0;
      end
      entries.delete();
      keys    = 0;
      offsets = 0;
      blocks  = 0;
      drops   = 0;
      flags   = '0;
    endfunction

    function bit stored(input logic [63:0] key, input logic [7:0] index0, input logic [7:0] index1);
      if (way_used[0][index0] && way_key[0][index0] == key) return 1;
      if (way_used[1][index1] && way_key[1][index1] == key) return 1;
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        if (stash_used_slot[slot] && stash_key[slot] == key) return 1;
      end
      return 0;
    endfunction

    function int stash_used();
      int count;
      count = 0;
      for (int slot = 0; slot < STASH_SLOTS; slot++) count += stash_used_slot[slot];
      return count;
    endfunction

    function void drop_records(input int count, input int flag);
      drops += count;
      flags[flag] = 1'b1;
    endfunction

    // An insert that met a full ingress queue; the model cannot time this, so the bench reports it.
    function void queue_drop(input int records);
      drop_records(records, FLAG_QUEUE_FULL);
    endfunction

    function void insert(input logic [63:0] key, input logic [7:0] index0, input logic [7:0] index1,
                         input offset_list_t new_offsets);
      key_entry entry;
      int       slot;

      // Lookup
      if (stored(key, index0, index1)) begin
        entry = entries[key];
      end else begin

        // New key: checks in the order of the trailer flags
        if (keys >= key_limit) begin
          drop_records(new_offsets.size(), FLAG_KEY_LIMIT);
          return;
        end
        slot = -1;
        if (!way_used[0][index0]) slot = 0;
        else if (!way_used[1][index1]) slot = 1;
        else begin
          for (int s = 0; s < STASH_SLOTS; s++) begin
            if (!stash_used_slot[s]) begin
              slot = 2 + s;
              break;
            end
          end
        end
        if (slot < 0) begin
          drop_records(new_offsets.size(), FLAG_NO_SLOT);
          return;
        end
        if (offsets >= offset_limit || blocks >= MAX_BLOCKS) begin
          drop_records(new_offsets.size(), FLAG_OFFSET);
          return;
        end

        // Placement
        if (slot == 0) begin
          way_used[0][index0] = 1;
          way_key[0][index0]  = key;
        end else if (slot == 1) begin
          way_used[1][index1] = 1;
          way_key[1][index1]  = key;
        end else begin
          stash_used_slot[slot-2] = 1;
          stash_key[slot-2]       = key;
        end
        entry        = new(key);
        entries[key] = entry;
        keys++;
      end

      // Append one offset at a time
      for (int i = 0; i < new_offsets.size(); i++) begin
        bit room_in_block;
        room_in_block = (entry.offsets.size() % BLOCK_OFFS) != 0;
        if (offsets >= offset_limit || !(room_in_block || blocks < MAX_BLOCKS)) begin
          drop_records(new_offsets.size() - i, FLAG_OFFSET);
          entry.cut = 1;
          return;
        end
        if (!room_in_block) blocks++;
        entry.offsets.push_back(new_offsets[i]);
        offsets++;
      end
    endfunction

    // The slice's stream: lists in ascending key order, then its end word.
    function post_stream_t stream();
      post_stream_t  words;
      logic [63:0]   sorted_keys[$];
      foreach (entries[key]) sorted_keys.push_back(key);
      sorted_keys.sort();
      foreach (sorted_keys[k]) begin
        key_entry entry;
        entry = entries[sorted_keys[k]];
        words.push_back(header_word(entry.key, entry.offsets.size(), entry.cut));
        for (int m = 0; m < entry.offsets.size(); m += 4) begin
          logic [127:0] data;
          data = '0;
          for (int lane = 0; lane < 4; lane++) begin
            if (m + lane < entry.offsets.size()) data[32*lane +: 32] = entry.offsets[m + lane];
          end
          words.push_back({1'b0, 1'b0, data});
        end
      end
      words.push_back(end_word(keys, offsets, drops, flags, 1'b0));
      return words;
    endfunction

    // sl_full once every insert has been stored, with that many inserts still
    // counted as if each brought a new key, a new block and its offsets.
    function bit full_after(input int full_margin, input int stash_margin,
                            input int pending_inserts, input int pending_offsets);
      int keys_left;
      int blocks_left;
      int offsets_left;
      keys_left    = int'(key_limit) - keys - pending_inserts;
      blocks_left  = MAX_BLOCKS - blocks - pending_inserts;
      offsets_left = int'(offset_limit) - offsets - pending_offsets;
      return keys_left < full_margin || blocks_left < full_margin || offsets_left < full_margin ||
             stash_used() >= stash_margin;
    endfunction

    function bit full(input int full_margin, input int stash_margin);
      return full_after(full_margin, stash_margin, 0, 0);
    endfunction

    // GETTERS
    function int key_count();
      return keys;
    endfunction

    function int offset_count();
      return offsets;
    endfunction

    function int block_count();
      return blocks;
    endfunction

    function int drop_count();
      return (drops > DROP_MAX) ? DROP_MAX : drops;
    endfunction

    function logic [3:0] flag_bits();
      return flags;
    endfunction
  endclass

  // THE WHOLE BLOCK

  class block_model;
    logic [SEED_BITS-1:0] seed;
    slice_model           slices[SLICES];
    int                   records;   // records taken into the chunk

    function new();
      seed = default_seed();
      for (int s = 0; s < SLICES; s++) slices[s] = new();
      records = 0;
    endfunction

    function void set_seed(input logic [SEED_BITS-1:0] seed_value);
      seed = seed_value;
    endfunction

    function void set_slice_limits(input int slice, input int unsigned key_limit,
                                   input int unsigned offset_limit);
      slices[slice].set_limits(key_limit, offset_limit);
    endfunction

    function int slice_of(input logic [63:0] key);
      logic [18:0] h;
      h = hash(key, seed);
      return int'(h[2:0]);
    endfunction

    function void insert_key(input logic [63:0] key, input offset_list_t new_offsets);
      logic [18:0] h;
      h = hash(key, seed);
      slices[h[2:0]].insert(key, h[10:3], h[18:11], new_offsets);
    endfunction

    // One cycle of records that the block took into the open chunk.
    function void record_cycle(input logic [1:0] valid, input logic [63:0] key0, input logic [31:0] off0,
                               input logic [63:0] key1, input logic [31:0] off1);
      offset_list_t pair;
      offset_list_t single;
      records += int'(valid[0]) + int'(valid[1]);
      if (valid == 2'b11 && key0 == key1) begin
        pair.push_back(off0);
        pair.push_back(off1);
        insert_key(key0, pair);
        return;
      end
      if (valid[0]) begin
        single.push_back(off0);
        insert_key(key0, single);
      end
      if (valid[1]) begin
        single.delete();
        single.push_back(off1);
        insert_key(key1, single);
      end
    endfunction

    function void queue_drop(input int slice, input int records_dropped);
      slices[slice].queue_drop(records_dropped);
    endfunction

    // Merge of the slices' streams by key, then the trailer; the tables are cleared.
    function post_stream_t close();
      post_stream_t words;
      post_stream_t parts[SLICES];
      int           position[SLICES];
      bit           lists_left;
      post_word_t   trailer;

      for (int s = 0; s < SLICES; s++) begin
        parts[s]    = slices[s].stream();
        position[s] = 0;
      end

      // Keys are unique across slices, so the merge is a plain selection of the lowest header.
      lists_left = 1;
      while (lists_left) begin
        int          best;
        logic [63:0] best_key;
        int          count;
        best     = -1;
        best_key = '0;
        for (int s = 0; s < SLICES; s++) begin
          post_word_t word;
          word = parts[s][position[s]];
          if (!word[129] && (best < 0 || word[63:0] < best_key)) begin
            best     = s;
            best_key = word[63:0];
          end
        end
        if (best < 0) begin
          lists_left = 0;
        end else begin
          count = int'(parts[best][position[best]][74:64]);
          for (int w = 0; w <= (count + 3) / 4; w++) begin
            words.push_back(parts[best][position[best]]);
            position[best]++;
          end
        end
      end

      // Trailer from the eight end words
      trailer = end_word(0, 0, 0, 4'b0000, 1'b0);
      for (int s = 0; s < SLICES; s++) begin
        trailer = add_end_word(trailer, parts[s][position[s]]);
      end
      words.push_back(trailer);
      clear();
      return words;
    endfunction

    // A core reset loses the chunk in progress.
    function void clear();
      for (int s = 0; s < SLICES; s++) slices[s].clear();
      records = 0;
    endfunction

    function post_word_t reset_trailer();
      return end_word(0, 0, 0, 4'b0000, 1'b1);
    endfunction
  endclass

endpackage
