// Top-level testbench of kokum_pib, checked word for word against the reference model.
module kokum_pib_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pib_model_pkg::*;
  import kokum_pib_tb_pkg::*;

  // CLOCKS
  real  clk_period = 1.0;
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts 3.37 ns in, so no ring edge meets a core edge.
  initial begin
    #(3.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic         rst_n;
  logic         ring_rst_n;
  logic [1:0]   rec_valid;
  logic [63:0]  rec_key0;
  logic [31:0]  rec_off0;
  logic [63:0]  rec_key1;
  logic [31:0]  rec_off1;
  logic         rec_close;
  logic         cap_close_req;
  logic         cap_ready;
  logic         post_valid;
  logic         post_hdr;
  logic         post_last;
  logic [127:0] post_data;
  logic         ring_i_valid;
  logic [7:0]   ring_i_data;
  logic         ring_o_valid;
  logic [7:0]   ring_o_data;
  logic [37:0]  scan_out;

  kokum_pib dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_key0      (rec_key0),
    .rec_off0      (rec_off0),
    .rec_key1      (rec_key1),
    .rec_off1      (rec_off1),
    .rec_close     (rec_close),
    .cap_close_req (cap_close_req),
    .cap_ready     (cap_ready),
    .post_valid    (post_valid),
    .post_hdr      (post_hdr),
    .post_last     (post_last),
    .post_data     (post_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_i_valid  (ring_i_valid),
    .ring_i_data   (ring_i_data),
    .ring_o_valid  (ring_o_valid),
    .ring_o_data   (ring_o_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (38'h0),
    .scan_out      (scan_out)
  );

  // ENGINE, STORAGE WRITER AND RING MASTER
  kokum_pib_tb_engine engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_key0      (rec_key0),
    .rec_off0      (rec_off0),
    .rec_key1      (rec_key1),
    .rec_off1      (rec_off1),
    .rec_close     (rec_close),
    .cap_close_req (cap_close_req),
    .cap_ready     (cap_ready),
    .post_valid    (post_valid),
    .post_hdr      (post_hdr),
    .post_last     (post_last),
    .post_data     (post_data)
  );

  kokum_pib_tb_ring ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_i_valid (ring_i_valid),
    .ring_i_data  (ring_i_data),
    .ring_o_valid (ring_o_valid),
    .ring_o_data  (ring_o_data)
  );

  // RUN CONTROL
  string test_name   = "workload";
  int    seed_value  = 1;
  real   deadline_ns = 100000.0;
  bit    print_rate  = 0;
  prng   random;

  // WATCHDOG
  always begin
    #(1000.0);
    if ($realtime > deadline_ns) begin
      bench_error($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, deadline_ns));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_open(input int count);
    while (engine.chunks_opened < count) @(posedge clk);
  endtask

  task automatic wait_closed(input int count);
    while (engine.chunks_closed < count) @(posedge clk);
  endtask

  // Every chunk that has closed has sent its trailer, and the next is open.
  task automatic wait_settled();
    while (engine.due.size() > 0 || !cap_ready) @(posedge clk);
    wait_cycles(2);
  endtask

  // Sends a plan in the chunk that is open, or in the next one. Returns once that chunk has closed.
  task automatic run_chunk(input stim_queue_t traffic, input bit measure = 0, input bit loose = 0);
    int closed;
    closed = engine.chunks_closed;
    engine.measure_next = measure;
    engine.loose_next   = loose;
    if (cap_ready && !engine.closed_since_rise && engine.current != null) begin
      if (engine.current.records == 0) begin
        engine.current.measure = measure;
        engine.current.loose   = loose;
        engine.measure_next    = 0;
        engine.loose_next      = 0;
      end
    end
    engine.plan = traffic;
    if (traffic.size() == 0) engine.close_asap = 1;
    while (engine.chunks_closed == closed) @(posedge clk);
  endtask

  // Sends a plan and keeps the chunk open once it has run out.
  task automatic send(input stim_queue_t traffic);
    int closed;
    closed = engine.chunks_closed;
    engine.close_when_done = 0;
    engine.plan = traffic;
    while ((engine.plan.size() > 0 || !cap_ready) && engine.chunks_closed == closed) @(posedge clk);
  endtask

  // Closes the open chunk, or the next one, as soon as its plan has run out.
  task automatic close_now();
    int closed;
    closed = engine.chunks_closed;
    engine.close_asap = 1;
    while (engine.chunks_closed == closed) @(posedge clk);
    engine.close_when_done = 1;
  endtask

  // TRAFFIC
  // Two records every cycle with keys drawn from a pool of random flows.
  function automatic stim_queue_t spread(input int cycles, input int pool_size, input int pair_percent);
    logic [63:0] pool[$];
    stim_queue_t traffic;
    for (int i = 0; i < pool_size; i++) pool.push_back(random.next64());
    for (int c = 0; c < cycles; c++) begin
      logic [63:0] key0;
      logic [63:0] key1;
      key0 = pool[random.below(pool_size)];
      key1 = random.chance(pair_percent) ? key0 : pool[random.below(pool_size)];
      traffic.push_back(stim(2'b11, key0, key1));
    end
    return traffic;
  endfunction

  // One draw a statement, so that every simulator builds the same traffic
  function automatic logic [63:0] new_key(input key_maker maker, input int slice, input int index0);
    logic [63:0] base;
    int          index1;
    base   = random.next64();
    index1 = random.below(256);
    return maker.place(base, slice, index0, index1);
  endfunction

  function automatic stim_t random_records(input logic [1:0] valid, input bit close = 0);
    logic [63:0] key0;
    logic [63:0] key1;
    key0 = random.next64();
    key1 = random.next64();
    return stim(valid, key0, key1, close);
  endfunction

  // A key of one slice whose bits above the low free_bits are those of prefix
  function automatic logic [63:0] key_with_prefix(input logic [SEED_BITS-1:0] seed, input int slice,
                                                  input logic [63:0] prefix, input int free_bits);
    logic [63:0] low_mask;
    logic [63:0] key;
    logic [18:0] h;
    low_mask = (64'h1 << free_bits) - 64'h1;
    do begin
      key = random.next64();
      key = (prefix & ~low_mask) | (key & low_mask);
      h   = hash(key, seed);
    end while (h[2:0] != 3'(slice));
    return key;
  endfunction

  // Records with idle lanes and cycles, at most one record a cycle on average
  function automatic stim_queue_t sparse(input int cycles, input int pool_size, input int pair_percent);
    logic [63:0] pool[$];
    stim_queue_t traffic;
    for (int i = 0; i < pool_size; i++) pool.push_back(random.next64());
    for (int c = 0; c < cycles; c++) begin
      stim_t step;
      step       = stim(2'b00, '0, '0);
      step.valid = 2'(random.below(4));
      step.key0  = pool[random.below(pool_size)];
      step.key1  = pool[random.below(pool_size)];
      if (step.valid == 2'b11 && random.chance(pair_percent)) step.key1 = step.key0;
      if (step.valid == 2'b11) traffic.push_back(stim(2'b00, '0, '0));
      traffic.push_back(step);
    end
    return traffic;
  endfunction

  // Keys waiting to be sent, per slice
  logic [63:0] per_slice[SLICES][$];

  function automatic void clear_slices();
    for (int s = 0; s < SLICES; s++) per_slice[s].delete();
  endfunction

  // A slice gets at most one record every two cycles, so no ingress queue
  // fills. Each cycle takes up to two records from the slices with most left.
  function automatic stim_queue_t interleave();
    stim_queue_t traffic;
    int          last_sent[SLICES];
    int          step_index;
    bit          left;
    for (int s = 0; s < SLICES; s++) last_sent[s] = -2;
    step_index = 0;
    left = 1;
    while (left) begin
      int    chosen[2];
      stim_t step;
      chosen[0] = -1;
      chosen[1] = -1;
      for (int lane = 0; lane < 2; lane++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (per_slice[s].size() > 0 && last_sent[s] <= step_index - 2 && s != chosen[0]) begin
            if (chosen[lane] < 0) chosen[lane] = s;
            else if (per_slice[s].size() > per_slice[chosen[lane]].size()) chosen[lane] = s;
          end
        end
      end
      step = stim(2'b00, '0, '0);
      if (chosen[0] >= 0) begin
        step.valid[0] = 1'b1;
        step.key0     = per_slice[chosen[0]].pop_front();
        last_sent[chosen[0]] = step_index;
      end
      if (chosen[1] >= 0) begin
        step.valid[1] = 1'b1;
        step.key1     = per_slice[chosen[1]].pop_front();
        last_sent[chosen[1]] = step_index;
      end
      traffic.push_back(step);
      step_index++;
      left = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (per_slice[s].size() > 0) left = 1;
      end
    end
    return traffic;
  endfunction

  // New keys for a slice, each with its own way-0 bucket
  function automatic void add_new_keys(input key_maker maker, input int slice, input int count, input int repeats,
                                       input int first_bucket = 0);
    logic [63:0] keys[$];
    for (int k = 0; k < count; k++) begin
      keys.push_back(new_key(maker, slice, (first_bucket + k) % 256));
    end
    for (int r = 0; r < repeats; r++) begin
      foreach (keys[k]) per_slice[slice].push_back(keys[k]);
    end
  endfunction

  function automatic stim_queue_t join_traffic(input stim_queue_t first, input stim_queue_t second);
    stim_queue_t traffic;
    traffic = first;
    foreach (second[i]) traffic.push_back(second[i]);
    return traffic;
  endfunction

  // RING ACCESS
  function automatic void write_slice(input int slice, input logic [7:0] addr, input logic [31:0] value);
    ring.write(node_of_slice(slice), addr, value);
  endfunction

  function automatic void write_seed(input logic [SEED_BITS-1:0] seed);
    for (int w = 0; w < SEED_WORDS; w++) ring.write(TOP_NODE, 8'(REG_SEED0 + w), seed[32*w +: 32]);
  endfunction

  // Every writable slice register and the first seed words
  function automatic void read_writable(input int seed_words);
    for (int node = 0; node < RING_NODES; node++) begin
      if (node == TOP_NODE) begin
        for (int w = 0; w < seed_words; w++) ring.read(node, 8'(REG_SEED0 + w));
      end else begin
        for (int r = 0; r < 4; r++) ring.read(node, 8'(r));
      end
    end
  endfunction

  function automatic logic [SEED_BITS-1:0] random_seed();
    logic [SEED_BITS-1:0] seed;
    key_maker             maker;
    do begin
      for (int w = 0; w < SEED_WORDS; w++) seed[32*w +: 32] = random.next32();
      maker = new(seed);
    end while (!maker.full_rank);
    return seed;
  endfunction

  // Writes the first words of a new seed and returns the whole seed
  function automatic logic [SEED_BITS-1:0] new_seed_words(input int words);
    logic [SEED_BITS-1:0] seed;
    key_maker             maker;
    do begin
      seed = default_seed();
      for (int w = 0; w < words; w++) seed[32*w +: 32] = random.next32();
      maker = new(seed);
    end while (!maker.full_rank);
    for (int w = 0; w < words; w++) ring.write(TOP_NODE, 8'(REG_SEED0 + w), seed[32*w +: 32]);
    return seed;
  endfunction

  function automatic logic [7:0] unmapped_address(input int node);
    logic [7:0] addr;
    do addr = 8'(random.below(256));
    while (reg_kind(node, addr) != KIND_UNMAPPED);
    return addr;
  endfunction

  // Reads every counter of the open chunk once they have settled. The chunk
  // must stay quiet and below its limits until the reads are back.
  task automatic read_counters();
    chunk_info chunk;
    wait_cycles(250);
    chunk = engine.current;
    if (chunk == null || engine.closed_since_rise) begin
      bench_error("counter read with no chunk open");
      return;
    end
    if (chunk.options.size() != 1) bench_error("counter read in a chunk with two possible register sets");
    for (int s = 0; s < SLICES; s++) begin
      for (int addr = REG_KEYS; addr <= REG_STATUS; addr++) begin
        ring.read_expect(node_of_slice(s), 8'(addr), chunk.slice_register(s, 8'(addr)));
      end
    end
    ring.read_expect(TOP_NODE, REG_CHUNKS, engine.top_register(REG_CHUNKS));
    ring.read_expect(TOP_NODE, REG_IDLE_DROPS, engine.top_register(REG_IDLE_DROPS));
    ring.read_expect(TOP_NODE, REG_RECORDS, engine.top_register(REG_RECORDS));
    ring.read(TOP_NODE, REG_ID);
    ring.flush();
    if (engine.closed_since_rise) bench_error("the chunk closed while its counters were read");
  endtask

  // Reads KEYS and OFFSETS of every slice between a trailer and the next
  // rise of cap_ready, when they must still hold the counts of the chunk that
  // has just closed. The caller keeps the block idle long enough, which is
  // checked once the reads are back.
  task automatic read_held_counters();
    chunk_info chunk;
    int        trailers;
    int        opened;
    int        read_cycle;
    trailers = engine.trailers;
    while (engine.trailers == trailers) @(posedge clk);
    chunk  = engine.last_chunk;
    opened = engine.chunks_opened;
    wait_cycles(250);
    for (int s = 0; s < SLICES; s++) begin
      ring.read_expect(node_of_slice(s), REG_KEYS, chunk.final_counts[s][0]);
      ring.read_expect(node_of_slice(s), REG_OFFSETS, chunk.final_counts[s][1]);
    end
    ring.flush();
    if (engine.chunks_opened != opened) begin
      bench_error("cap_ready rose before the counters of the last chunk were read");
      return;
    end
    read_cycle = engine.cycle;
    wait_open(opened + 1);
    $display("counters of chunk %0d read back %0d cycles before cap_ready rose", chunk.index,
             engine.current.rise_cycle - read_cycle);
  endtask

  // BRING-UP
  // Both resets are held from time 0. The ring is released first, then the
  // core, which sends its reset trailer and takes every register before
  // cap_ready rises.
  task automatic bring_up();
    repeat (10) @(posedge ring_clk);
    ring.reset_hold = 2;
    ring.checking   = 1;
    wait_cycles(20);
    engine.start(16);
    while (engine.resets_done == 0) @(posedge clk);
    wait_open(1);
    if (engine.reset_trailers != 1) bench_error("no reset trailer before the first cap_ready");
    $display("cap_ready rose %0d cycles after the core reset ended", engine.cycle - engine.release_cycle);
  endtask

  // RUNS
  // workload       evenly spread keys at two records a cycle, two chunks back to back closed on request,
  //                records and rec_close outside a chunk, IDLE_DROPS and CHUNKS
  // full_chunk     128 keys and 1,024 offsets in every slice, counters read before the close
  // hot_key        one key at two records a cycle until close, queue-full drops checked for consistency
  // threshold      same-key pairs into one slice through the key and the offset threshold, closed at the latest cycle
  // ring_regs      every register, unmapped and odd frames, limits above their fields, a new seed and its traffic
  // config_timing  two writes to one limit in a chunk, writes timed onto the last cycle of a drain and just after
  // core_reset     core reset in mid-traffic and in mid-drain, each followed by a record in the first cycle
  // ring_reset     ring reset in mid-frame and mid-traffic with a frame in the first cycle, then both resets
  // reset_pulse    core and ring resets of their minimum length in mid-traffic, with frames passing
  // random         random chunks, traffic, limits and close timing
  // buckets        every bucket of both ways in every slice, stash margin 1, counters held while idle
  // chains         keys whose offsets chain through blocks, and keys that share upper bits across slices
  // close_repeat   each chunk's last key of two slices repeated on lane 1 just after rec_close
  // A+B            test A, then test B in the same run

  task automatic test_workload();
    // The first chunk closes in the cycle in which the request is seen. Then
    // come records in the first and second cycle after rec_close, and
    // rec_close alone and with a record while the chunk drains.
    engine.close_delay = 0;
    engine.after_close.push_back(random_records(2'b11));
    engine.after_close.push_back(random_records(2'b11));
    repeat (5) engine.after_close.push_back(stim(2'b00, '0, '0));
    engine.after_close.push_back(stim(2'b00, '0, '0, 1));
    engine.after_close.push_back(random_records(2'b01, 1));
    run_chunk(spread(4000, 1024, 20), 1);
    if (!engine.current.requested) bench_error("the first chunk was not closed on the block's request");

    // The second starts in the cycle in which cap_ready rises and closes at
    // the latest cycle allowed.
    engine.close_delay = 4;
    engine.after_close.push_back(stim(2'b00, '0, '0, 1));
    engine.after_close.push_back(random_records(2'b10));
    run_chunk(spread(4000, 1024, 20), 1);
    if (!engine.current.requested) bench_error("the second chunk was not closed on the block's request");
    wait_settled();
    if (engine.current.first_cycle >= 0) bench_error("a record outside a chunk was taken into the next one");

    // A few records, then the top counters
    engine.close_delay = -1;
    send(spread(20, 64, 0));
    wait_cycles(250);
    ring.read_expect(TOP_NODE, REG_CHUNKS, engine.top_register(REG_CHUNKS));
    ring.read_expect(TOP_NODE, REG_IDLE_DROPS, engine.top_register(REG_IDLE_DROPS));
    ring.read_expect(TOP_NODE, REG_RECORDS, engine.top_register(REG_RECORDS));
    ring.flush();
    close_now();
    print_rate = 1;
  endtask

  task automatic test_full_chunk();
    logic [SEED_BITS-1:0] seed;
    key_maker             maker;
    logic [63:0]          keys[SLICES][128];
    stim_queue_t          traffic;
    int                   first;

    // The first chunk stays empty while the ring lowers FULL_MARGIN to 0 in
    // every slice, so the block does not ask to close before the slices are
    // full.
    for (int s = 0; s < SLICES; s++) write_slice(s, REG_FULL_MARGIN, 0);
    write_slice(2, REG_KEY_LIMIT, 32'hFF);
    write_slice(6, REG_OFFSET_LIMIT, 32'hFFFF_FFFF);
    ring.flush();
    close_now();

    // Keys 0 to 119 take way 0, 120 to 124 way 1 and 125 to 127 the stash.
    seed  = default_seed();
    maker = new(seed);
    if (!maker.full_rank) bench_error("the default seed does not reach every hash value");
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 128; k++) begin
        int index0;
        int index1;
        if (k < 120) begin
          index0 = 2 * k;
          index1 = random.below(256);
        end else if (k < 125) begin
          index0 = 2 * (k - 120);
          index1 = 250 + k - 120;
        end else begin
          index0 = 10 + 2 * (k - 125);
          index1 = 250 + k - 125;
        end
        keys[s][k] = maker.place(random.next64(), s, index0, index1);
      end
    end

    // Every cycle carries a same-key pair, and slice s gets every eighth
    // cycle, so each slice has at most one insert in flight. Keys 0 to 126
    // get four pairs each, their first pairs before any other, and key 127
    // comes last. A slice that holds 128 keys counts any insert in flight as
    // a key too many, so it asks to close at the second pair of key 127
    // whatever FULL_MARGIN. The engine holds rec_close until the last record
    // is in, which leaves the records in the chunk, and the request must not
    // come before the last 40 cycles. Slice 2 then gets two new keys over its
    // KEY_LIMIT of 255 and slice 6 two pairs over its OFFSET_LIMIT of 2047,
    // both of which act as the maximum.
    for (int i = 0; i < 512; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        logic [63:0] key;
        key = (i < 127) ? keys[s][i] : (i < 508) ? keys[s][(i - 127) % 127] : keys[s][127];
        traffic.push_back(stim(2'b11, key, key));
      end
    end
    traffic.push_back(stim(2'b11, maker.place(random.next64(), 2, 201, 3), keys[6][0]));
    traffic.push_back(stim(2'b11, maker.place(random.next64(), 2, 203, 5), keys[6][1]));
    engine.close_delay = 5000;
    send(traffic);
    first = engine.current.first_cycle;
    read_counters();
    close_now();
    wait_settled();
    engine.close_delay = -1;
    if (engine.last_keys != 1024 || engine.last_stored != 8192 || engine.last_dropped != 4 || engine.last_flags != 4'b0011) begin
      bench_error($sformatf("full chunk stored %0d keys and %0d offsets", engine.last_keys, engine.last_stored));
    end
    if (engine.last_request_cycle < 0) begin
      bench_error("the block never asked to close the full chunk");
    end else if (engine.last_request_cycle < first + 4096 - 40) begin
      bench_error($sformatf("the block asked to close %0d cycles into the full chunk", engine.last_request_cycle - first));
    end
  endtask

  task automatic test_hot_key();
    logic [63:0] hot;
    stim_queue_t traffic;
    hot = random.next64();
    for (int c = 0; c < 3000; c++) traffic.push_back(stim(2'b11, hot, hot));
    engine.close_delay = 4;
    run_chunk(traffic, 0, 1);
    wait_settled();
    if (!engine.last_requested) bench_error("the hot key never made the block ask to close");
    $display("hot key: %0d records dropped at a full ingress queue", engine.queue_drops);

    // The next chunk is exact again.
    engine.close_delay = -1;
    run_chunk(spread(300, 512, 10));
  endtask

  task automatic test_threshold();
    logic [SEED_BITS-1:0] seed;
    key_maker    maker;
    stim_queue_t traffic;
    int          target;
    int          target_count;
    int          others;
    logic [63:0] pool[40];
    logic [63:0] other_pool[SLICES][8];

    target = random.below(SLICES);
    seed   = default_seed();
    maker  = new(seed);
    engine.close_delay = 4;

    // The second chunk lowers the target's OFFSET_LIMIT so that offsets, not
    // blocks, cross the threshold first.
    write_slice(target, REG_OFFSET_LIMIT, 600);

    // Phase 1 alternates a pair of a new key for the target slice with one
    // for another slice. From just below the key threshold every cycle
    // carries a pair for the target, so two records a cycle reach it while
    // the engine closes at the latest cycle it may.
    target_count = 0;
    others       = 0;
    for (int c = 0; c < 250; c++) begin
      logic [63:0] key;
      if (c % 2 == 0 || target_count >= 92) begin
        key = new_key(maker, target, target_count);
        target_count++;
      end else begin
        key = new_key(maker, (target + 1 + others % 7) % 8, 2 * (others / 7));
        others++;
      end
      traffic.push_back(stim(2'b11, key, key));
    end
    run_chunk(traffic);
    wait_settled();
    if (!engine.last_requested) bench_error("the block did not ask to close at the key threshold");
    if (engine.last_dropped != 0 || engine.last_flags != 0) bench_error("records dropped at the key threshold");

    // Same-key pairs of 40 repeated keys through the offset threshold
    for (int k = 0; k < 40; k++) pool[k] = new_key(maker, target, 3 * k);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 8; k++) other_pool[s][k] = new_key(maker, s, 5 * k);
    end
    traffic.delete();
    target_count = 0;
    others       = 0;
    for (int c = 0; c < 700; c++) begin
      logic [63:0] key;
      if (c % 2 == 0 || target_count >= 554) begin
        key = pool[random.below(40)];
        target_count += 2;
      end else begin
        key = other_pool[(target + 1 + others % 7) % 8][random.below(8)];
        others++;
      end
      traffic.push_back(stim(2'b11, key, key));
    end
    run_chunk(traffic);
    wait_settled();
    if (!engine.last_requested) bench_error("the block did not ask to close at the offset threshold");
    if (engine.last_dropped != 0 || engine.last_flags != 0) bench_error("records dropped at the offset threshold");
  endtask

  task automatic test_ring_regs();
    logic [SEED_BITS-1:0] seed;
    key_maker             maker;
    logic [63:0]          crowded[11];
    stim_queue_t          prefix;
    ring_request_t        request;

    // Reset values, then unmapped addresses at every node. Traffic in the
    // other runs hashes with every default seed word, so four are read here.
    engine.close_when_done = 0;
    read_writable(4);
    for (int node = 0; node < RING_NODES; node++) begin
      logic [7:0] addr;
      addr = unmapped_address(node);
      ring.read(node, addr);
      ring.write(node, addr, random.next32());
      if (node % 4 == 0) ring.read(node, addr);
    end

    // Writes to read-only registers, frames that no node executes, a short
    // read and frames longer than seven bytes
    ring.write(node_of_slice(1), REG_KEYS, random.next32());
    ring.write(TOP_NODE, REG_CHUNKS, random.next32());
    ring.write(TOP_NODE, REG_ID, random.next32());
    ring.read(TOP_NODE, REG_ID);
    request = ring.make_request(node_of_slice(2), 1, REG_KEY_LIMIT, 32'd3, "short write");
    request.length = 5;
    ring.send(request);
    request = ring.make_request(node_of_slice(7), 0, REG_KEY_LIMIT, random.next32(), "short read");
    request.length = 5;
    ring.send(request);
    request = ring.make_request(RING_NODES + random.below(200), 1, REG_KEY_LIMIT, 32'd5, "write past the east end");
    ring.send(request);
    request = ring.make_request(node_of_slice(3), 1, REG_STASH_MARGIN, 32'd7, "long write");
    request.length = 9;
    ring.send(request);
    request = ring.make_request(node_of_slice(3), 0, REG_STASH_MARGIN, random.next32(), "long read");
    request.length = 11;
    ring.send(request);
    ring.read(node_of_slice(2), REG_KEY_LIMIT);

    // Limits written with bits outside their fields
    write_slice(0, REG_KEY_LIMIT, 32'hFFFF_FFC8);
    write_slice(0, REG_FULL_MARGIN, 32'hABCD_EF00);
    write_slice(1, REG_KEY_LIMIT, 32'h1234_5614);
    write_slice(1, REG_FULL_MARGIN, 32'h0);
    write_slice(3, REG_STASH_MARGIN, 32'hFFFF_FFFF);
    write_slice(5, REG_OFFSET_LIMIT, 32'hFFFF_F864);
    write_slice(5, REG_FULL_MARGIN, 32'h0);
    write_slice(6, REG_OFFSET_LIMIT, 32'hFFFF_FFFF);
    seed = random_seed();
    write_seed(seed);
    for (int s = 0; s < 7; s++) ring.read(node_of_slice(s), (s == 6) ? REG_OFFSET_LIMIT : REG_KEY_LIMIT);
    ring.read(node_of_slice(0), REG_FULL_MARGIN);
    ring.read(node_of_slice(3), REG_STASH_MARGIN);
    ring.read(TOP_NODE, REG_SEED0);
    ring.read(TOP_NODE, 8'(REG_SEED0 + SEED_WORDS - 1));
    ring.flush();
    close_now();

    // Traffic placed by the new seed, below every lowered limit. Slice 3:
    // eleven keys on one bucket pair fill both ways and the stash, and the
    // eleventh finds no slot. Keys 2 and 9 come again in the next cycle while
    // they sit in the stash.
    maker = new(seed);
    for (int k = 0; k < 11; k++) crowded[k] = maker.place(random.next64(), 3, 77, 99);
    for (int k = 0; k < 11; k++) begin
      prefix.push_back(stim(2'b01, crowded[k], '0));
      if (k == 2 || k == 9) prefix.push_back(stim(2'b01, crowded[k], '0));
    end
    clear_slices();
    add_new_keys(maker, 0, 20, 2);
    add_new_keys(maker, 1, 15, 1);
    add_new_keys(maker, 5, 10, 8);
    for (int s = 6; s < 8; s++) add_new_keys(maker, s, 20, 2);
    send(join_traffic(prefix, interleave()));
    read_counters();
    close_now();

    // With FULL_MARGIN at 0 a slice asks to close as soon as an insert
    // arrives beyond a limit, and the engine closes within 4 cycles. The
    // records of that window are dropped by the limit: slice 1 at 20 keys and
    // slice 5 at 100 offsets.
    engine.close_delay = 4;
    clear_slices();
    add_new_keys(maker, 1, 40, 1);
    add_new_keys(maker, 2, 10, 2);
    run_chunk(interleave());
    wait_settled();
    if (!engine.last_flags[0]) bench_error("no key dropped at the key limit of 20");

    clear_slices();
    add_new_keys(maker, 5, 10, 16);
    add_new_keys(maker, 4, 10, 2);
    run_chunk(interleave());
    wait_settled();
    if (!engine.last_flags[1]) bench_error("no offset dropped at the offset limit of 100");
    engine.close_delay = -1;
  endtask

  // Sends a chunk whose drain is known and times a KEY_LIMIT write of slice
  // 2 so that its node takes it a given number of cycles after rec_close.
  task automatic timed_write(input stim_queue_t traffic, input int offset_cycles, input logic [31:0] value);
    real target;
    real lead;
    real taken_at;
    run_chunk(traffic);
    target = engine.last_close_time + offset_cycles * clk_period;
    lead   = (7 + node_of_slice(2)) * RING_PERIOD_NS + RING_PERIOD_NS / 2.0;
    if (target - lead > $realtime) #(target - lead - $realtime);
    write_slice(2, REG_KEY_LIMIT, value);
    ring.read(node_of_slice(2), REG_KEY_LIMIT);
    ring.flush();
    taken_at = config_events[config_events.size()-1].at;
    wait_settled();
    $display("KEY_LIMIT %0d taken by its node %0.1f ns from the trailer, %0d cycles after rec_close", value,
             taken_at - engine.last_trailer_time, engine.last_drain);
  endtask

  task automatic test_config_timing();
    logic [SEED_BITS-1:0] seed;
    key_maker             maker;
    stim_queue_t          traffic;
    int                   drain_limit_42;
    int                   drain_limit_21;
    seed  = default_seed();
    maker = new(seed);
    engine.close_delay = -1;

    // Two writes to one limit while the first chunk runs
    write_slice(2, REG_FULL_MARGIN, 0);
    write_slice(2, REG_KEY_LIMIT, 10);
    write_slice(2, REG_KEY_LIMIT, 42);
    ring.read(node_of_slice(2), REG_KEY_LIMIT);
    run_chunk(spread(100, 256, 10));

    // 60 new keys in slice 2. Its drain is measured with each limit, 42
    // (0x2A) and 21 (0x15), which differ in each of their six low bits, so a
    // torn value matches neither.
    clear_slices();
    add_new_keys(maker, 2, 60, 1);
    for (int s = 4; s < 8; s++) add_new_keys(maker, s, 20, 1);
    traffic = interleave();
    run_chunk(traffic);
    write_slice(2, REG_KEY_LIMIT, 21);
    wait_settled();
    drain_limit_42 = engine.last_drain;
    run_chunk(traffic);
    wait_settled();
    drain_limit_21 = engine.last_drain;

    // A write onto the last cycle of the drain may be taken at that idle or
    // at the next, so the chunk after it has two possible limits and the one
    // after that has the new one. The second write lands just after the
    // trailer, before cap_ready rises.
    timed_write(traffic, drain_limit_21 - 1, 42);
    run_chunk(traffic);
    wait_settled();
    timed_write(traffic, drain_limit_42 + 3, 21);
    run_chunk(traffic);
    wait_settled();
    run_chunk(traffic);
    wait_settled();
  endtask

  task automatic test_core_reset();
    logic [SEED_BITS-1:0] seed;
    key_maker             maker;
    stim_queue_t          traffic;
    stim_queue_t          first;

    // Eight new seed words and a key limit on slice 4, taken at the next idle
    engine.close_when_done = 0;
    seed = new_seed_words(8);
    write_slice(4, REG_KEY_LIMIT, 30);
    write_slice(4, REG_FULL_MARGIN, 0);
    ring.flush();
    close_now();

    maker = new(seed);
    clear_slices();
    add_new_keys(maker, 4, 40, 1);
    for (int s = 0; s < SLICES; s++) begin
      if (s != 4) add_new_keys(maker, s, 6, 3);
    end
    traffic = interleave();

    // Core reset in mid-traffic, then a record and rec_close in the first cycle after it
    engine.plan = traffic;
    wait_open(2);
    while (engine.current.records < 60) @(posedge clk);
    first.push_back(random_records(2'b11, 1));
    engine.core_reset(20, first);
    wait_open(3);

    // Counters restart from 0, the ring kept its values and the core took
    // them again, so slice 4 asks to close at 30 keys under the new seed.
    engine.close_when_done = 0;
    read_counters();
    ring.read(node_of_slice(4), REG_KEY_LIMIT);
    for (int w = 0; w < 8; w++) ring.read(TOP_NODE, 8'(REG_SEED0 + w));
    ring.flush();
    engine.close_when_done = 1;
    run_chunk(traffic);
    if (!engine.current.requested) bench_error("slice 4 did not ask to close at its key limit after the core reset");

    // Core reset in the middle of the posting stream
    while (engine.got.size() < 21) @(posedge clk);
    first.delete();
    first.push_back(stim(2'b01, random.next64(), '0));
    engine.core_reset(10, first);
    wait_open(4);
    run_chunk(traffic);
  endtask

  task automatic test_ring_reset();
    logic [SEED_BITS-1:0] seed;
    key_maker             maker;
    stim_queue_t          traffic;
    stim_queue_t          first;
    ring_request_t        request;

    engine.close_when_done = 0;
    seed = new_seed_words(8);
    write_slice(6, REG_KEY_LIMIT, 25);
    write_slice(6, REG_FULL_MARGIN, 0);
    ring.flush();
    close_now();

    maker = new(seed);
    clear_slices();
    add_new_keys(maker, 6, 40, 1);
    for (int s = 0; s < SLICES; s++) begin
      if (s != 6) add_new_keys(maker, s, 6, 3);
    end
    traffic = interleave();

    // Ring reset two bytes before the end of a frame, in mid-traffic. A
    // write in the first cycle after it must be dropped.
    engine.plan = traffic;
    wait_open(2);
    while (engine.current.records < 40) @(posedge clk);
    for (int w = 0; w < 6; w++) ring.read(TOP_NODE, 8'(REG_SEED0 + w));
    while (ring.sending.size() != 3) @(posedge ring_clk);
    request = ring.make_request(node_of_slice(0), 1, REG_KEY_LIMIT, 32'd7, "write in the first cycle after the ring reset");
    request.dropped = 1;
    ring.reset(6, 1, request);
    ring.read(node_of_slice(0), REG_KEY_LIMIT);
    ring.read(node_of_slice(6), REG_KEY_LIMIT);
    ring.read(TOP_NODE, REG_SEED0);
    ring.read(TOP_NODE, REG_ID);
    ring.flush();

    // The chunk in progress keeps the core's values; the next takes the reset values.
    wait_closed(2);
    run_chunk(traffic);

    // Both resets in mid-traffic, the core's held longer so that the ring's
    // reset values are what it takes. Traffic now follows the default seed,
    // and a key limit written before the resets must not survive them.
    seed  = default_seed();
    maker = new(seed);
    clear_slices();
    add_new_keys(maker, 6, 40, 1);
    for (int s = 0; s < SLICES; s++) begin
      if (s != 6) add_new_keys(maker, s, 6, 3);
    end
    traffic = interleave();
    wait_open(4);
    write_slice(6, REG_KEY_LIMIT, 25);
    write_slice(6, REG_FULL_MARGIN, 0);
    ring.flush();
    engine.plan = traffic;
    while (engine.current.records < 40) @(posedge clk);
    first.push_back(random_records(2'b11));
    request.dropped = 0;
    fork
      ring.reset(6, 0, request);
      engine.core_reset(100, first);
    join
    wait_open(5);
    ring.read(node_of_slice(6), REG_KEY_LIMIT);
    run_chunk(traffic);
    if (engine.current.requested) bench_error("a key limit written before both resets was still in use");
  endtask

  // Each reset is held for exactly its minimum of 3 cycles of its clock, from
  // one falling edge to another, so that it spans exactly three rising edges.
  task automatic test_reset_pulse();
    logic [SEED_BITS-1:0] seed;
    key_maker             maker;
    stim_queue_t          traffic;
    stim_queue_t          first;
    chunk_info            cut;
    int                   opened;
    int                   closed;
    int                   reset_trailers;

    // Seed words and a key limit on slice 2, taken at the next idle. The
    // seed starts from the ring's values, which a test before may have set.
    engine.close_when_done = 0;
    do begin
      for (int w = 0; w < SEED_WORDS; w++) seed[32*w +: 32] = ring.shadow[TOP_NODE][8'(REG_SEED0 + w)];
      for (int w = 0; w < 4; w++) seed[32*w +: 32] = random.next32();
      maker = new(seed);
    end while (!maker.full_rank);
    for (int w = 0; w < 4; w++) ring.write(TOP_NODE, 8'(REG_SEED0 + w), seed[32*w +: 32]);
    write_slice(2, REG_KEY_LIMIT, 30);
    write_slice(2, REG_FULL_MARGIN, 0);
    ring.flush();
    close_now();

    clear_slices();
    add_new_keys(maker, 2, 40, 1);
    for (int s = 0; s < SLICES; s++) begin
      if (s != 2) add_new_keys(maker, s, 6, 3);
    end
    traffic = interleave();

    // Core reset while records flow and a ring read passes, then records in
    // the first cycle after it
    opened = engine.chunks_opened;
    engine.plan = traffic;
    wait_open(opened + 1);
    while (engine.current.records < 50) @(posedge clk);
    for (int w = 0; w < 4; w++) ring.read(TOP_NODE, 8'(REG_SEED0 + w));
    ring.read(node_of_slice(2), REG_KEY_LIMIT);
    while (ring.sending.size() == 0) @(posedge clk);
    reset_trailers = engine.reset_trailers;
    first.push_back(random_records(2'b11));
    first.push_back(random_records(2'b11, 1));
    engine.reset_delay = 0.0;
    engine.core_reset(3, first);
    engine.reset_delay = 0.3;
    wait_open(opened + 2);
    if (engine.reset_trailers != reset_trailers + 1) begin
      bench_error($sformatf("%0d reset trailers after a core reset of 3 cycles", engine.reset_trailers - reset_trailers));
    end
    ring.flush();

    // Counters restart, and the ring kept its values, which the core took
    // again: slice 2 asks to close at 30 keys under the new seed.
    engine.close_when_done = 0;
    read_counters();
    ring.read(node_of_slice(2), REG_KEY_LIMIT);
    ring.read(node_of_slice(2), REG_FULL_MARGIN);
    for (int w = 0; w < 4; w++) ring.read(TOP_NODE, 8'(REG_SEED0 + w));
    ring.flush();
    engine.close_when_done = 1;
    run_chunk(traffic);
    if (!engine.current.requested) bench_error("slice 2 did not ask to close at its key limit after the core reset");

    // Ring reset in mid-traffic while a frame enters. The chunk in progress
    // keeps the core's values, and slice 2 still asks to close at 30 keys.
    wait_open(opened + 3);
    cut    = engine.current;
    closed = engine.chunks_closed;
    engine.plan = traffic;
    while (engine.current.records < 40) @(posedge clk);
    for (int w = 0; w < 4; w++) ring.read(TOP_NODE, 8'(REG_SEED0 + w));
    while (ring.sending.size() != 4) @(posedge ring_clk);
    ring.reset_delay = 0.0;
    ring.reset(3, 0, ring.make_request(0, 0, 8'h00, 32'h0, "unused"));
    ring.reset_delay = 2.0;
    ring.read(node_of_slice(2), REG_KEY_LIMIT);
    ring.read(node_of_slice(2), REG_FULL_MARGIN);
    ring.read(TOP_NODE, REG_SEED0);
    ring.read(TOP_NODE, REG_ID);
    ring.flush();
    wait_closed(closed + 1);
    if (!cut.requested) bench_error("the chunk in progress at the ring reset did not keep the core's key limit");

    // The next chunk takes the reset values: the default seed and a key
    // limit of 128, so 40 keys in slice 2 raise no request.
    seed  = default_seed();
    maker = new(seed);
    clear_slices();
    add_new_keys(maker, 2, 40, 1);
    for (int s = 0; s < SLICES; s++) begin
      if (s != 2) add_new_keys(maker, s, 6, 3);
    end
    wait_open(opened + 4);
    run_chunk(interleave());
    if (engine.current.requested) bench_error("a key limit written before the ring reset was still in use");
  endtask

  // Register writes while a chunk is open, so the core takes them at the next
  // idle. A small margin and a low limit let records be dropped at the limit.
  task automatic random_writes(input int slice);
    write_slice(slice, REG_FULL_MARGIN, 32'(random.range(0, 4)));
    if (random.chance(40)) write_slice(slice, REG_KEY_LIMIT, 32'(random.range(10, 60)));
    else if (random.chance(50)) write_slice(slice, REG_OFFSET_LIMIT, 32'(random.range(50, 300)));
    repeat (random.range(0, 3)) begin
      case (random.below(5))
        0: write_slice(slice, REG_KEY_LIMIT, random.chance(20) ? 32'd128 : 32'(random.range(10, 255)));
        1: write_slice(slice, REG_OFFSET_LIMIT, random.chance(20) ? 32'd1024 : 32'(random.range(50, 2047)));
        2: write_slice(slice, REG_FULL_MARGIN, random.chance(70) ? 32'(random.range(0, 6)) : 32'(random.range(7, 40)));
        3: write_slice(slice, REG_STASH_MARGIN, random.chance(20) ? 32'd4 : 32'(random.range(2, 15)));
        default: begin
          logic [7:0] addr;
          addr = 8'(REG_SEED0 + random.below(SEED_WORDS));
          ring.write(TOP_NODE, addr, random.next32());
        end
      endcase
    end
    ring.flush();
  endtask

  // Each chunk sends more to one slice, whose registers were changed while
  // the chunk before it ran.
  task automatic test_random();
    int focus;
    focus = random.below(SLICES);
    for (int n = 0; n < 3; n++) begin
      key_maker             maker;
      logic [SEED_BITS-1:0] seed;
      int                   next_focus;
      wait_open(engine.chunks_closed + 1);
      seed  = engine.current.options[engine.current.options.size()-1].values.seed;
      maker = new(seed);
      next_focus = random.below(SLICES);
      if (random.chance(80)) random_writes(next_focus);
      engine.close_delay = random.chance(30) ? -1 : random.below(5);
      if (random.chance(40)) begin
        repeat (random.range(1, 3)) begin
          stim_t step;
          step       = random_records(2'b00);
          step.valid = 2'(random.below(4));
          step.close = random.chance(30);
          engine.after_close.push_back(step);
        end
      end
      case (random.below(4))
        0: begin
          int cycles;
          int pool_size;
          cycles    = random.range(50, 1200);
          pool_size = random.range(256, 4096);
          run_chunk(spread(cycles, pool_size, random.below(60)));
        end
        1: begin
          int cycles;
          int pool_size;
          cycles    = random.range(50, 1200);
          pool_size = random.range(8, 512);
          run_chunk(sparse(cycles, pool_size, random.below(60)));
        end
        default: begin
          logic [18:0] shared;
          int          count;
          int          repeats;
          clear_slices();
          for (int s = 0; s < SLICES; s++) begin
            count   = random.range(0, 20);
            repeats = random.range(1, 3);
            add_new_keys(maker, s, count, repeats, random.below(256));
          end
          count   = random.range(20, 140);
          repeats = random.range(1, 4);
          add_new_keys(maker, focus, count, repeats, random.below(256));
          if (random.chance(50)) begin
            shared      = 19'(random.next32());
            shared[2:0] = 3'(focus);
            count       = random.range(3, 13);
            for (int k = 0; k < count; k++) per_slice[focus].push_back(maker.with_hash(random.next64(), shared));
          end
          run_chunk(interleave());
        end
      endcase
      focus = next_focus;
    end
  endtask

  // Four chunks of 128 new keys in each slice. In chunk c, key A takes
  // way-0 bucket 64c + 63, keys V0 to V63 share that bucket and take way-1
  // buckets 64c to 64c + 63, and keys W0 to W62 take way-0 buckets 64c to
  // 64c + 62, where way 1 is already taken. Every key thus has exactly one
  // free slot, so a bucket flag held at taken moves a key to the stash. With
  // STASH_MARGIN at 1 that raises cap_close_req, which no chunk here may do.
  task automatic test_buckets();
    logic [SEED_BITS-1:0] seed;
    key_maker             maker;
    seed  = default_seed();
    maker = new(seed);

    engine.close_when_done = 0;
    for (int s = 0; s < SLICES; s++) begin
      write_slice(s, REG_FULL_MARGIN, 0);
      write_slice(s, REG_STASH_MARGIN, 1);
    end
    ring.flush();
    close_now();

    for (int c = 0; c < 4; c++) begin
      clear_slices();
      for (int s = 0; s < SLICES; s++) begin
        logic [63:0] base;
        int          spare;
        base  = random.next64();
        spare = random.below(256);
        per_slice[s].push_back(maker.place(base, s, 64 * c + 63, spare));
        for (int j = 0; j < 64; j++) begin
          base = random.next64();
          per_slice[s].push_back(maker.place(base, s, 64 * c + 63, 64 * c + j));
        end
        for (int k = 0; k < 63; k++) begin
          base = random.next64();
          per_slice[s].push_back(maker.place(base, s, 64 * c + k, 64 * c + k));
        end
      end

      // The last chunk rewrites every seed word with its own value, so the
      // core spends about 2 us taking them after the trailer. The counters
      // of that chunk are read in this window.
      if (c == 3) write_seed(seed);
      if (c < 3) begin
        run_chunk(interleave());
      end else begin
        fork
          run_chunk(interleave());
          read_held_counters();
        join
      end
      wait_settled();
      if (engine.last_requested) bench_error($sformatf("bucket chunk %0d asked to close", c));
    end
  endtask

  // Sixteen keys in each slice take eight offsets a round for six rounds, so
  // block b of a slice links to block b + 16 and every list crosses five
  // links. Every key shares its upper 16, 32 or 48 bits with keys of every
  // other slice, so each merge node orders keys that differ only below one of
  // its compare parts.
  task automatic test_chains();
    logic [SEED_BITS-1:0] seed;
    logic [63:0]          prefix;
    logic [63:0]          keys[SLICES][16];
    stim_queue_t          traffic;
    seed   = default_seed();
    prefix = random.next64();

    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 16; i++) begin
        bit fresh;
        do begin
          keys[s][i] = key_with_prefix(seed, s, prefix, 16 * (1 + i % 3));
          fresh = 1;
          for (int j = 0; j < i; j++) begin
            if (keys[s][j] == keys[s][i]) fresh = 0;
          end
        end while (!fresh);
      end
    end

    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 16; i++) begin
        for (int pair = 0; pair < 4; pair++) begin
          for (int s = 0; s < SLICES; s++) traffic.push_back(stim(2'b11, keys[s][i], keys[s][i]));
        end
      end
    end
    run_chunk(traffic);
    wait_settled();
    if (engine.last_keys != 128 || engine.last_stored != 6144 || engine.last_dropped != 0) begin
      bench_error($sformatf("chain chunk stored %0d keys and %0d offsets", engine.last_keys, engine.last_stored));
    end
  endtask

  // A record presented after rec_close is dropped by the block, but its key
  // still travels to the slices as lane 1 data. Each chunk ends with key A in
  // one slice one cycle before rec_close and key B in another slice in the
  // rec_close cycle, each after n earlier records, and repeats A and B on
  // lane 1 in the first and second cycles after rec_close. Two cycles after
  // its last insert a slice that looks such a key up finds the state from
  // before that insert, and must still write nothing. The earlier records of a
  // key come every second cycle, so some of them meet the same stale state
  // from the ingress queue inside the chunk. Over n from 1 to 7 the key's last
  // offset falls in each of the four offset SRAMs and in both rows of its
  // block, and the key sits in way 0 or, behind a key that holds its way-0
  // bucket, in way 1.
  task automatic test_close_repeat();
    logic [SEED_BITS-1:0] seed;
    key_maker             maker;
    stim_queue_t          traffic;
    seed  = default_seed();
    maker = new(seed);

    for (int n = 1; n < 8; n++) begin
      for (int p = 0; p < SLICES / 2; p++) begin
        int          slice_a;
        int          slice_b;
        bit          way1;
        int          index0_a;
        int          index0_b;
        logic [63:0] key_a;
        logic [63:0] key_b;
        logic [63:0] holder_a;
        logic [63:0] holder_b;
        slice_a  = 2 * p + (n + n / 4) % 2;
        slice_b  = 4 * p + 1 - slice_a;
        way1     = ((n / 4) + p) % 2 == 1;
        index0_a = random.below(256);
        index0_b = random.below(256);
        key_a    = new_key(maker, slice_a, index0_a);
        key_b    = new_key(maker, slice_b, index0_b);
        holder_a = new_key(maker, slice_a, index0_a);
        holder_b = new_key(maker, slice_b, index0_b);

        traffic.delete();
        if (way1) begin
          traffic.push_back(stim(2'b11, holder_a, holder_b));
          traffic.push_back(stim(2'b00, '0, '0));
        end
        for (int i = 0; i < n; i++) begin
          traffic.push_back(stim(2'b11, key_a, key_b));
          traffic.push_back(stim(2'b00, '0, '0));
        end
        repeat (6) traffic.push_back(stim(2'b00, '0, '0));
        traffic.push_back(stim(2'b01, key_a, '0));
        traffic.push_back(stim(2'b01, key_b, '0, 1));
        engine.after_close.push_back(stim(2'b10, '0, key_a));
        engine.after_close.push_back(stim(2'b10, '0, key_b));
        run_chunk(traffic);
        wait_settled();

        if (engine.last_keys != 2 + 2 * int'(way1) || engine.last_stored != 2 * (n + 1) + 2 * int'(way1) ||
            engine.last_dropped != 0) begin
          bench_error($sformatf("repeat chunk with %0d offsets stored %0d keys and %0d offsets", n + 1,
                                engine.last_keys, engine.last_stored));
        end
      end
    end
  endtask

  // TEST SELECTION
  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "full_chunk":    test_full_chunk();
      "hot_key":       test_hot_key();
      "threshold":     test_threshold();
      "ring_regs":     test_ring_regs();
      "config_timing": test_config_timing();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "reset_pulse":   test_reset_pulse();
      "random":        test_random();
      "buckets":       test_buckets();
      "chains":        test_chains();
      "close_repeat":  test_close_repeat();
      default:         bench_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name several tests joined by '+', which then follow one another
  // in one simulation. Sign-off allows twelve runs, so a short test is added
  // behind an existing one instead of in a run of its own.
  task automatic run_tests();
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    wait_settled();
    ring.flush();
    if (engine.got.size() != 0) bench_error("posting words left over at the end of the run");
    if (engine.drain_max >= 0) $display("FIGURE drain_cycles %0d", engine.drain_max);
    if (print_rate && engine.rate_min >= 0.0) $display("FIGURE records_per_cycle %.3f", engine.rate_min);
    $display("%s: %0d chunks, %0d reset trailers, %0d ring frames, %0d cycles", test_name, engine.trailers,
             engine.reset_trailers, ring.frames_seen, engine.cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    random             = new(seed_value);
    engine.period      = clk_period;
    engine.random      = new(seed_value + 101);
    engine.offset_base = random.next32();
    ring.random        = new(seed_value + 202);
    deadline_ns        = 60000.0 * clk_period;

    bring_up();
    run_tests();
    finish_run();
  end

endmodule
