// Register map, configuration history, key construction and chunk expectations of the top-level testbench.
package kokum_pib_tb_pkg;
  import pib_model_pkg::*;

  // RING NODES
  localparam int  RING_NODES     = 9;
  localparam int  TOP_NODE       = 4;
  localparam real RING_PERIOD_NS = 8.0;

  // SLICE REGISTERS
  localparam logic [7:0] REG_KEY_LIMIT    = 8'h00;
  localparam logic [7:0] REG_OFFSET_LIMIT = 8'h01;
  localparam logic [7:0] REG_FULL_MARGIN  = 8'h02;
  localparam logic [7:0] REG_STASH_MARGIN = 8'h03;
  localparam logic [7:0] REG_KEYS         = 8'h08;
  localparam logic [7:0] REG_OFFSETS      = 8'h09;
  localparam logic [7:0] REG_DROPS        = 8'h0A;
  localparam logic [7:0] REG_STATUS       = 8'h0B;

  // TOP REGISTERS
  localparam logic [7:0]  REG_ID         = 8'h00;
  localparam logic [7:0]  REG_CHUNKS     = 8'h08;
  localparam logic [7:0]  REG_IDLE_DROPS = 8'h09;
  localparam logic [7:0]  REG_RECORDS    = 8'h0A;
  localparam logic [7:0]  REG_SEED0      = 8'h40;
  localparam logic [31:0] BLOCK_ID       = 32'h4B504942;

  // REGISTER KINDS
  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_RW       = 1;
  localparam int KIND_RO       = 2;

  // TRAILER FIELDS
  localparam int TRAILER_RESET_BIT = 52;
  localparam int HEADER_CUT_BIT    = 96;

  // Inserts older than this many cycles are taken as stored when a close
  // request is judged. A full 16-entry queue drains in 32 cycles and the
  // pipeline adds 9, so the window is safe for any queue occupancy.
  localparam int SETTLE_CYCLES = 64;

  // ERRORS
  int error_count = 0;

  function automatic void bench_error(input string text);
    error_count++;
    if (error_count <= 30) $display("BENCH FAIL: %s (at %0t)", text, $realtime);
  endfunction

  // REGISTER MAP
  function automatic int node_of_slice(input int slice);
    return (slice < 4) ? slice : slice + 1;
  endfunction

  function automatic int slice_of_node(input int node);
    return (node < 4) ? node : node - 1;
  endfunction

  function automatic int reg_kind(input int node, input logic [7:0] addr);
    if (node == TOP_NODE) begin
      if (addr == REG_ID || addr == REG_CHUNKS || addr == REG_IDLE_DROPS || addr == REG_RECORDS) return KIND_RO;
      if (addr >= REG_SEED0 && addr < REG_SEED0 + SEED_WORDS) return KIND_RW;
      return KIND_UNMAPPED;
    end
    if (addr <= REG_STASH_MARGIN) return KIND_RW;
    if (addr >= REG_KEYS && addr <= REG_STATUS) return KIND_RO;
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] reg_mask(input int node, input logic [7:0] addr);
    if (node == TOP_NODE) return (reg_kind(node, addr) == KIND_UNMAPPED) ? 32'h0 : 32'hFFFF_FFFF;
    case (addr)
      REG_KEY_LIMIT:    return 32'h0000_00FF;
      REG_OFFSET_LIMIT: return 32'h0000_07FF;
      REG_FULL_MARGIN:  return 32'h0000_00FF;
      REG_STASH_MARGIN: return 32'h0000_000F;
      REG_KEYS:         return 32'h0000_FFFF;
      REG_OFFSETS:      return 32'h0000_FFFF;
      REG_DROPS:        return 32'h0000_FFFF;
      REG_STATUS:       return 32'h0000_0F0F;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] slice_default(input logic [7:0] addr);
    case (addr)
      REG_KEY_LIMIT:    return 32'd128;
      REG_OFFSET_LIMIT: return 32'd1024;
      REG_FULL_MARGIN:  return 32'd26;
      REG_STASH_MARGIN: return 32'd4;
      default:          return 32'd0;
    endcase
  endfunction

  // Reset value of a writable register
  function automatic logic [31:0] rw_default(input int node, input logic [7:0] addr);
    logic [SEED_BITS-1:0] seed;
    if (node == TOP_NODE) begin
      seed = default_seed();
      return seed[32*(addr - REG_SEED0) +: 32];
    end
    return slice_default(addr);
  endfunction

  // RANDOM NUMBERS
  // Stimulus uses its own generator so that every simulator draws the same traffic.
  class prng;
    logic [63:0] state;

    function new(input int unsigned seed_value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed_value} ^ ({32'h0, seed_value} << 29);
      if (state == 0) state = 64'h1;
      void'(next64());
      void'(next64());
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] next32();
      logic [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(input int limit);
      if (limit <= 1) return 0;
      return int'(next32() % 32'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // CORE CONFIGURATION
  class bench_config;
    logic [SEED_BITS-1:0] seed;
    logic [31:0]          slice_regs[SLICES][4];

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      seed = default_seed();
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < 4; r++) slice_regs[s][r] = slice_default(8'(r));
      end
    endfunction

    function void write(input int node, input logic [7:0] addr, input logic [31:0] value);
      if (reg_kind(node, addr) != KIND_RW) return;
      if (node == TOP_NODE) seed[32*(addr - REG_SEED0) +: 32] = value;
      else slice_regs[slice_of_node(node)][addr] = value & reg_mask(node, addr);
    endfunction

    function int unsigned key_limit(input int slice);
      return slice_regs[slice][REG_KEY_LIMIT];
    endfunction

    function int unsigned offset_limit(input int slice);
      return slice_regs[slice][REG_OFFSET_LIMIT];
    endfunction

    function int full_margin(input int slice);
      return int'(slice_regs[slice][REG_FULL_MARGIN]);
    endfunction

    function int stash_margin(input int slice);
      return int'(slice_regs[slice][REG_STASH_MARGIN]);
    endfunction

    function bit same_as(input bench_config other);
      return seed == other.seed && slice_regs == other.slice_regs;
    endfunction
  endclass

  // CONFIGURATION HISTORY
  // The ring master logs every write that a node executes and every ring
  // reset, with the time at which the node's register changed.
  typedef struct {
    real         at;
    bit          ring_reset;
    int          node;
    logic [7:0]  addr;
    logic [31:0] value;
  } config_event_t;

  config_event_t config_events[$];

  // Register values on the ring as they stood at a time
  function automatic bench_config config_at(input real at);
    bench_config values;
    values = new();
    foreach (config_events[i]) begin
      if (config_events[i].at < at) begin
        if (config_events[i].ring_reset) values.set_defaults();
        else values.write(config_events[i].node, config_events[i].addr, config_events[i].value);
      end
    end
    return values;
  endfunction

  // The core takes the ring's values somewhere in its idle window, so a chunk
  // may run with the values of either end of the window. Margins cover the
  // crossing and the bench's estimate of when a node executed a write.
  function automatic void chunk_configs(input real idle_start, input real ready_rise, ref bench_config options[$]);
    bench_config early;
    bench_config late;
    early = config_at(idle_start - 48.0);
    late  = config_at(ready_rise + 16.0);
    options.delete();
    options.push_back(early);
    if (!late.same_as(early)) options.push_back(late);
  endfunction

  // KEY CONSTRUCTION
  // H3 is linear, so a key can be moved onto any hash by XORing in a
  // combination of keys whose hashes are the unit vectors. Pass the seed in a
  // variable: Verilator 5.046 hands the constructor zeros when the argument
  // is a function call such as default_seed().
  class key_maker;
    logic [SEED_BITS-1:0] seed;
    logic [63:0]          unit_key[19];
    bit                   full_rank;

    function new(input logic [SEED_BITS-1:0] seed_value);
      logic [18:0] row_hash[64];
      logic [63:0] row_key[64];
      bit          used[64];
      int          pivot;
      seed      = seed_value;
      full_rank = 1;
      for (int i = 0; i < 64; i++) begin
        row_hash[i] = seed_value[19*i +: 19];
        row_key[i]  = 64'h1 << i;
        used[i]     = 0;
      end

      // Gauss-Jordan elimination over GF(2)
      for (int j = 0; j < 19; j++) begin
        pivot = -1;
        for (int i = 0; i < 64; i++) begin
          if (pivot < 0 && !used[i] && row_hash[i][j]) pivot = i;
        end
        if (pivot < 0) begin
          full_rank   = 0;
          unit_key[j] = '0;
        end else begin
          used[pivot] = 1;
          for (int i = 0; i < 64; i++) begin
            if (i != pivot && row_hash[i][j]) begin
              row_hash[i] = row_hash[i] ^ row_hash[pivot];
              row_key[i]  = row_key[i] ^ row_key[pivot];
            end
          end
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (used[i]) begin
          for (int j = 0; j < 19; j++) begin
            if (row_hash[i] == (19'h1 << j)) unit_key[j] = row_key[i];
          end
        end
      end
    endfunction

    function logic [63:0] with_hash(input logic [63:0] base, input logic [18:0] target);
      logic [18:0] difference;
      logic [63:0] key;
      difference = hash(base, seed) ^ target;
      key = base;
      for (int j = 0; j < 19; j++) begin
        if (difference[j]) key = key ^ unit_key[j];
      end
      return key;
    endfunction

    function logic [63:0] place(input logic [63:0] base, input int slice, input int index0, input int index1);
      return with_hash(base, {8'(index1), 8'(index0), 3'(slice)});
    endfunction
  endclass

  // STIMULUS
  // Offsets are given out by the engine as it drives, so a cycle carries keys only.
  typedef struct {
    logic [1:0]  valid;
    logic [63:0] key0;
    logic [63:0] key1;
    bit          close;
  } stim_t;

  typedef stim_t stim_queue_t[$];

  function automatic stim_t stim(input logic [1:0] valid, input logic [63:0] key0, input logic [63:0] key1,
                                 input bit close = 0);
    stim_t value;
    value.valid = valid;
    value.key0  = key0;
    value.key1  = key1;
    value.close = close;
    return value;
  endfunction

  // One cycle of records that the block took into a chunk
  typedef struct {
    int          cycle;
    logic [1:0]  valid;
    logic [63:0] key0;
    logic [31:0] off0;
    logic [63:0] key1;
    logic [31:0] off1;
  } taken_t;

  // RING FRAMES
  localparam int CHECK_AUTO  = 0;   // shadow value, identifier or unmapped
  localparam int CHECK_VALUE = 1;   // value given with the request

  typedef struct {
    int          hop;
    logic [7:0]  op;
    logic [7:0]  addr;
    logic [31:0] data;
    int          length;
    int          check;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
    bit          dropped;          // sent where the ring must drop it
    string       name;
  } ring_request_t;

  // ONE POSSIBLE OUTCOME OF A CHUNK
  class chunk_candidate;
    bench_config  values;
    block_model   model;
    block_model   settled;
    post_stream_t expected;

    function new(input bench_config config_values);
      values  = config_values;
      model   = new();
      settled = new();
      model.set_seed(values.seed);
      settled.set_seed(values.seed);
      for (int s = 0; s < SLICES; s++) begin
        model.set_slice_limits(s, values.key_limit(s), values.offset_limit(s));
        settled.set_slice_limits(s, values.key_limit(s), values.offset_limit(s));
      end
    endfunction
  endclass

  // ONE CHUNK AS THE ENGINE SAW IT
  class chunk_info;
    int             index;
    int             rise_cycle;
    int             first_cycle;
    int             close_cycle;
    bit             loose;          // outcome depends on queue timing, checked for consistency only
    bit             measure;        // gives the throughput figure
    bit             drain_reported;
    bit             requested;      // closed in answer to cap_close_req
    int             records;
    chunk_candidate options[$];
    taken_t         taken[$];
    int             settled_count;
    logic [31:0]    final_counts[SLICES][4];   // KEYS to STATUS of each slice at the close, first register set

    function new(input int chunk_index, input int cycle, input bench_config values[$]);
      chunk_candidate option;
      index          = chunk_index;
      rise_cycle     = cycle;
      first_cycle    = -1;
      close_cycle    = -1;
      loose          = 0;
      measure        = 0;
      drain_reported = 0;
      requested      = 0;
      records        = 0;
      settled_count  = 0;
      foreach (values[i]) begin
        option = new(values[i]);
        options.push_back(option);
      end
    endfunction

    function void take(input taken_t cycle_records);
      taken.push_back(cycle_records);
      records += int'(cycle_records.valid[0]) + int'(cycle_records.valid[1]);
      if (first_cycle < 0) first_cycle = cycle_records.cycle;
      foreach (options[i]) begin
        options[i].model.record_cycle(cycle_records.valid, cycle_records.key0, cycle_records.off0,
                                      cycle_records.key1, cycle_records.off1);
      end
    endfunction

    // Could the block have raised cap_close_req in this cycle? Inserts of the
    // last SETTLE_CYCLES cycles are counted as reserved and not yet stored,
    // which bounds from above what any slice can have reserved.
    function bit request_justified(input int cycle);
      while (settled_count < taken.size() && taken[settled_count].cycle <= cycle - SETTLE_CYCLES) begin
        foreach (options[i]) begin
          options[i].settled.record_cycle(taken[settled_count].valid, taken[settled_count].key0,
                                          taken[settled_count].off0, taken[settled_count].key1,
                                          taken[settled_count].off1);
        end
        settled_count++;
      end
      foreach (options[i]) begin
        int pending_inserts[SLICES];
        int pending_offsets[SLICES];
        for (int s = 0; s < SLICES; s++) begin
          pending_inserts[s] = 0;
          pending_offsets[s] = 0;
        end
        for (int t = settled_count; t < taken.size(); t++) begin
          logic [18:0] h0;
          logic [18:0] h1;
          h0 = hash(taken[t].key0, options[i].values.seed);
          h1 = hash(taken[t].key1, options[i].values.seed);
          if (taken[t].valid == 2'b11 && taken[t].key0 == taken[t].key1) begin
            pending_inserts[h0[2:0]] += 1;
            pending_offsets[h0[2:0]] += 2;
          end else begin
            if (taken[t].valid[0]) begin
              pending_inserts[h0[2:0]] += 1;
              pending_offsets[h0[2:0]] += 1;
            end
            if (taken[t].valid[1]) begin
              pending_inserts[h1[2:0]] += 1;
              pending_offsets[h1[2:0]] += 1;
            end
          end
        end
        for (int s = 0; s < SLICES; s++) begin
          if (options[i].settled.slices[s].full_after(options[i].values.full_margin(s),
                                                      options[i].values.stash_margin(s),
                                                      pending_inserts[s], pending_offsets[s])) return 1;
          if (options[i].model.slices[s].stash_used() >= options[i].values.stash_margin(s)) return 1;
        end
      end
      return 0;
    endfunction

    // Expected streams once the chunk has closed. The slices' counts are
    // kept first, because the model clears its tables as it closes.
    function void finish(input int cycle);
      close_cycle = cycle;
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < 4; r++) final_counts[s][r] = slice_register(s, 8'(REG_KEYS + r));
      end
      foreach (options[i]) options[i].expected = options[i].model.close();
    endfunction

    // Counts of the chunk in progress, for the read-only ring registers
    function logic [31:0] slice_register(input int slice, input logic [7:0] addr);
      slice_model model;
      model = options[0].model.slices[slice];
      case (addr)
        REG_KEYS:    return 32'(model.key_count());
        REG_OFFSETS: return 32'(model.offset_count());
        REG_DROPS:   return 32'(model.drop_count());
        REG_STATUS:  return {20'h0, 4'(model.stash_used()), 4'h0, model.flag_bits()};
        default:     return 32'h0;
      endcase
    endfunction
  endclass

  // STREAM COMPARISON
  function automatic int first_difference(input post_stream_t got, input post_stream_t expected);
    int length;
    length = (got.size() < expected.size()) ? got.size() : expected.size();
    for (int i = 0; i < length; i++) begin
      if (got[i] !== expected[i]) return i;
    end
    if (got.size() != expected.size()) return length;
    return -1;
  endfunction

  function automatic bit is_prefix(input post_stream_t got, input post_stream_t expected);
    if (got.size() > expected.size()) return 0;
    foreach (got[i]) begin
      if (got[i] !== expected[i]) return 0;
    end
    return 1;
  endfunction

  function automatic post_word_t reset_trailer_word();
    logic [127:0] data;
    data = '0;
    data[TRAILER_RESET_BIT] = 1'b1;
    return {1'b1, 1'b0, data};
  endfunction

endpackage
