diff -ruN a/tb/kokum_pib_tb.sv b/tb/kokum_pib_tb.sv
--- a/tb/kokum_pib_tb.sv
+++ b/tb/kokum_pib_tb.sv
@@ -440,6 +440,7 @@
   // buckets        every bucket of both ways in every slice, stash margin 1, counters held while idle
   // chains         keys whose offsets chain through blocks, and keys that share upper bits across slices
   // close_repeat   each chunk's last key of two slices repeated on lane 1 just after rec_close
+  // revision       REVISION read and written, with bit 6 and the values given, and 0x02 to 0x07 unmapped
   // A+B            test A, then test B in the same run
 
   task automatic test_workload();
@@ -658,6 +659,8 @@
     ring.write(TOP_NODE, REG_CHUNKS, random.next32());
     ring.write(TOP_NODE, REG_ID, random.next32());
     ring.read(TOP_NODE, REG_ID);
+    ring.write(TOP_NODE, REG_REVISION, random.next32());
+    ring.read(TOP_NODE, REG_REVISION);
     request = ring.make_request(node_of_slice(2), 1, REG_KEY_LIMIT, 32'd3, "short write");
     request.length = 5;
     ring.send(request);
@@ -733,6 +736,45 @@
     engine.close_delay = -1;
   endtask
 
+  // A frame to the top node whose returned bit 6 and read value are given, not taken from the map.
+  function automatic void top_frame(input bit write, input logic [7:0] addr, input logic [31:0] data,
+                                    input int map_check, input logic [31:0] value);
+    ring_request_t request;
+    request = ring.make_request(TOP_NODE, write, addr, data,
+                                $sformatf("%s top address %02h", write ? "write" : "read", addr));
+    request.map_check    = map_check;
+    request.check        = CHECK_VALUE;
+    request.expect_value = value;
+    ring.send(request);
+  endfunction
+
+  task automatic test_revision();
+    engine.close_when_done = 0;
+
+    // REVISION reads 1.2 and keeps it through writes
+    top_frame(0, REG_REVISION, random.next32(), MAP_MAPPED, REVISION);
+    top_frame(1, REG_REVISION, 32'hFFFF_FFFF, MAP_MAPPED, 32'h0);
+    top_frame(0, REG_REVISION, random.next32(), MAP_MAPPED, REVISION);
+    top_frame(1, REG_REVISION, 32'h0000_0000, MAP_MAPPED, 32'h0);
+    top_frame(0, REG_REVISION, random.next32(), MAP_MAPPED, REVISION);
+    top_frame(1, REG_REVISION, random.next32(), MAP_MAPPED, 32'h0);
+    top_frame(0, REG_REVISION, random.next32(), MAP_MAPPED, REVISION);
+
+    // The rest of the gap before CHUNKS stays unmapped
+    for (int addr = 8'h02; addr <= 8'h07; addr++) begin
+      top_frame(0, 8'(addr), random.next32(), MAP_UNMAPPED, 32'h0);
+      top_frame(1, 8'(addr), random.next32(), MAP_UNMAPPED, 32'h0);
+      top_frame(0, 8'(addr), random.next32(), MAP_UNMAPPED, 32'h0);
+    end
+
+    // Its neighbours are untouched
+    top_frame(0, REG_ID, random.next32(), MAP_MAPPED, BLOCK_ID);
+    top_frame(0, REG_CHUNKS, random.next32(), MAP_MAPPED, engine.top_register(REG_CHUNKS));
+    top_frame(0, REG_REVISION, random.next32(), MAP_MAPPED, REVISION);
+    ring.flush();
+    close_now();
+  endtask
+
   // Sends a chunk whose drain is known and times a KEY_LIMIT write of slice
   // 2 so that its node takes it a given number of cycles after rec_close.
   task automatic timed_write(input stim_queue_t traffic, input int offset_cycles, input logic [31:0] value);
@@ -1283,6 +1325,7 @@
       "buckets":       test_buckets();
       "chains":        test_chains();
       "close_repeat":  test_close_repeat();
+      "revision":      test_revision();
       default:         bench_error($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/kokum_pib_tb_engine.sv b/tb/kokum_pib_tb_engine.sv
--- a/tb/kokum_pib_tb_engine.sv
+++ b/tb/kokum_pib_tb_engine.sv
@@ -543,6 +543,7 @@
   function automatic logic [31:0] top_register(input logic [7:0] addr);
     case (addr)
       REG_ID:         return BLOCK_ID;
+      REG_REVISION:   return REVISION;
       REG_CHUNKS:     return 32'(chunks_since_reset);
       REG_IDLE_DROPS: return 32'(idle_drops);
       REG_RECORDS:    return (current == null) ? 32'h0 : 32'(current.records);
diff -ruN a/tb/kokum_pib_tb_pkg.sv b/tb/kokum_pib_tb_pkg.sv
--- a/tb/kokum_pib_tb_pkg.sv
+++ b/tb/kokum_pib_tb_pkg.sv
@@ -19,11 +19,13 @@
 
   // TOP REGISTERS
   localparam logic [7:0]  REG_ID         = 8'h00;
+  localparam logic [7:0]  REG_REVISION   = 8'h01;
   localparam logic [7:0]  REG_CHUNKS     = 8'h08;
   localparam logic [7:0]  REG_IDLE_DROPS = 8'h09;
   localparam logic [7:0]  REG_RECORDS    = 8'h0A;
   localparam logic [7:0]  REG_SEED0      = 8'h40;
   localparam logic [31:0] BLOCK_ID       = 32'h4B504942;
+  localparam logic [31:0] REVISION       = 32'h0000_0102;   // major 1, minor 2
 
   // REGISTER KINDS
   localparam int KIND_UNMAPPED = 0;
@@ -58,7 +60,7 @@
 
   function automatic int reg_kind(input int node, input logic [7:0] addr);
     if (node == TOP_NODE) begin
-      if (addr == REG_ID || addr == REG_CHUNKS || addr == REG_IDLE_DROPS || addr == REG_RECORDS) return KIND_RO;
+      if (addr inside {REG_ID, REG_REVISION, REG_CHUNKS, REG_IDLE_DROPS, REG_RECORDS}) return KIND_RO;
       if (addr >= REG_SEED0 && addr < REG_SEED0 + SEED_WORDS) return KIND_RW;
       return KIND_UNMAPPED;
     end
@@ -325,6 +327,11 @@
   localparam int CHECK_AUTO  = 0;   // shadow value, identifier or unmapped
   localparam int CHECK_VALUE = 1;   // value given with the request
 
+  // Bit 6 of the returned operation byte
+  localparam int MAP_AUTO     = 0;  // from the register map
+  localparam int MAP_MAPPED   = 1;  // clear
+  localparam int MAP_UNMAPPED = 2;  // set
+
   typedef struct {
     int          hop;
     logic [7:0]  op;
@@ -334,6 +341,7 @@
     int          check;
     logic [31:0] expect_value;
     logic [31:0] expect_mask;
+    int          map_check;
     bit          dropped;          // sent where the ring must drop it
     string       name;
   } ring_request_t;
diff -ruN a/tb/kokum_pib_tb_ring.sv b/tb/kokum_pib_tb_ring.sv
--- a/tb/kokum_pib_tb_ring.sv
+++ b/tb/kokum_pib_tb_ring.sv
@@ -127,6 +127,7 @@
     logic [7:0]  bytes[12];
     logic [31:0] value;
     bit          selected;
+    bit          unmapped;
     int          node;
     int          kind;
 
@@ -140,6 +141,7 @@
     node     = request.hop;
     selected = !request.dropped && request.hop >= 0 && request.hop < RING_NODES;
     kind     = selected ? reg_kind(node, request.addr) : KIND_UNMAPPED;
+    unmapped = (request.map_check == MAP_AUTO) ? (kind == KIND_UNMAPPED) : (request.map_check == MAP_UNMAPPED);
 
     out.start  = cycle + RING_NODES;
     out.length = request.length;
@@ -153,11 +155,12 @@
     // The selected node marks the operation byte even in a short frame, and
     // a read replaces whatever data bytes the frame carries.
     if (selected) begin
-      out.bytes[2] = request.op | 8'h80 | ((kind == KIND_UNMAPPED) ? 8'h40 : 8'h00);
+      out.bytes[2] = request.op | 8'h80 | (unmapped ? 8'h40 : 8'h00);
       if (!request.op[0]) begin
         if (request.check == CHECK_VALUE) value = request.expect_value;
         else if (kind == KIND_RW) value = shadow[node][request.addr];
         else if (node == TOP_NODE && request.addr == REG_ID) value = BLOCK_ID;
+        else if (node == TOP_NODE && request.addr == REG_REVISION) value = REVISION;
         else value = 32'h0;
         for (int b = 0; b < 4; b++) begin
           out.bytes[3+b] = value[8*b +: 8];
@@ -249,6 +252,7 @@
     request.check        = CHECK_AUTO;
     request.expect_value = 32'h0;
     request.expect_mask  = 32'hFFFF_FFFF;
+    request.map_check    = MAP_AUTO;
     request.dropped      = 0;
     request.name         = name;
     return request;
diff -ruN a/tb/pib_model_pkg.sv b/tb/pib_model_pkg.sv
--- a/tb/pib_model_pkg.sv
+++ b/tb/pib_model_pkg.sv
@@ -180,19 +180,16 @@
 
     function void insert(input logic [63:0] key, input logic [7:0] index0, input logic [7:0] index1,
                          input offset_list_t new_offsets);
-      key_entry entry;
-      int       slot;
+      key_entry   entry;
+      int         slot;
+      logic [3:0] refused;
 
       // Lookup
       if (stored(key, index0, index1)) begin
         entry = entries[key];
       end else begin
 
-        // New key: checks in the order of the trailer flags
-        if (keys >= key_limit) begin
-          drop_records(new_offsets.size(), FLAG_KEY_LIMIT);
-          return;
-        end
+        // New key: slot choice
         slot = -1;
         if (!way_used[0][index0]) slot = 0;
         else if (!way_used[1][index1]) slot = 1;
@@ -204,12 +201,16 @@
             end
           end
         end
-        if (slot < 0) begin
-          drop_records(new_offsets.size(), FLAG_NO_SLOT);
-          return;
-        end
-        if (offsets >= offset_limit || blocks >= MAX_BLOCKS) begin
-          drop_records(new_offsets.size(), FLAG_OFFSET);
+
+        // A refused new key raises the flag of every check that it fails, all
+        // of them judged on the slice as it stood before this insert.
+        refused                  = '0;
+        refused[FLAG_KEY_LIMIT]  = keys >= key_limit;
+        refused[FLAG_NO_SLOT]    = slot < 0;
+        refused[FLAG_OFFSET]     = offsets >= offset_limit || blocks >= MAX_BLOCKS;
+        if (refused != '0) begin
+          drops += new_offsets.size();
+          flags |= refused;
           return;
         end
 
diff -ruN a/tb/pib_slice_tb.sv b/tb/pib_slice_tb.sv
--- a/tb/pib_slice_tb.sv
+++ b/tb/pib_slice_tb.sv
@@ -1245,6 +1245,170 @@
       settle();
     endtask
 
+    // FLAGS OF A REFUSED NEW KEY
+
+    // The end word and STATUS of the last chunk against fixed values, beside the model.
+    task expect_flags(input string name, input logic [3:0] flags, input int drops);
+      post_word_t  last;
+      logic [31:0] status;
+      last = (received.size() > 0) ? received[received.size() - 1] : '0;
+      if (!last[129] || last[51:48] !== flags || last[47:32] !== 16'(drops)) begin
+        fail($sformatf("%s: end word flags %04b and %0d drops expected, %04b and %0d received", name,
+                       flags, drops, last[51:48], last[47:32]));
+      end
+      idle(250);
+      ring_read(STATUS, status);
+      if (status[7:0] !== {4'h0, flags}) begin
+        fail($sformatf("%s: STATUS read %08h after the chunk, flags %04b expected", name, status, flags));
+      end
+    endtask
+
+    // STATUS of the open chunk against fixed flags and the model's stash count.
+    task expect_open_flags(input string name, input logic [3:0] flags);
+      logic [31:0] status;
+      idle(250);
+      ring_read(STATUS, status);
+      if (status !== {20'h0, 4'(model.stash_used()), 4'h0, flags}) begin
+        fail($sformatf("%s: STATUS read %08h in the chunk, flags %04b and %0d stash entries expected", name,
+                       status, flags, model.stash_used()));
+      end
+    endtask
+
+    task set_limits(input int key_limit, input int offset_limit);
+      ring_write(KEY_LIMIT, key_limit);
+      ring_write(OFFSET_LIMIT, offset_limit);
+      settle();
+    endtask
+
+    task new_keys(input logic [63:0] key [], input int first, input int count);
+      for (int k = first; k < first + count; k++) begin
+        present(single(key[k]), no_lane(), 0);
+        idle(1);
+      end
+    endtask
+
+    // Keys of one offset, the crowded ones first, then eight more offsets on the first spread
+    // key: one block more than keys.
+    task fill_blocks(input logic [63:0] crowd [], input int crowd_keys, input logic [63:0] spread [],
+                     input int keys);
+      new_keys(crowd, 0, crowd_keys);
+      new_keys(spread, 0, keys - crowd_keys);
+      for (int m = 0; m < 4; m++) begin
+        present(paired(spread[0]), no_lane(), 0);
+        idle(1);
+      end
+    endtask
+
+    // One refused new key per chunk, gap cycles after the last insert, then the chunk's end
+    // word and STATUS.
+    task flag_case(input string name, input int gap, input lane_t refused, input logic [3:0] flags,
+                   input int drops);
+      idle(gap);
+      present(refused, no_lane(), 0);
+      idle(20);
+      check_open_counters();
+      expect_open_flags(name, flags);
+      close_chunk(no_lane(), no_lane());
+      finish_chunk(name);
+      check_counters(0, 0);
+      expect_flags(name, flags, drops);
+    endtask
+
+    task test_flags();
+      logic [63:0] crowd [11];
+      logic [63:0] spread [128];
+
+      // Eleven keys on one bucket pair: both ways, the eight stash entries and one over
+      for (int k = 0; k < 11; k++) begin
+        crowd[k] = random_key();
+        force_index(crowd[k], 8'hA7, 8'h5E);
+      end
+      for (int k = 0; k < 128; k++) begin
+        spread[k] = random_key();
+        force_index(spread[k], 8'(k), 8'(k + 128));
+      end
+      credit_percent = 100;
+
+      // Key limit alone
+      set_limits(3, 1024);
+      open_chunk();
+      new_keys(spread, 0, 3);
+      flag_case("key limit", 12, single(spread[3]), 4'b0001, 1);
+
+      // No slot alone
+      set_limits(128, 1024);
+      open_chunk();
+      new_keys(crowd, 0, 10);
+      flag_case("no slot", 12, single(crowd[10]), 4'b0100, 1);
+
+      // Offset limit alone
+      set_limits(128, 4);
+      open_chunk();
+      present(paired(spread[0]), no_lane(), 0);
+      idle(1);
+      present(paired(spread[1]), no_lane(), 0);
+      idle(1);
+      flag_case("offset limit", 12, single(spread[2]), 4'b0010, 1);
+
+      // No free block alone
+      set_limits(128, 1024);
+      open_chunk();
+      fill_blocks(crowd, 0, spread, 127);
+      flag_case("no block", 12, single(spread[127]), 4'b0010, 1);
+
+      // Key limit and no slot
+      set_limits(10, 1024);
+      open_chunk();
+      new_keys(crowd, 0, 10);
+      flag_case("key limit and no slot", 12, single(crowd[10]), 4'b0101, 1);
+
+      // Key limit and offset limit
+      set_limits(2, 4);
+      open_chunk();
+      present(paired(spread[0]), no_lane(), 0);
+      idle(1);
+      present(paired(spread[1]), no_lane(), 0);
+      idle(1);
+      flag_case("key limit and offset limit", 12, paired(spread[2]), 4'b0011, 2);
+
+      // No slot and no free block
+      set_limits(128, 1024);
+      open_chunk();
+      fill_blocks(crowd, 10, spread, 127);
+      flag_case("no slot and no block", 12, single(crowd[10]), 4'b0110, 1);
+
+      // All three
+      set_limits(10, 10);
+      open_chunk();
+      new_keys(crowd, 0, 10);
+      flag_case("all three", 12, paired(crowd[10]), 4'b0111, 2);
+
+      // Back to back on one bucket pair: the first new key takes the last stash entry, and
+      // the second sees that entry taken only through the forward from the first.
+      set_limits(128, 1024);
+      open_chunk();
+      new_keys(crowd, 0, 9);
+      idle(12);
+      present(single(crowd[9]), no_lane(), 0);
+      flag_case("back to back, no slot", 0, single(crowd[10]), 4'b0100, 1);
+
+      // The same, the first key also taking the last key and the last offset under the limits
+      set_limits(10, 10);
+      open_chunk();
+      new_keys(crowd, 0, 9);
+      idle(12);
+      present(single(crowd[9]), no_lane(), 0);
+      flag_case("back to back, all three", 0, single(crowd[10]), 4'b0111, 1);
+
+      // The first key takes the last block, which the block count shows the second at once
+      set_limits(128, 1024);
+      open_chunk();
+      fill_blocks(crowd, 0, spread, 126);
+      idle(12);
+      present(single(spread[126]), no_lane(), 0);
+      flag_case("back to back, no block", 0, single(spread[127]), 4'b0010, 1);
+    endtask
+
     // 128 keys and 1,024 offsets; new keys are placed so that none needs the stash.
     task test_full();
       logic [63:0] key [130];
@@ -1643,14 +1807,34 @@
   // stash                 stash fill, no-slot drop, way 0 free with a full stash, stash margin, STATUS
   // limits                key, offset and block limits, writes while busy, header bit 96
   // full                  128 keys and 1,024 offsets, sl_full rise and hold, limit drops
+  // flags                 every flag of a refused new key alone and together, back to back on
+  //                       the last stash entry, end word and STATUS against fixed values
   // queue                 close on a full ingress queue, recovery
   // ring                  every register, forwarding, frame lengths, ring reset in a frame,
   //                       counters read right after a long ring reset
   // reset                 core reset in traffic, in the stream and while idle, first-cycle
   //                       accesses, all four limits taken again
+  // A+B                   test A, then test B in the same run
+
+  task automatic run_test(input slice_bench bench, input string name);
+    case (name)
+      "random":  bench.test_random();
+      "sustain": bench.test_sustain();
+      "collide": bench.test_collide();
+      "stash":   bench.test_stash();
+      "limits":  bench.test_limits();
+      "full":    bench.test_full();
+      "flags":   bench.test_flags();
+      "queue":   bench.test_queue();
+      "ring":    bench.test_ring();
+      "reset":   bench.test_reset();
+      default:   fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
 
   initial begin
     slice_bench bench;
+    int         start;
     if (!$value$plusargs("test=%s", test_name)) test_name = "random";
     if (!$value$plusargs("pattern=%s", pattern)) pattern = "spread";
     if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
@@ -1685,18 +1869,15 @@
     bench.tick();
     bench.ring_wait(2);
 
-    case (test_name)
-      "random":  bench.test_random();
-      "sustain": bench.test_sustain();
-      "collide": bench.test_collide();
-      "stash":   bench.test_stash();
-      "limits":  bench.test_limits();
-      "full":    bench.test_full();
-      "queue":   bench.test_queue();
-      "ring":    bench.test_ring();
-      "reset":   bench.test_reset();
-      default:   fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Tests joined by '+' follow one another in one simulation, since sign-off takes
+    // twelve runs at most and a short test has to share a run.
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == "+") begin
+        run_test(bench, test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
     bench.idle(20);
     finish_run();
   end
