// Capture engine and storage writer of the top-level testbench.
module kokum_pib_tb_engine
  import pib_model_pkg::*;
  import kokum_pib_tb_pkg::*;
(
  input  logic         clk,
  output logic         rst_n,
  output logic [1:0]   rec_valid,
  output logic [63:0]  rec_key0,
  output logic [31:0]  rec_off0,
  output logic [63:0]  rec_key1,
  output logic [31:0]  rec_off1,
  output logic         rec_close,
  input  logic         cap_close_req,
  input  logic         cap_ready,
  input  logic         post_valid,
  input  logic         post_hdr,
  input  logic         post_last,
  input  logic [127:0] post_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DRAIN_LIMIT = 10000;

  // TIMING
  real period   = 1.0;
  int  cycle    = 0;
  bit  checking = 0;

  // ENGINE CONTROL
  stim_t plan[$];
  stim_t inject[$];
  stim_t after_close[$];         // presented in the cycles right after the next rec_close
  int    close_delay     = -1;   // cycles from the first request seen to rec_close, -1 draws 0 to 4
  bit    close_when_done = 1;    // close once the plan of the chunk has run out
  bit    close_asap      = 0;
  bit    measure_next    = 0;
  bit    loose_next      = 0;
  prng   random = new(1);

  // RESET CONTROL
  bit    reset_pending = 0;
  int    reset_hold    = 0;
  real   reset_delay   = 0.3;    // from the falling edge to the fall of rst_n, in cycles
  stim_t after_reset[$];
  int    resets_done   = 0;
  int    release_cycle = 0;

  // OBSERVED OUTPUTS
  logic  ready;
  logic  request;
  logic  prev_ready   = 1'b0;
  logic  prev_request = 1'b0;

  // CHUNK STATE
  chunk_info   current;
  chunk_info   last_chunk;         // the chunk whose trailer left last
  chunk_info   due[$];             // chunks whose trailer is due, null for a reset trailer
  bit          closed_since_rise  = 1;
  bit          plan_started       = 0;
  bit          counting           = 0;
  int          request_cycle      = -1;
  int          close_at           = -1;
  int          last_close_cycle   = -1000;
  real         idle_start         = 0.0;
  int          idle_drops         = 0;
  int          chunks_since_reset = 0;
  int          chunks_opened      = 0;
  int          chunks_closed      = 0;
  int          trailers           = 0;
  int          reset_trailers     = 0;
  int          last_drain         = 0;
  int          last_request_cycle = -1;
  real         last_close_time    = 0.0;
  real         last_trailer_time  = 0.0;
  bit          last_requested     = 0;
  int          offset_count       = 0;
  logic [31:0] offset_base        = 32'h0;

  // STORAGE WRITER
  post_stream_t got;
  int           last_keys     = 0;
  int           last_stored   = 0;
  int           last_dropped  = 0;
  logic [3:0]   last_flags    = 4'h0;
  int           queue_drops   = 0;

  // FIGURES
  int  drain_max = -1;
  real rate_min  = -1.0;

  initial begin
    rst_n     = 1'b0;
    rec_valid = 2'b00;
    rec_key0  = '0;
    rec_off0  = '0;
    rec_key1  = '0;
    rec_off1  = '0;
    rec_close = 1'b0;
  end

  // CYCLE PROCESS
  // Outputs are read and records driven at the falling edge, half a cycle
  // before the rising edge that captures them. A time step of the bench's
  // own would cost as much as a clock edge, since every step evaluates all
  // of the design's clock-gate triggers.
  always begin
    @(negedge clk);
    cycle++;
    ready   = cap_ready;
    request = cap_close_req;
    if (checking) begin
      watch_posting();
      watch_handshake();
    end
    drive();
    prev_ready   = ready;
    prev_request = request;
    if (reset_pending && rst_n) begin
      #(reset_delay * period);
      assert_reset();
    end
  end

  // OFFSETS
  function automatic logic [31:0] next_offset();
    offset_count++;
    return offset_base + 32'(offset_count) * 32'h9E37_79B1;
  endfunction

  function automatic logic [63:0] junk64();
    return random.next64();
  endfunction

  // DRIVE ONE CYCLE
  task automatic drive();
    stim_t s;
    bit    open_now;
    s      = stim(2'b00, '0, '0, 0);
    s.key0 = junk64();
    s.key1 = junk64();
    open_now = rst_n && ready && !closed_since_rise;

    if (!rst_n) begin
      s.valid = 2'(random.below(4));
      if (checking) begin
        if (reset_hold > 0) reset_hold--;
        if (reset_hold == 0) begin
          release_reset();
          if (after_reset.size() > 0) begin
            s = after_reset.pop_front();
            while (after_reset.size() > 0) inject.push_back(after_reset.pop_front());
          end
        end
      end
    end else if (reset_pending) begin
      s.valid = 2'b00;
    end else if (inject.size() > 0) begin
      s = inject.pop_front();
      if (open_now && close_at >= 0 && cycle >= close_at) s.close = 1;
    end else if (open_now) begin
      if (close_at >= 0 && cycle >= close_at) begin
        if (plan.size() > 0) s = plan.pop_front();
        s.close = 1;
      end else if (plan.size() > 0) begin
        s = plan.pop_front();
        plan_started = 1;
      end else if (close_asap || (close_when_done && plan_started)) begin
        s.close = 1;
      end
    end
    present(s, open_now);
  endtask

  task automatic present(input stim_t s, input bit open_now);
    taken_t records;
    records.cycle = cycle;
    records.valid = s.valid;
    records.key0  = s.valid[0] ? s.key0 : junk64();
    records.key1  = s.valid[1] ? s.key1 : junk64();
    records.off0  = s.valid[0] ? next_offset() : random.next32();
    records.off1  = s.valid[1] ? next_offset() : random.next32();
    rec_valid = s.valid;
    rec_key0  = records.key0;
    rec_off0  = records.off0;
    rec_key1  = records.key1;
    rec_off1  = records.off1;
    rec_close = s.close;

    if (!rst_n) return;
    if (open_now) begin
      if (s.valid != 2'b00) current.take(records);
      if (s.close) close_chunk();
    end else if (counting) begin
      idle_drops += int'(s.valid[0]) + int'(s.valid[1]);
    end
  endtask

  function automatic void close_chunk();
    current.finish(cycle);
    due.push_back(current);
    closed_since_rise = 1;
    last_close_cycle  = cycle;
    last_close_time   = $realtime;
    chunks_closed++;
    current.requested  = request_cycle >= 0;
    last_request_cycle = request_cycle;
    plan.delete();
    while (after_close.size() > 0) inject.push_back(after_close.pop_front());
    plan_started  = 0;
    close_asap    = 0;
    close_at      = -1;
    request_cycle = -1;
  endfunction

  // HANDSHAKE CHECKS
  function automatic void open_chunk();
    bench_config values[$];
    chunk_configs(idle_start, $realtime, values);
    current = new(chunks_opened, cycle, values);
    current.loose   = loose_next;
    current.measure = measure_next;
    loose_next   = 0;
    measure_next = 0;
    chunks_opened++;
    closed_since_rise = 0;
    plan_started      = 0;
    request_cycle     = -1;
    close_at          = -1;
    counting          = 1;
    if (values.size() > 1) begin
      $display("chunk %0d opens at cycle %0d with two possible register sets", current.index, cycle);
    end
  endfunction

  function automatic void watch_handshake();
    bit open_now;
    if (!rst_n) begin
      if (ready !== 1'b0 || request !== 1'b0 || post_valid !== 1'b0) begin
        bench_error("cap_ready, cap_close_req or post_valid not low during the core reset");
      end
      return;
    end
    if ($isunknown({ready, request, post_valid})) begin
      bench_error("unknown value on cap_ready, cap_close_req or post_valid");
      return;
    end

    if (ready && !prev_ready) begin
      if (due.size() != 0) bench_error("cap_ready rose before the last trailer left");
      if (prev_request) bench_error("cap_ready rose while cap_close_req was high");
      open_chunk();
    end
    if (!ready && prev_ready && !closed_since_rise) bench_error("cap_ready fell before rec_close");
    if (cycle == last_close_cycle + 2 && ready) bench_error("cap_ready still high two cycles after rec_close");

    open_now = ready && !closed_since_rise;
    if (request) begin
      if (!open_now && cycle != last_close_cycle + 1) begin
        bench_error("cap_close_req high while no chunk is open");
      end
      if (open_now && !prev_request) begin
        if (!current.request_justified(cycle)) begin
          bench_error($sformatf("cap_close_req rose in cycle %0d of chunk %0d with no slice near its limits",
                                cycle - current.rise_cycle, current.index));
        end
      end
      if (open_now && request_cycle < 0) begin
        request_cycle = cycle;
        close_at      = cycle + ((close_delay < 0) ? random.range(0, 4) : close_delay);
      end
    end else if (prev_request && open_now) begin
      bench_error("cap_close_req fell while the chunk was open");
    end
  endfunction

  // POSTING STREAM
  function automatic void watch_posting();
    post_word_t word;
    if (!rst_n) return;
    if (due.size() > 0) begin
      if (due[0] != null) begin
        if (!due[0].drain_reported && cycle - due[0].close_cycle > DRAIN_LIMIT) begin
          bench_error($sformatf("no trailer for chunk %0d within %0d cycles of rec_close", due[0].index, DRAIN_LIMIT));
          due[0].drain_reported = 1;
        end
      end
    end
    if (post_valid !== 1'b1) return;
    word = {post_last, post_hdr, post_data};
    if ($isunknown(word)) begin
      bench_error("unknown bits in a posting word");
      return;
    end
    if (post_hdr && post_last) bench_error("post_hdr and post_last high together");
    if (due.size() == 0) begin
      bench_error($sformatf("posting word with no chunk due: %s", word_text(word)));
      return;
    end
    got.push_back(word);
    if (post_last) end_stream();
  endfunction

  function automatic void end_stream();
    chunk_info chunk;
    int        drain;
    chunk = due.pop_front();
    if (chunk == null) begin
      if (got.size() != 1 || got[0] !== reset_trailer_word()) begin
        bench_error($sformatf("expected one reset trailer, got %0d words ending in %s", got.size(),
                              word_text(got[got.size()-1])));
      end
      reset_trailers++;
    end else begin
      last_chunk = chunk;
      drain = cycle - chunk.close_cycle;
      if (drain > drain_max) drain_max = drain;
      last_drain     = drain;
      last_requested = chunk.requested;
      if (chunk.loose) check_loose(chunk);
      else check_exact(chunk);
      last_keys    = int'(got[got.size()-1][15:0]);
      last_stored  = int'(got[got.size()-1][31:16]);
      last_dropped = int'(got[got.size()-1][47:32]);
      last_flags   = got[got.size()-1][51:48];
      if (chunk.measure && last_dropped != 0) begin
        bench_error($sformatf("chunk %0d lost %0d records at two records a cycle", chunk.index, last_dropped));
      end
      if (chunk.measure && chunk.first_cycle >= 0) begin
        real rate;
        rate = real'(last_stored) / real'(chunk.close_cycle - chunk.first_cycle + 1);
        if (rate_min < 0.0 || rate < rate_min) rate_min = rate;
      end
      $display("chunk %0d: %0d records, %0d keys, %0d offsets stored, %0d dropped, flags %04b, drain %0d cycles",
               chunk.index, chunk.records, int'(got[got.size()-1][15:0]), last_stored, last_dropped,
               last_flags, drain);
      trailers++;
      chunks_since_reset++;
    end
    got.delete();
    idle_start        = $realtime;
    last_trailer_time = $realtime;
  endfunction

  function automatic void check_exact(input chunk_info chunk);
    int difference;
    int position;
    foreach (chunk.options[i]) begin
      if (first_difference(got, chunk.options[i].expected) < 0) begin
        if (chunk.options.size() > 1) begin
          string side;
          side = "early";
          if (i > 0) side = "late";
          $display("chunk %0d matches the register set of the %s end of its idle window", chunk.index, side);
        end
        return;
      end
    end
    position = first_difference(got, chunk.options[0].expected);
    bench_error($sformatf("chunk %0d stream differs from the model at word %0d of %0d (expected %0d words)",
                          chunk.index, position, got.size(), chunk.options[0].expected.size()));
    for (int i = position; i < position + 3; i++) begin
      if (i < got.size()) $display("  got      %0d: %s", i, word_text(got[i]));
      if (i < chunk.options[0].expected.size()) $display("  expected %0d: %s", i, word_text(chunk.options[0].expected[i]));
    end
    $display("  got trailer      %s", word_text(got[got.size()-1]));
    $display("  expected trailer %s", word_text(chunk.options[0].expected[chunk.options[0].expected.size()-1]));
  endfunction

  // Consistency checks for a chunk with queue-full drops. Which inserts meet
  // a full queue depends on the slices' timing, so the stream is checked for
  // form, order and counts, and each key's offsets for being whole inserts
  // in capture order.
  function automatic void check_loose(input chunk_info chunk);
    int          position;
    int          keys;
    int          offsets;
    logic [63:0] previous_key;
    post_word_t  trailer;
    bit          cut_seen;
    int          expected_drops;
    position = 0;
    keys     = 0;
    offsets  = 0;
    cut_seen = 0;
    previous_key = '0;
    while (position < got.size() - 1) begin
      post_word_t  header;
      logic [63:0] key;
      int          count;
      logic [31:0] stored[$];
      logic [31:0] offered[$];
      int          pair_of[$];
      int          cursor;
      header = got[position];
      if (header[129] || !header[128] || header[127:97] != 0 || header[95:75] != 0) begin
        bench_error($sformatf("chunk %0d word %0d is not a header: %s", chunk.index, position, word_text(header)));
        return;
      end
      key   = header[63:0];
      count = int'(header[74:64]);
      if (header[HEADER_CUT_BIT]) cut_seen = 1;
      if (keys > 0 && key <= previous_key) bench_error($sformatf("chunk %0d keys out of order at word %0d", chunk.index, position));
      if (count < 1 || count > MAX_OFFSETS) bench_error($sformatf("chunk %0d header with %0d offsets", chunk.index, count));
      if (position + 1 + (count + 3) / 4 > got.size() - 1) begin
        bench_error($sformatf("chunk %0d list of key %016h runs into the trailer", chunk.index, key));
        return;
      end
      for (int m = 0; m < (count + 3) / 4; m++) begin
        post_word_t word;
        word = got[position + 1 + m];
        if (word[129] || word[128]) bench_error($sformatf("chunk %0d header or trailer inside a list", chunk.index));
        for (int lane = 0; lane < 4; lane++) begin
          if (4 * m + lane < count) stored.push_back(word[32*lane +: 32]);
          else if (word[32*lane +: 32] != 0) bench_error($sformatf("chunk %0d nonzero lane past the count", chunk.index));
        end
      end

      // Offered offsets of this key, with the partner of each merged pair
      foreach (chunk.taken[t]) begin
        bit pair;
        pair = chunk.taken[t].valid == 2'b11 && chunk.taken[t].key0 == chunk.taken[t].key1;
        if (chunk.taken[t].valid[0] && chunk.taken[t].key0 == key) begin
          offered.push_back(chunk.taken[t].off0);
          pair_of.push_back(pair ? 1 : 0);
        end
        if (chunk.taken[t].valid[1] && chunk.taken[t].key1 == key) begin
          offered.push_back(chunk.taken[t].off1);
          pair_of.push_back(pair ? 2 : 0);
        end
      end
      cursor = 0;
      for (int k = 0; k < stored.size(); k++) begin
        while (cursor < offered.size() && offered[cursor] != stored[k]) cursor++;
        if (cursor >= offered.size()) begin
          bench_error($sformatf("chunk %0d key %016h offset %08h not offered or out of order", chunk.index, key, stored[k]));
          break;
        end
        if (pair_of[cursor] == 1 && !header[HEADER_CUT_BIT] &&
            (k + 1 >= stored.size() || cursor + 1 >= offered.size() || stored[k+1] != offered[cursor+1])) begin
          bench_error($sformatf("chunk %0d key %016h stored half of a merged pair", chunk.index, key));
        end
        if (pair_of[cursor] == 2 && (k == 0 || stored[k-1] != offered[cursor-1])) begin
          bench_error($sformatf("chunk %0d key %016h stored the second half of a merged pair alone", chunk.index, key));
        end
        cursor++;
      end
      keys++;
      offsets += count;
      previous_key = key;
      position += 1 + (count + 3) / 4;
    end

    trailer = got[got.size()-1];
    expected_drops = chunk.records - offsets;
    if (expected_drops > 65535) expected_drops = 65535;
    if (int'(trailer[15:0]) != keys || int'(trailer[31:16]) != offsets || int'(trailer[47:32]) != expected_drops ||
        trailer[127:52] != 0) begin
      bench_error($sformatf("chunk %0d trailer %s does not add up: %0d keys, %0d offsets, %0d records",
                            chunk.index, word_text(trailer), keys, offsets, chunk.records));
    end

    // With the default margins no record is dropped for capacity.
    if (trailer[50:48] != 0 || cut_seen) bench_error($sformatf("chunk %0d dropped records for capacity", chunk.index));
    if (trailer[51] != (expected_drops > 0)) bench_error($sformatf("chunk %0d queue-full flag does not match the drops", chunk.index));
    queue_drops += expected_drops;
  endfunction

  // CORE RESET
  task automatic core_reset(input int hold_cycles, input stim_queue_t first_cycles);
    int done;
    done          = resets_done;
    reset_hold    = hold_cycles;
    after_reset   = first_cycles;
    reset_pending = 1;
    while (resets_done == done) @(posedge clk);
  endtask

  task automatic assert_reset();
    reset_pending = 0;
    rst_n = 1'b0;
    reset_begin();
    #(0.05 * period);
    if (cap_ready !== 1'b0 || cap_close_req !== 1'b0 || post_valid !== 1'b0) begin
      bench_error("cap_ready, cap_close_req or post_valid not low at once after rst_n fell");
    end
  endtask

  // The chunk in progress is lost. A stream that was leaving must have been
  // right as far as it went.
  function automatic void reset_begin();
    chunk_info kept[$];
    bit        prefix;
    if (due.size() > 0) begin
      if (due[0] != null) begin
        prefix = 0;
        foreach (due[0].options[i]) begin
          if (is_prefix(got, due[0].options[i].expected)) prefix = 1;
        end
        if (!prefix) bench_error($sformatf("the %0d words of chunk %0d before the reset differ from the model",
                                           got.size(), due[0].index));
        $display("core reset cuts chunk %0d after %0d of %0d words", due[0].index, got.size(),
                 due[0].options[0].expected.size());
      end
    end
    foreach (due[i]) begin
      if (due[i] == null) kept.push_back(due[i]);
    end
    due = kept;
    if (due.size() == 0) due.push_back(null);
    got.delete();
    current            = null;
    closed_since_rise  = 1;
    plan.delete();
    inject.delete();
    after_close.delete();
    plan_started       = 0;
    close_asap         = 0;
    close_at           = -1;
    request_cycle      = -1;
    counting           = 0;
    idle_drops         = 0;
    chunks_since_reset = 0;
    last_close_cycle   = -1000;
  endfunction

  function automatic void release_reset();
    rst_n         = 1'b1;
    idle_start    = $realtime;
    release_cycle = cycle;
    resets_done++;
  endfunction

  // The reset that starts the block has been held since time 0.
  function automatic void start(input int hold_cycles);
    reset_begin();
    reset_hold = hold_cycles;
    checking   = 1;
  endfunction

  // EXPECTED COUNTER VALUES
  function automatic logic [31:0] top_register(input logic [7:0] addr);
    case (addr)
      REG_ID:         return BLOCK_ID;
      REG_CHUNKS:     return 32'(chunks_since_reset);
      REG_IDLE_DROPS: return 32'(idle_drops);
      REG_RECORDS:    return (current == null) ? 32'h0 : 32'(current.records);
      default:        return 32'h0;
    endcase
  endfunction

endmodule
