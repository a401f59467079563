// Insert side of a slice: ingress queue, bucket lookup and update, offset store writes and key append.
module pib_insert_path
  import pib_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        intake_enable,

  // DISPATCH
  input  logic                        ins_open,
  input  logic [1:0]                  ins_valid,
  input  logic                        ins_pair,
  input  logic                        ins_close,
  input  logic [KEY_W-1:0]            ins_key0,
  input  logic [OFF_W-1:0]            ins_off0,
  input  logic [2*IDX_W-1:0]          ins_idx0,
  input  logic [KEY_W-1:0]            ins_key1,
  input  logic [OFF_W-1:0]            ins_off1,
  input  logic [2*IDX_W-1:0]          ins_idx1,

  // LIMITS
  input  logic [7:0]                  key_limit,
  input  logic [10:0]                 offset_limit,
  input  logic [7:0]                  full_margin,
  input  logic [3:0]                  stash_margin,

  // STATUS
  output logic                        sl_full,
  output logic                        busy,
  output logic                        drained,
  input  logic                        clear,
  output logic [7:0]                  keys_stored,
  output logic [10:0]                 offsets_stored,
  output logic [15:0]                 drops,
  output logic [3:0]                  flags,
  output logic [3:0]                  stash_used,

  // KEY SRAMS
  output logic                        key_en0,
  output logic                        key_we0,
  output logic [IDX_W-1:0]            key_addr0,
  output logic [KEY_W-1:0]            key_wdata0,
  input  logic [KEY_W-1:0]            key_rdata0,
  output logic                        key_en1,
  output logic                        key_we1,
  output logic [IDX_W-1:0]            key_addr1,
  output logic [KEY_W-1:0]            key_wdata1,
  input  logic [KEY_W-1:0]            key_rdata1,

  // STATE SRAMS
  output logic                        state_en0,
  output logic                        state_we0,
  output logic [IDX_W-1:0]            state_addr0,
  output logic [31:0]                 state_wdata0,
  input  logic [31:0]                 state_rdata0,
  output logic                        state_en1,
  output logic                        state_we1,
  output logic [IDX_W-1:0]            state_addr1,
  output logic [31:0]                 state_wdata1,
  input  logic [31:0]                 state_rdata1,

  // OFFSET SRAMS
  output logic [3:0]                  offset_en,
  output logic [3:0]                  offset_we,
  output logic [4*8-1:0]              offset_addr,
  output logic [4*OFF_W-1:0]          offset_wdata,

  // SORT SRAM
  output logic                        sort_en,
  output logic                        sort_we,
  output logic [7:0]                  sort_addr,
  output logic [127:0]                sort_wdata,

  // DRAIN SIDE READS
  output logic [STASH_SLOTS*32-1:0]   stash_state,
  input  logic [6:0]                  link_addr,
  output logic [6:0]                  link_next
);

  typedef struct packed {
    logic               pair;
    logic [2*IDX_W-1:0] index;
    logic [OFF_W-1:0]   second;  // second offset of a pair
    logic [OFF_W-1:0]   first;
    logic [KEY_W-1:0]   key;
  } insert_t;

  // Same layout as the state SRAM word.
  typedef struct packed {
    logic        dropped;
    logic [10:0] count;
    logic [6:0]  tail;
    logic [6:0]  head;
  } state_t;

  localparam int STATE_W = $bits(state_t);

  // Declared ahead of the stages because the lookup issue and the limits
  // depend on them.
  logic                   c_valid;
  insert_t                c_insert;
  logic [7:0]             block_next;

  // LIMITS
  // A limit written above its maximum acts as the maximum. The copies are
  // registered so that the U stage compares against flops; they only change
  // while no chunk is in progress.
  logic [7:0]         key_cap_next;
  logic [10:0]        offset_cap_next;
  logic [7:0]         key_cap;
  logic [10:0]        offset_cap;
  logic signed [9:0]  key_threshold;
  logic signed [9:0]  block_threshold;
  logic signed [12:0] offset_threshold;

  assign key_cap_next    = {key_limit[7], key_limit[6:0] & {7{~key_limit[7]}}};
  assign offset_cap_next = {offset_limit[10], offset_limit[9:0] & {10{~offset_limit[10]}}};

  always_ff @(posedge clk) begin
    key_cap          <= key_cap_next;
    offset_cap       <= offset_cap_next;
    key_threshold    <= $signed({2'b00, key_cap_next}) - $signed({2'b00, full_margin});
    block_threshold  <= $signed(10'(MAX_BLOCKS)) - $signed({2'b00, full_margin});
    offset_threshold <= $signed({2'b00, offset_cap_next}) - $signed({5'd0, full_margin});
  end

  // INGRESS REGISTER
  logic                   take;
  logic                   in_open;
  logic [1:0]             in_valid;
  logic                   in_close;
  logic                   in_pair;
  logic [KEY_W-1:0]       in_key0;
  logic [KEY_W-1:0]       in_key1;
  logic [OFF_W-1:0]       in_off0;
  logic [OFF_W-1:0]       in_off1;
  logic [2*IDX_W-1:0]     in_idx0;
  logic [2*IDX_W-1:0]     in_idx1;
  insert_t                lane0;
  insert_t                lane1;

  assign take = ins_open & intake_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_open  <= 1'b0;
      in_valid <= 2'b00;
      in_close <= 1'b0;
    end else begin
      in_open  <= take;
      in_valid <= ins_valid & {2{take}};
      in_close <= ins_close & take;
    end
  end

  always_ff @(posedge clk) begin
    in_pair <= ins_pair;
    in_key0 <= ins_key0;
    in_key1 <= ins_key1;
    in_off0 <= ins_off0;
    in_off1 <= ins_off1;
    in_idx0 <= ins_idx0;
    in_idx1 <= ins_idx1;
  end

  assign lane0 = '{pair: in_pair, index: in_idx0, second: in_off1, first: in_off0, key: in_key0};
  assign lane1 = '{pair: 1'b0, index: in_idx1, second: in_off1, first: in_off1, key: in_key1};

  // LOOKUP ISSUE
  // A lookup may read the bucket SRAMs at an edge only if none read two edges
  // earlier, because that edge is the U write of the earlier insert. With a
  // backlog the port therefore runs read, read, write, write.
  logic [4:0]             queue_count;
  logic                   queue_empty;
  insert_t                queue_head;
  insert_t                lookup_next;
  logic                   issue;
  logic                   pop;
  logic                   bypass;

  assign queue_empty = queue_count == 5'd0;
  assign issue       = (~queue_empty | (|in_valid)) & ~c_valid;
  assign pop         = issue & ~queue_empty;
  assign bypass      = issue & queue_empty;
  assign lookup_next = queue_empty ? (in_valid[0] ? lane0 : lane1) : queue_head;

  // QUEUE PUSHES
  logic                   room_first;
  logic                   room_second;
  logic                   lane0_taken;
  logic                   lane1_taken;
  logic                   lane0_dropped;
  logic                   lane1_dropped;
  logic                   push_first;
  logic                   push_second;
  insert_t                first_push;

  // An insert meets a full queue when sixteen entries are held as it
  // arrives, even if one of them leaves in that cycle.
  assign room_first    = queue_count < 5'(QUEUE_DEPTH);
  assign room_second   = queue_count < 5'(QUEUE_DEPTH - 1);
  assign lane0_taken   = in_valid[0] & room_first;
  assign lane1_taken   = in_valid[1] & (in_valid[0] ? room_second : room_first);
  assign lane0_dropped = in_valid[0] & ~lane0_taken;
  assign lane1_dropped = in_valid[1] & ~lane1_taken;
  assign push_first    = bypass ? (&in_valid) : (lane0_taken | lane1_taken);
  assign push_second   = ~bypass & lane0_taken & lane1_taken;
  assign first_push    = (in_valid[0] & ~bypass) ? lane0 : lane1;

  pib_ins_queue #(
    .WIDTH ($bits(insert_t))
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_first  (push_first),
    .push_second (push_second),
    .first_data  (first_push),
    .second_data (lane1),
    .pop         (pop),
    .head        (queue_head),
    .count       (queue_count)
  );

  // RESERVATIONS
  // Every insert taken and not yet through U is counted as one key, one
  // block and all its offsets.
  logic [4:0]             pending;
  logic [5:0]             pending_offsets;
  logic [1:0]             taken_offsets;
  logic [1:0]             done_offsets;

  assign taken_offsets = (lane0_taken ? 2'd1 + 2'(in_pair) : 2'd0) + 2'(lane1_taken);
  assign done_offsets  = c_valid ? 2'd1 + 2'(c_insert.pair) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending         <= '0;
      pending_offsets <= '0;
    end else begin
      pending         <= pending + 5'(lane0_taken) + 5'(lane1_taken) - 5'(c_valid);
      pending_offsets <= pending_offsets + 6'(taken_offsets) - 6'(done_offsets);
    end
  end

  // L STAGE
  logic                   l_valid;
  insert_t                l_insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    l_insert <= lookup_next;
  end

  // C STAGE COMPARES
  // The insert now in U wrote nothing yet, so a key equal to its key takes
  // its forwarded result, and its new slot is masked in U below.
  logic                   used0;
  logic                   used1;
  logic [STASH_SLOTS-1:0] stash_hit;
  logic [STASH_SLOTS-1:0] stash_free_first;
  logic [STASH_SLOTS-1:0] stash_free_second;
  logic                   prev_match;
  logic                   match_way0;
  logic                   match_way1;
  logic                   hit_way0;
  logic                   hit_way1;
  logic [STASH_SLOTS-1:0] hit_stash;

  assign prev_match = c_valid & (l_insert.key == c_insert.key);
  assign match_way0 = used0 & (key_rdata0 == l_insert.key);
  assign match_way1 = used1 & (key_rdata1 == l_insert.key);
  assign hit_way0   = ~prev_match & match_way0;
  assign hit_way1   = ~prev_match & match_way1;
  assign hit_stash  = stash_hit & {STASH_SLOTS{~prev_match}};

  // C REGISTER
  logic                   c_from_prev;
  logic                   c_found_here;
  logic                   c_hit_way0;
  logic                   c_hit_way1;
  logic [STASH_SLOTS-1:0] c_hit_stash;
  logic                   c_free_way0;
  logic                   c_free_way1;
  logic                   c_same_index0;
  logic                   c_same_index1;
  logic [STASH_SLOTS-1:0] c_stash_first;
  logic [STASH_SLOTS-1:0] c_stash_second;
  logic [2:0]             c_stash_first_entry;
  logic [2:0]             c_stash_second_entry;
  logic                   c_stash_has_first;
  logic                   c_stash_has_second;
  state_t                 c_state0;
  state_t                 c_state1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= l_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_insert             <= l_insert;
    c_from_prev          <= prev_match;
    c_found_here         <= match_way0 | match_way1 | (|stash_hit);
    c_hit_way0           <= hit_way0;
    c_hit_way1           <= hit_way1;
    c_hit_stash          <= hit_stash;
    c_free_way0          <= ~used0;
    c_free_way1          <= ~used1;
    c_same_index0        <= l_insert.index[IDX_W-1:0] == c_insert.index[IDX_W-1:0];
    c_same_index1        <= l_insert.index[2*IDX_W-1:IDX_W] == c_insert.index[2*IDX_W-1:IDX_W];
    c_stash_first        <= stash_free_first;
    c_stash_second       <= stash_free_second;
    c_stash_first_entry  <= entry_number(stash_free_first);
    c_stash_second_entry <= entry_number(stash_free_second);
    c_stash_has_first    <= |stash_free_first;
    c_stash_has_second   <= |stash_free_second;
    c_state0             <= state_rdata0[STATE_W-1:0];
    c_state1             <= state_rdata1[STATE_W-1:0];
  end

  function automatic logic [2:0] entry_number(input logic [STASH_SLOTS-1:0] one_hot);
    entry_number = {|(one_hot & 8'hF0), |(one_hot & 8'hCC), |(one_hot & 8'hAA)};
  endfunction

  // FORWARD REGISTER
  // Result of the previous U cycle, or nothing if that cycle had no insert.
  logic                   fwd_found;
  state_t                 fwd_state;
  logic                   fwd_way0;
  logic                   fwd_way1;
  logic [STASH_SLOTS-1:0] fwd_stash;
  logic                   fwd_alloc_way0;
  logic                   fwd_alloc_way1;
  logic                   fwd_alloc_stash;

  // U STAGE: CURRENT STATE
  logic [STASH_SLOTS-1:0][STATE_W-1:0] stash_states;
  state_t                 stash_current;
  state_t                 current;
  logic                   found;
  logic [10:0]            count;
  logic                   low_zero;
  logic                   low_seven;

  always_comb begin
    stash_current = '0;
    for (int e = 0; e < STASH_SLOTS; e++) begin
      stash_current = stash_current | (stash_states[e] & {STATE_W{c_hit_stash[e]}});
    end
  end

  assign found     = c_from_prev ? fwd_found : c_found_here;
  assign current   = (fwd_state & {STATE_W{c_from_prev}})
                   | (c_state0 & {STATE_W{c_hit_way0}})
                   | (c_state1 & {STATE_W{c_hit_way1}})
                   | stash_current;
  assign count     = current.count & {11{found}};
  assign low_zero  = count[2:0] == 3'd0;
  assign low_seven = count[2:0] == 3'd7;

  // U STAGE: SLOT
  logic                   free_way0;
  logic                   free_way1;
  logic                   to_stash;
  logic [STASH_SLOTS-1:0] stash_pick;
  logic [2:0]             stash_pick_entry;
  logic                   stash_free;
  logic                   slot_free;

  assign free_way0        = c_free_way0 & ~(c_same_index0 & fwd_alloc_way0);
  assign free_way1        = c_free_way1 & ~(c_same_index1 & fwd_alloc_way1);
  assign to_stash         = ~free_way0 & ~free_way1;
  assign stash_pick       = fwd_alloc_stash ? c_stash_second : c_stash_first;
  assign stash_pick_entry = fwd_alloc_stash ? c_stash_second_entry : c_stash_first_entry;
  assign stash_free       = fwd_alloc_stash ? c_stash_has_second : c_stash_has_first;
  assign slot_free        = free_way0 | free_way1 | stash_free;

  // ROOM UNDER THE LIMITS
  // The counts are compared with the limits a cycle ahead, for each amount
  // that the U cycle in progress can add. The next U then only selects by
  // what the previous one stored, which the W stage holds.
  logic                   w_new;
  logic                   w_first;
  logic                   w_second;
  logic                   key_room_now;
  logic                   key_room_after;
  logic [3:0]             offset_room_after;

  always_ff @(posedge clk) begin
    key_room_now   <= keys_stored < key_cap;
    key_room_after <= 9'(keys_stored) + 9'd1 < 9'(key_cap);
    for (int j = 0; j < 4; j++) begin
      offset_room_after[j] <= 12'(offsets_stored) + 12'(j) < 12'(offset_cap);
    end
  end

  // U STAGE: CAPACITY
  // A new key is checked for the key limit, then a slot, then an offset and
  // a block. Each offset needs room under the offset limit and, at a block
  // boundary, a free block; a refused offset drops the rest of the insert.
  logic                   block_free;
  logic                   key_room;
  logic                   offset_room;
  logic                   offset_room2;
  logic                   new_key;
  logic                   key_drop;
  logic                   slot_drop;
  logic                   new_ok;
  logic                   first_ok;
  logic                   second_ok;
  logic                   stored;
  logic                   new_block;
  logic                   lost_all;
  logic                   lost_second;
  logic                   list_drop;
  logic                   offset_drop;
  logic [1:0]             update_drops;

  assign block_free   = ~block_next[7];
  assign key_room     = w_new ? key_room_after : key_room_now;
  assign offset_room  = w_second ? offset_room_after[2] : (w_first ? offset_room_after[1] : offset_room_after[0]);
  assign offset_room2 = w_second ? offset_room_after[3] : (w_first ? offset_room_after[2] : offset_room_after[1]);

  assign new_key      = c_valid & ~found;
  assign key_drop     = new_key & ~key_room;
  assign slot_drop    = new_key & key_room & ~slot_free;
  assign new_ok       = new_key & key_room & slot_free & offset_room & block_free;
  assign first_ok     = new_ok | (c_valid & found & offset_room & (~low_zero | block_free));
  assign second_ok    = c_insert.pair & first_ok & offset_room2 & (~low_seven | block_free);
  assign stored       = (c_valid & found) | new_ok;
  assign new_block    = (first_ok & low_zero) | (second_ok & low_seven);

  assign lost_all     = c_valid & ~first_ok;
  assign lost_second  = c_insert.pair & first_ok & ~second_ok;
  assign list_drop    = stored & (lost_all | lost_second);
  assign offset_drop  = (lost_all & ~key_drop & ~slot_drop) | lost_second;
  assign update_drops = 2'(lost_all) + 2'(lost_all & c_insert.pair) + 2'(lost_second);

  // U STAGE: NEW STATE AND PLACE
  state_t                 next_state;
  logic                   at_way0;
  logic                   at_way1;
  logic [STASH_SLOTS-1:0] at_stash;
  logic                   key_write0;
  logic                   key_write1;
  logic                   stash_alloc;
  logic [6:0]             first_block;

  assign next_state.head    = found ? current.head : block_next[6:0];
  assign next_state.tail    = new_block ? block_next[6:0] : current.tail;
  assign next_state.count   = count + 11'(first_ok) + 11'(second_ok);
  assign next_state.dropped = (found & current.dropped) | list_drop;

  assign at_way0  = found ? (c_hit_way0 | (c_from_prev & fwd_way0)) : free_way0;
  assign at_way1  = found ? (c_hit_way1 | (c_from_prev & fwd_way1)) : (~free_way0 & free_way1);
  assign at_stash = found ? (c_hit_stash | (fwd_stash & {STASH_SLOTS{c_from_prev}})) : (stash_pick & {STASH_SLOTS{to_stash}});

  assign key_write0  = new_ok & free_way0;
  assign key_write1  = new_ok & ~free_way0 & free_way1;
  assign stash_alloc = new_ok & to_stash;
  assign first_block = low_zero ? block_next[6:0] : current.tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_found       <= 1'b0;
      fwd_alloc_way0  <= 1'b0;
      fwd_alloc_way1  <= 1'b0;
      fwd_alloc_stash <= 1'b0;
    end else begin
      fwd_found       <= stored;
      fwd_alloc_way0  <= key_write0;
      fwd_alloc_way1  <= key_write1;
      fwd_alloc_stash <= stash_alloc;
    end
  end

  always_ff @(posedge clk) begin
    fwd_state <= next_state;
    fwd_way0  <= at_way0;
    fwd_way1  <= at_way1;
    fwd_stash <= at_stash;
  end

  // BUCKET TABLE
  pib_ins_slots u_slots0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .read_index (l_insert.index[IDX_W-1:0]),
    .used       (used0),
    .set        (key_write0),
    .set_index  (c_insert.index[IDX_W-1:0])
  );

  pib_ins_slots u_slots1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .read_index (l_insert.index[2*IDX_W-1:IDX_W]),
    .used       (used1),
    .set        (key_write1),
    .set_index  (c_insert.index[2*IDX_W-1:IDX_W])
  );

  pib_ins_stash #(
    .STATE_W (STATE_W)
  ) u_stash (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .lookup_key  (l_insert.key),
    .hit         (stash_hit),
    .free_first  (stash_free_first),
    .free_second (stash_free_second),
    .alloc       (stash_alloc),
    .alloc_entry (stash_pick),
    .alloc_key   (c_insert.key),
    .state_write (at_stash & {STASH_SLOTS{stored}}),
    .state_data  (next_state),
    .state       (stash_states),
    .used        (stash_used)
  );

  for (genvar e = 0; e < STASH_SLOTS; e++) begin : g_stash_state
    assign stash_state[32*e +: 32] = {{(32-STATE_W){1'b0}}, stash_states[e]};
  end

  // BUCKET SRAM PORTS
  assign key_addr0    = c_valid ? c_insert.index[IDX_W-1:0] : lookup_next.index[IDX_W-1:0];
  assign key_addr1    = c_valid ? c_insert.index[2*IDX_W-1:IDX_W] : lookup_next.index[2*IDX_W-1:IDX_W];
  assign key_en0      = issue | key_write0;
  assign key_en1      = issue | key_write1;
  assign key_we0      = c_valid;
  assign key_we1      = c_valid;
  assign key_wdata0   = c_insert.key;
  assign key_wdata1   = c_insert.key;

  assign state_addr0  = key_addr0;
  assign state_addr1  = key_addr1;
  assign state_en0    = issue | (stored & at_way0);
  assign state_en1    = issue | (stored & at_way1);
  assign state_we0    = c_valid;
  assign state_we1    = c_valid;
  assign state_wdata0 = {{(32-STATE_W){1'b0}}, next_state};
  assign state_wdata1 = {{(32-STATE_W){1'b0}}, next_state};

  // KEY APPEND
  // Sort entry: key, in-stash flag, way, then the bucket or the stash entry.
  // It is written from the W stage, so the sort SRAM and the digit count of
  // the drain side see flops.
  logic [IDX_W-1:0]       place_index;
  logic [6:0]             w_sort_row;
  logic [KEY_W+IDX_W+1:0] w_sort_entry;

  assign place_index = to_stash ? {5'd0, stash_pick_entry} : (free_way0 ? c_insert.index[IDX_W-1:0] : c_insert.index[2*IDX_W-1:IDX_W]);

  always_ff @(posedge clk) begin
    w_sort_row   <= keys_stored[6:0];
    w_sort_entry <= {place_index, ~free_way0 & free_way1, to_stash, c_insert.key};
  end

  assign sort_en    = w_new;
  assign sort_we    = w_new;
  assign sort_addr  = {1'b0, w_sort_row};
  assign sort_wdata = {{(128-KEY_W-IDX_W-2){1'b0}}, w_sort_entry};

  // COUNTS AND FLAGS
  // Lost records are counted a cycle late, from registers. Those lost in U
  // come from the W stage, which the drained flag waits for, and a lane is
  // lost at the queue only while it holds fifteen or more inserts.
  logic [1:0]             queue_drops;
  logic [1:0]             w_drops;
  logic [16:0]            drops_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_drops <= 2'd0;
    end else begin
      queue_drops <= 2'(lane0_dropped) + 2'(lane0_dropped & in_pair) + 2'(lane1_dropped);
    end
  end

  assign drops_sum = {1'b0, drops} + 17'(queue_drops) + 17'(w_drops);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      keys_stored    <= '0;
      offsets_stored <= '0;
      block_next     <= '0;
      drops          <= '0;
      flags          <= '0;
    end else begin
      keys_stored    <= keys_stored + 8'(new_ok);
      offsets_stored <= offsets_stored + 11'(first_ok) + 11'(second_ok);
      block_next     <= block_next + 8'(new_block);
      drops          <= drops_sum[15:0] | {16{drops_sum[16]}};
      flags[FLAG_KEY_DROP]   <= flags[FLAG_KEY_DROP] | key_drop;
      flags[FLAG_OFF_DROP]   <= flags[FLAG_OFF_DROP] | offset_drop;
      flags[FLAG_STASH_DROP] <= flags[FLAG_STASH_DROP] | slot_drop;
      flags[FLAG_QUEUE_DROP] <= flags[FLAG_QUEUE_DROP] | lane0_dropped | lane1_dropped;
    end
  end

  // W STAGE
  // The offset store, the link table and the sort SRAM are read only after
  // the drain, so their writes wait one cycle to keep U short.
  logic                   w_link;
  logic [2:0]             w_position;
  logic [2:0]             w_second_position;
  logic [6:0]             w_first_block;
  logic [6:0]             w_second_block;
  logic [OFF_W-1:0]       w_first_offset;
  logic [OFF_W-1:0]       w_second_offset;
  logic [6:0]             w_link_block;
  logic [6:0]             w_link_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_new    <= 1'b0;
      w_first  <= 1'b0;
      w_second <= 1'b0;
      w_link   <= 1'b0;
      w_drops  <= 2'd0;
    end else begin
      w_new    <= new_ok;
      w_first  <= first_ok;
      w_second <= second_ok;
      w_link   <= new_block & found;
      w_drops  <= update_drops;
    end
  end

  always_ff @(posedge clk) begin
    w_position      <= count[2:0];
    w_first_block   <= first_block;
    w_second_block  <= low_seven ? block_next[6:0] : first_block;
    w_first_offset  <= c_insert.first;
    w_second_offset <= c_insert.second;
    w_link_block    <= current.tail;
    w_link_next     <= block_next[6:0];
  end

  // Offset p of a block sits in offset SRAM p mod 4, row 2b + p div 4, so
  // the two offsets of a pair always go to different SRAMs.
  assign w_second_position = w_position + 3'd1;

  for (genvar r = 0; r < 4; r++) begin : g_offset_port
    logic first_here;
    logic second_here;

    assign first_here               = w_first & (w_position[1:0] == 2'(r));
    assign second_here              = w_second & (w_second_position[1:0] == 2'(r));
    assign offset_en[r]             = first_here | second_here;
    assign offset_we[r]             = first_here | second_here;
    assign offset_addr[8*r +: 8]    = first_here ? {w_first_block, w_position[2]} : {w_second_block, w_second_position[2]};
    assign offset_wdata[32*r +: 32] = first_here ? w_first_offset : w_second_offset;
  end

  pib_ins_links u_links (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (w_link),
    .write_block (w_link_block),
    .write_next  (w_link_next),
    .read_block  (link_addr),
    .read_next   (link_next)
  );

  // CLOSE AND DRAIN
  // No lane follows the close marker, so the queue is empty exactly when its
  // read pointer has reached the write pointer of the close cycle. A W cycle
  // that writes anything, the key append included, stores a first offset.
  logic                   close_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      close_pending <= 1'b0;
      drained       <= 1'b0;
      busy          <= 1'b0;
    end else begin
      close_pending <= close_pending | in_close;
      drained       <= drained | (close_pending & queue_empty & ~l_valid & ~c_valid & ~w_first);
      busy          <= busy | (|in_valid) | in_close;
    end
  end

  // FULL
  logic [8:0]             reserved_keys;
  logic [8:0]             reserved_blocks;
  logic [11:0]            reserved_offsets;
  logic                   full_now;

  assign reserved_keys    = {1'b0, keys_stored} + 9'(pending);
  assign reserved_blocks  = {1'b0, block_next} + 9'(pending);
  assign reserved_offsets = {1'b0, offsets_stored} + 12'(pending_offsets);
  assign full_now         = ($signed({1'b0, reserved_keys}) > key_threshold)
                          | ($signed({1'b0, reserved_blocks}) > block_threshold)
                          | ($signed({1'b0, reserved_offsets}) > offset_threshold)
                          | (stash_used >= stash_margin);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sl_full <= 1'b0;
    end else begin
      sl_full <= sl_full | ((in_open | busy) & full_now);
    end
  end

  // LATENCY
  // An insert that meets an empty queue, with at most one lookup in flight,
  // is decided at the third edge after its ingress edge, or at the fourth
  // when the write of the insert ahead holds the bucket port.
  // The check waits for a first reset of at least four edges, so a random
  // power-up state is not judged. A reset input that comes from a register, as
  // in the top, holds a random value for the first edges and can look like a
  // short reset.
  logic [2:0] reset_low  = 3'd0;  // edges in a row with rst_n low, up to 4
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= rst_n ? 3'd0 : reset_low + 3'(reset_low != 3'd4);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= reset_seen | (reset_low >= 3'd3);
    end else if (reset_seen && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)) begin
      if ($past((|in_valid) && queue_empty && !c_valid, 2)) begin
        a_latency_free: assert (c_valid && c_insert.key == $past(in_valid[0] ? in_key0 : in_key1, 2));
      end
      if ($past((|in_valid) && queue_empty && !l_valid && c_valid, 3)) begin
        a_latency_wait: assert (c_valid && c_insert.key == $past(in_valid[0] ? in_key0 : in_key1, 3));
      end
    end
  end

endmodule
