// Slice testbench: drives pib_slice as the top would and checks its stream against the reference model.

// Port signals of the slice under test
interface pib_slice_pins (
  input logic clk,
  input logic ring_clk
);

  // RESETS
  logic         rst_n;
  logic         ring_rst_n;

  // DISPATCH
  logic         ins_open;
  logic [1:0]   ins_valid;
  logic         ins_pair;
  logic         ins_close;
  logic [63:0]  ins_key0;
  logic [31:0]  ins_off0;
  logic [15:0]  ins_idx0;
  logic [63:0]  ins_key1;
  logic [31:0]  ins_off1;
  logic [15:0]  ins_idx1;

  // STATUS AND STREAM
  logic         sl_full;
  logic         sl_idle;
  logic         pst_valid;
  logic         pst_hdr;
  logic         pst_last;
  logic [127:0] pst_data;
  logic         pst_credit;

  // RING AND TEST
  logic         ring_i_valid;
  logic [7:0]   ring_i_data;
  logic         ring_o_valid;
  logic [7:0]   ring_o_data;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

endinterface

module pib_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pib_model_pkg::*;

  // CLOCKS
  real  clk_period  = 1.0;
  real  ring_period = 8.0;
  logic clk         = 1'b0;
  logic ring_clk    = 1'b0;

  // The class below drives the slice through this interface, since the simulator misses
  // writes that a class makes to module signals and would leave the slice's inputs stale.
  pib_slice_pins pins (
    .clk      (clk),
    .ring_clk (ring_clk)
  );

  // SLICE INPUTS
  // The slice takes module copies of its inputs, made by a process that waits on the
  // interface. The simulator never re-evaluates logic whose only inputs are interface
  // signals that a class writes, so in a netlist the gates that decode the ring byte
  // alone were computed once at time 0 and never again.
  logic         rst_n;
  logic         ring_rst_n;
  logic         ins_open;
  logic [1:0]   ins_valid;
  logic         ins_pair;
  logic         ins_close;
  logic [63:0]  ins_key0;
  logic [31:0]  ins_off0;
  logic [15:0]  ins_idx0;
  logic [63:0]  ins_key1;
  logic [31:0]  ins_off1;
  logic [15:0]  ins_idx1;
  logic         pst_credit;
  logic         ring_i_valid;
  logic [7:0]   ring_i_data;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;

  initial forever begin
    rst_n        = pins.rst_n;
    ring_rst_n   = pins.ring_rst_n;
    ins_open     = pins.ins_open;
    ins_valid    = pins.ins_valid;
    ins_pair     = pins.ins_pair;
    ins_close    = pins.ins_close;
    ins_key0     = pins.ins_key0;
    ins_off0     = pins.ins_off0;
    ins_idx0     = pins.ins_idx0;
    ins_key1     = pins.ins_key1;
    ins_off1     = pins.ins_off1;
    ins_idx1     = pins.ins_idx1;
    pst_credit   = pins.pst_credit;
    ring_i_valid = pins.ring_i_valid;
    ring_i_data  = pins.ring_i_data;
    scan_en      = pins.scan_en;
    test_mode    = pins.test_mode;
    scan_in      = pins.scan_in;
    @(pins.rst_n, pins.ring_rst_n, pins.ins_open, pins.ins_valid, pins.ins_pair, pins.ins_close,
      pins.ins_key0, pins.ins_off0, pins.ins_idx0, pins.ins_key1, pins.ins_off1, pins.ins_idx1,
      pins.pst_credit, pins.ring_i_valid, pins.ring_i_data, pins.scan_en, pins.test_mode, pins.scan_in);
  end

  pib_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ins_open     (ins_open),
    .ins_valid    (ins_valid),
    .ins_pair     (ins_pair),
    .ins_close    (ins_close),
    .ins_key0     (ins_key0),
    .ins_off0     (ins_off0),
    .ins_idx0     (ins_idx0),
    .ins_key1     (ins_key1),
    .ins_off1     (ins_off1),
    .ins_idx1     (ins_idx1),
    .sl_full      (pins.sl_full),
    .sl_idle      (pins.sl_idle),
    .pst_valid    (pins.pst_valid),
    .pst_hdr      (pins.pst_hdr),
    .pst_last     (pins.pst_last),
    .pst_data     (pins.pst_data),
    .pst_credit   (pst_credit),
    .ring_i_valid (ring_i_valid),
    .ring_i_data  (ring_i_data),
    .ring_o_valid (pins.ring_o_valid),
    .ring_o_data  (pins.ring_o_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (pins.scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase so that no edge meets one of clk.
  initial begin
    #0.37;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // RESULTS
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", failures);
      $error("slice bench found %0d mismatches", failures);
    end
    $finish;
  endtask

  initial begin
    #(600_000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // REGISTERS
  localparam logic [7:0] KEY_LIMIT    = 8'h00;
  localparam logic [7:0] OFFSET_LIMIT = 8'h01;
  localparam logic [7:0] FULL_MARGIN  = 8'h02;
  localparam logic [7:0] STASH_MARGIN = 8'h03;
  localparam logic [7:0] KEYS         = 8'h08;
  localparam logic [7:0] OFFSETS      = 8'h09;
  localparam logic [7:0] DROPS        = 8'h0A;
  localparam logic [7:0] STATUS       = 8'h0B;

  function automatic bit mapped(input logic [7:0] address);
    return address inside {KEY_LIMIT, OFFSET_LIMIT, FULL_MARGIN, STASH_MARGIN, KEYS, OFFSETS, DROPS, STATUS};
  endfunction

  function automatic bit writable(input logic [7:0] address);
    return address inside {KEY_LIMIT, OFFSET_LIMIT, FULL_MARGIN, STASH_MARGIN};
  endfunction

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      KEY_LIMIT:    return 32'h0000_00FF;
      OFFSET_LIMIT: return 32'h0000_07FF;
      FULL_MARGIN:  return 32'h0000_00FF;
      STASH_MARGIN: return 32'h0000_000F;
      KEYS:         return 32'h0000_FFFF;
      OFFSETS:      return 32'h0000_FFFF;
      DROPS:        return 32'h0000_FFFF;
      STATUS:       return 32'h0000_0FFF;
      default:      return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      KEY_LIMIT:    return 32'd128;
      OFFSET_LIMIT: return 32'd1024;
      FULL_MARGIN:  return 32'd26;
      STASH_MARGIN: return 32'd4;
      default:      return 32'd0;
    endcase
  endfunction

  logic [31:0] ring_register [4];   // writable registers as the ring holds them
  logic [31:0] core_register [4];   // the copies the slice took at its last idle

  // Whether an empty slice already meets the sl_full condition with these values.
  function automatic bit empty_is_full(input logic [31:0] values [4]);
    int key_limit;
    int offset_limit;
    key_limit    = (values[0] > 128) ? 128 : int'(values[0]);
    offset_limit = (values[1] > 1024) ? 1024 : int'(values[1]);
    return key_limit < int'(values[2]) || MAX_BLOCKS < int'(values[2]) ||
           offset_limit < int'(values[2]) || values[3] == 0;
  endfunction

  // STIMULUS STATE
  typedef struct {
    bit          valid;
    bit          pair;
    logic [63:0] key;
    logic [31:0] first;
    logic [31:0] second;
  } lane_t;

  typedef struct {
    logic [63:0] key;
    logic [31:0] first;
    logic [31:0] second;
    int          count;
    int          lane;
    longint      cycle;
  } insert_t;

  typedef enum int {CHUNK_IDLE, CHUNK_OPEN, CHUNK_DRAIN} chunk_state_t;

  string                test_name;
  string                pattern;
  int                   seed_value;
  logic [SEED_BITS-1:0] seed;
  slice_model           model;
  chunk_state_t         chunk_state  = CHUNK_IDLE;
  bit                   direct_model = 1;   // inserts go to the model as presented
  insert_t              offered[$];         // inserts presented in the open chunk
  logic [15:0]          forced_index[logic [63:0]];
  int unsigned          offset_count = 0;
  longint               cycle = 0;
  longint               close_cycle;
  longint               full_rise_cycle;
  int                   last_keys;
  int                   last_offsets;
  int                   last_drops;
  int                   last_accepted;
  logic [3:0]           last_flags;

  // MONITOR STATE
  bit                   checks_on         = 0;
  bit                   ring_checks_on    = 0;
  bit                   ring_quiet        = 0;     // every byte on ring_i is to be dropped
  int                   credit_percent    = 100;
  int                   buffer_words      = 0;
  post_stream_t         received;
  bit                   end_seen;
  bit                   full_seen;
  bit                   full_allowed;            // sl_full may be high in this chunk
  int                   open_cycles;
  int                   reset_cycles      = 0;
  int                   ring_reset_cycles = 0;
  bit                   first_after_reset = 0;
  realtime              ring_tick_time    = -1.0;
  bit                   idle_full_ok      = 0;     // a value since the last open makes an empty slice full
  bit                   idle_watch        = 0;     // sl_idle was high with no reason to fall
  realtime              ring_write_time   = -1.0e6;  // last ring write frame or ring reset

  // CORE DOMAIN MONITOR
  // Monitors sample at the rising edges, as a receiver registers the ports, and the stimulus
  // changes inputs at the falling edges, so neither depends on the order of processes.

  always @(posedge clk) begin
    cycle++;
    if (!pins.rst_n) begin
      reset_cycles++;
      buffer_words = 0;
      idle_watch   = 0;
      pins.pst_credit <= 1'b0;
      if (checks_on && reset_cycles > 2 && pins.pst_valid) fail("pst_valid high during core reset");
    end else begin
      if (checks_on && first_after_reset && pins.sl_idle) begin
        fail("sl_idle high in the first cycle after core reset");
      end
      first_after_reset = reset_cycles > 0;
      reset_cycles      = 0;
      if (checks_on) monitor_core();
    end
  end

  function automatic void monitor_core();
    bit credit;

    // Posting receiver with a 3-word buffer
    credit = 0;
    if (buffer_words > 0 && $urandom_range(99) < credit_percent) begin
      buffer_words--;
      credit = 1;
    end
    pins.pst_credit <= credit;
    if (pins.pst_valid) begin
      buffer_words++;
      if (buffer_words > 3) fail("posting word sent without a credit");
      if (chunk_state != CHUNK_DRAIN || end_seen) begin
        fail($sformatf("posting word outside a stream: %s", word_text({pins.pst_last, pins.pst_hdr, pins.pst_data})));
      end else begin
        received.push_back({pins.pst_last, pins.pst_hdr, pins.pst_data});
        if (pins.pst_last) end_seen = 1;
      end
    end

    // sl_idle and sl_full within a chunk
    if (chunk_state != CHUNK_IDLE && !end_seen) begin
      open_cycles++;
      if (open_cycles > 2 && pins.sl_idle) begin
        fail($sformatf("sl_idle high %0d cycles into a chunk (%s)", open_cycles,
                       (chunk_state == CHUNK_OPEN) ? "open" : "closed"));
      end
      if (pins.sl_full) begin
        if (!full_seen) full_rise_cycle = cycle;
        if (!full_allowed) fail("sl_full high while every margin is still met");
        full_seen = 1;
      end else if (full_seen) begin
        fail("sl_full fell before the stream was sent");
      end
    end

    // Idle holds until the next chunk opens. A ring write or ring reset may lower sl_idle
    // until the slice has taken the register, so 200 ns after one are left unjudged.
    if (chunk_state == CHUNK_IDLE && !pins.ins_open && $realtime - ring_write_time > 200.0) begin
      if (idle_watch && !pins.sl_idle) fail("sl_idle fell in an idle slice with no ring write");
      idle_watch = pins.sl_idle;
    end else begin
      idle_watch = 0;
    end

    // An idle, empty slice asks for no close unless its registers make it full when empty.
    if (chunk_state == CHUNK_IDLE && pins.sl_idle && pins.sl_full && !idle_full_ok) begin
      fail("sl_full high in an idle slice");
    end
  endfunction

  // RING DOMAIN MONITOR

  always @(posedge ring_clk) begin
    if (!pins.ring_rst_n) begin
      ring_reset_cycles++;
      ring_write_time = $realtime;
    end else begin
      ring_reset_cycles = 0;
    end
    if (ring_checks_on) begin
      if (!pins.ring_rst_n && ring_reset_cycles > 2 && pins.ring_o_valid) fail("ring_o_valid high during ring reset");
      if (ring_quiet && pins.ring_o_valid) fail("ring byte passed on where it should have been dropped");
    end
  end

  // STIMULUS AND TESTS
  // The procedures sit in a class so that the simulator compiles each of them once; as module
  // tasks it inlined them at every call and the bench took longer to compile than to run.
  class slice_bench;
    virtual pib_slice_pins pins;

    function new(input virtual pib_slice_pins slice_pins);
      pins = slice_pins;
    endfunction

    // KEYS, OFFSETS AND INDICES

    function logic [63:0] random_key();
      return {$urandom, $urandom};
    endfunction

    // Offsets are unique and out of value order, so capture order is checked apart from value.
    function logic [31:0] next_offset();
      offset_count++;
      return (offset_count * 32'h9E37_79B1) ^ 32'h5A5A_0F0F;
    endfunction

    function logic [15:0] index_of(input logic [63:0] key);
      logic [18:0] h;
      if (forced_index.exists(key)) return forced_index[key];
      h = hash(key, seed);
      return {h[18:11], h[10:3]};
    endfunction

    function void force_index(input logic [63:0] key, input logic [7:0] way0, input logic [7:0] way1);
      forced_index[key] = {way1, way0};
    endfunction

    function lane_t no_lane();
      lane_t lane;
      lane.valid  = 0;
      lane.pair   = 0;
      lane.key    = random_key();
      lane.first  = $urandom;
      lane.second = $urandom;
      return lane;
    endfunction

    function lane_t single(input logic [63:0] key);
      lane_t lane;
      lane.valid  = 1;
      lane.pair   = 0;
      lane.key    = key;
      lane.first  = next_offset();
      lane.second = $urandom;
      return lane;
    endfunction

    function lane_t paired(input logic [63:0] key);
      lane_t lane;
      lane.valid  = 1;
      lane.pair   = 1;
      lane.key    = key;
      lane.first  = next_offset();
      lane.second = next_offset();
      return lane;
    endfunction

    function void apply(input insert_t entry);
      offset_list_t offsets;
      logic [15:0]  index;
      index = index_of(entry.key);
      offsets.push_back(entry.first);
      if (entry.count == 2) offsets.push_back(entry.second);
      model.insert(entry.key, index[7:0], index[15:8], offsets);
    endfunction

    // Inserts presented in the last 24 cycles may still be counted by the slice as new keys.
    function void update_full_allowed();
      int pending;
      int pending_offsets;
      pending         = 0;
      pending_offsets = 0;
      foreach (offered[i]) begin
        if (offered[i].cycle > cycle - 24) begin
          pending++;
          pending_offsets += offered[i].count;
        end
      end
      if (!direct_model ||
          model.full_after(int'(core_register[2]), int'(core_register[3]), pending, pending_offsets)) begin
        full_allowed = 1;
      end
    endfunction

    function void take_lane(input lane_t lane, input int lane_number);
      insert_t entry;
      entry.key    = lane.key;
      entry.first  = lane.first;
      entry.second = lane.second;
      entry.count  = lane.pair ? 2 : 1;
      entry.lane   = lane_number;
      entry.cycle  = cycle;
      offered.push_back(entry);
      if (direct_model) apply(entry);
      update_full_allowed();
    endfunction

    // CORE STIMULUS

    task tick();
      @(negedge clk);
    endtask

    task idle(input int cycles);
      repeat (cycles) tick();
    endtask

    task drive_lanes(input lane_t lane0, input lane_t lane1, input bit close);
      logic [15:0] index0;
      logic [15:0] index1;
      index0         = index_of(lane0.key);
      index1         = index_of(lane1.key);
      pins.ins_valid = {lane1.valid && !lane0.pair, lane0.valid};
      pins.ins_pair  = lane0.valid && lane0.pair;
      pins.ins_close = close;
      pins.ins_key0  = lane0.key;
      pins.ins_off0  = lane0.first;
      pins.ins_idx0  = index0;
      pins.ins_key1  = lane1.key;
      pins.ins_off1  = lane0.pair ? lane0.second : lane1.first;
      pins.ins_idx1  = index1;
    endtask

    task clear_lanes();
      pins.ins_valid = 2'b00;
      pins.ins_pair  = $urandom_range(1) == 1;
      pins.ins_close = 1'b0;
      pins.ins_key0  = random_key();
      pins.ins_off0  = $urandom;
      pins.ins_idx0  = 16'($urandom);
      pins.ins_key1  = random_key();
      pins.ins_off1  = $urandom;
      pins.ins_idx1  = 16'($urandom);
    endtask

    // One cycle of dispatch; lanes count only while the bench holds a chunk open.
    task present(input lane_t lane0, input lane_t lane1, input bit close);
      if (lane1.pair) fail("bench error: a pair on lane 1");
      drive_lanes(lane0, lane1, close);
      if (chunk_state == CHUNK_OPEN) begin
        if (lane0.valid) take_lane(lane0, 0);
        if (lane1.valid && !lane0.pair) take_lane(lane1, 1);
        if (close) begin
          chunk_state = CHUNK_DRAIN;
          close_cycle = cycle;
        end
      end
      tick();
      clear_lanes();
    endtask

    task wait_idle();
      int waited;
      waited = 0;
      while (!(pins.rst_n && pins.sl_idle) && waited < 20000) begin
        tick();
        waited++;
      end
      if (waited >= 20000) fail("sl_idle did not rise");
    endtask

    // Lanes may follow in the cycle in which ins_open rises; lead gives the cycles before them.
    task open_chunk(input int lead = 1);
      wait_idle();
      core_register = ring_register;
      model.set_limits(core_register[0], core_register[1]);
      model.clear();
      offered.delete();
      received.delete();
      end_seen     = 0;
      full_seen    = 0;
      open_cycles  = 0;
      full_allowed = empty_is_full(core_register);
      idle_full_ok = full_allowed;
      chunk_state  = CHUNK_OPEN;
      pins.ins_open = 1'b1;
      idle(lead);
    endtask

    // ins_open falls in the cycle after the close or one later; hold below 0 picks at random.
    task close_chunk(input lane_t lane0, input lane_t lane1, input int hold = -1);
      present(lane0, lane1, 1'b1);
      if (hold > 0 || (hold < 0 && $urandom_range(1) == 1)) tick();
      pins.ins_open = 1'b0;
    endtask

    // Offsets present in the received lists.
    function void stream_offsets(output bit found [logic [31:0]]);
      int position;
      found.delete();
      position = 0;
      while (position < received.size() && !received[position][129]) begin
        int count;
        count = int'(received[position][74:64]);
        position++;
        for (int m = 0; m < count; m++) begin
          if (position + m / 4 < received.size()) found[received[position + m / 4][32*(m%4) +: 32]] = 1;
        end
        position += (count + 3) / 4;
      end
    endfunction

    // An insert that met a full queue is missing whole from the stream; the model then takes
    // exactly the inserts that were stored and counts the rest as queue drops.
    function int model_from_stream();
      bit found [logic [31:0]];
      int accepted;
      stream_offsets(found);
      accepted = 0;
      foreach (offered[i]) begin
        bit first_found;
        bit second_found;
        first_found  = found.exists(offered[i].first);
        second_found = (offered[i].count == 2) ? found.exists(offered[i].second) : first_found;
        if (first_found != second_found) fail($sformatf("insert %0d stored in part", i));
        if (first_found) begin
          apply(offered[i]);
          accepted++;
        end else begin
          model.queue_drop(offered[i].count);
        end
      end
      return accepted;
    endfunction

    // The inserts of one key in this chunk, to tell a lost insert from a lost offset.
    function void show_history(input logic [63:0] key);
      foreach (offered[i]) begin
        if (offered[i].key == key) begin
          $display("  key %016h: cycle %0d lane %0d offsets %08h%s", key, offered[i].cycle, offered[i].lane,
                   offered[i].first, (offered[i].count == 2) ? $sformatf(" %08h", offered[i].second) : "");
        end
      end
    endfunction

    function void compare_stream(input post_stream_t expected, input string name);
      int shown;
      shown = 0;
      if (expected.size() != received.size()) begin
        fail($sformatf("%s: %0d words expected, %0d received", name, expected.size(), received.size()));
      end
      for (int i = 0; i < expected.size() && i < received.size(); i++) begin
        if (expected[i] !== received[i]) begin
          if (shown < 4) begin
            fail($sformatf("%s: word %0d expected %s", name, i, word_text(expected[i])));
            fail($sformatf("%s: word %0d received %s", name, i, word_text(received[i])));
            if (expected[i][128]) show_history(expected[i][63:0]);
          end
          shown++;
        end
      end
      if (shown > 4) fail($sformatf("%s: %0d words differ", name, shown));
    endfunction

    task finish_chunk(input string name);
      post_stream_t expected;
      int           waited;
      waited = 0;
      while (!end_seen && pins.rst_n && waited < 30000) begin
        tick();
        waited++;
      end
      if (!end_seen) fail($sformatf("%s: no end word", name));
      if (credit_percent == 100 && cycle - close_cycle > 10000) begin
        fail($sformatf("%s: end word %0d cycles after the close", name, cycle - close_cycle));
      end
      if (!direct_model) last_accepted = model_from_stream();
      expected = model.stream();
      compare_stream(expected, name);
      $display("chunk %s: %0d words, %0d keys, %0d offsets, %0d drops, flags %04b, %0d cycles from the close",
               name, received.size(), model.key_count(), model.offset_count(), model.drop_count(),
               model.flag_bits(), cycle - close_cycle);
      last_keys    = model.key_count();
      last_offsets = model.offset_count();
      last_drops   = model.drop_count();
      last_flags   = model.flag_bits();
      wait_idle();
      chunk_state = CHUNK_IDLE;
    endtask

    // Lanes and closes while ins_open is low are ignored by the slice.
    task ignored_traffic(input int cycles);
      repeat (cycles) begin
        lane_t lane0;
        lane_t lane1;
        lane0 = single(random_key());
        lane1 = single(random_key());
        drive_lanes(lane0, lane1, $urandom_range(1) == 1);
        tick();
        clear_lanes();
      end
    endtask

    // RING STIMULUS

    task ring_tick();
      @(negedge ring_clk);
      ring_tick_time = $realtime;
    endtask

    // Ring stimulus that follows core stimulus first waits for a falling edge of ring_clk.
    task ring_align();
      if ($realtime != ring_tick_time) ring_tick();
    endtask

    task ring_wait(input int cycles);
      repeat (cycles) ring_tick();
    endtask

    // Sends one frame; a node is one register stage, so each byte leaves one cycle later.
    task ring_transfer(input logic [7:0] frame [$], output logic [7:0] reply [$]);
      bit write;
      ring_align();
      reply.delete();
      write = frame.size() > 2 && frame[2][0];
      if (write) ring_write_time = $realtime;
      for (int k = 0; k <= frame.size(); k++) begin
        if (k < frame.size()) begin
          pins.ring_i_valid = 1'b1;
          pins.ring_i_data  = frame[k];
        end else begin
          pins.ring_i_valid = 1'b0;
          pins.ring_i_data  = 8'($urandom);
        end
        ring_tick();
        if (k < frame.size()) begin
          if (pins.ring_o_valid) reply.push_back(pins.ring_o_data);
          else fail($sformatf("ring byte %0d not passed on one cycle later", k));
        end else if (pins.ring_o_valid) begin
          fail("ring_o_valid high after the frame");
        end
      end
      if (write) ring_write_time = $realtime;
    endtask

    function void frame_bytes(input logic [7:0] hop, input logic [7:0] operation,
                              input logic [7:0] address, input logic [31:0] data,
                              output logic [7:0] frame [$]);
      frame.delete();
      frame.push_back(hop);
      frame.push_back(address);
      frame.push_back(operation);
      for (int b = 0; b < 4; b++) frame.push_back(data[8*b +: 8]);
    endfunction

    task ring_access(input logic [7:0] hop, input logic [7:0] operation, input logic [7:0] address,
                     input logic [31:0] data, output logic [31:0] data_out);
      logic [7:0] frame [$];
      logic [7:0] reply [$];
      logic [7:0] expected_operation;
      frame_bytes(hop, operation, address, data, frame);
      ring_transfer(frame, reply);
      data_out = '0;
      if (reply.size() != 7) return;
      data_out = {reply[6], reply[5], reply[4], reply[3]};
      if (reply[0] !== hop - 8'd1) fail($sformatf("ring hop %02h left as %02h", hop, reply[0]));
      if (reply[1] !== address) fail($sformatf("ring address %02h left as %02h", address, reply[1]));
      if (hop != 0) begin
        if (reply[2] !== operation) fail($sformatf("forwarded operation %02h left as %02h", operation, reply[2]));
        if (data_out !== data) fail($sformatf("forwarded data %08h left as %08h", data, data_out));
        return;
      end
      expected_operation = operation | 8'h80 | (mapped(address) ? 8'h00 : 8'h40);
      if (reply[2] !== expected_operation) begin
        fail($sformatf("operation %02h at address %02h executed as %02h, expected %02h",
                       operation, address, reply[2], expected_operation));
      end
      if (operation[0]) begin
        if (data_out !== data) fail($sformatf("write data %08h left as %08h", data, data_out));
        if (writable(address)) begin
          ring_register[address[1:0]] = data & field_mask(address);
          if (empty_is_full(ring_register)) idle_full_ok = 1;
        end
      end else if (!mapped(address) && data_out !== 32'h0) begin
        fail($sformatf("read of unmapped address %02h returned %08h", address, data_out));
      end
    endtask

    task ring_write(input logic [7:0] address, input logic [31:0] value);
      logic [31:0] ignored;
      ring_access(8'h00, {2'b00, 5'($urandom), 1'b1}, address, value, ignored);
    endtask

    task ring_read(input logic [7:0] address, output logic [31:0] value);
      ring_access(8'h00, {2'b00, 5'($urandom), 1'b0}, address, $urandom, value);
    endtask

    task ring_expect(input logic [7:0] address, input logic [31:0] expected);
      logic [31:0] value;
      ring_read(address, value);
      if (value !== expected) begin
        fail($sformatf("register %02h read %08h, expected %08h", address, value, expected));
      end
    endtask

    task check_writable();
      for (int a = 0; a < 4; a++) ring_expect(8'(a), ring_register[a]);
    endtask

    // Waits until a ring write has reached the slice and the slice has taken it while idle.
    task settle();
      idle(400);
      wait_idle();
    endtask

    // Read-only registers follow the core's counters within 200 ns.
    task check_counters(input bit check_stash, input int stash_used);
      logic [31:0] status;
      idle(250);
      ring_expect(KEYS, 32'(last_keys));
      ring_expect(OFFSETS, 32'(last_offsets));
      ring_expect(DROPS, 32'(last_drops));
      ring_read(STATUS, status);
      if (status[3:0] !== last_flags || status[7:4] !== 4'h0 || status[31:12] !== '0) begin
        fail($sformatf("STATUS read %08h, flags %04b expected", status, last_flags));
      end
      if (check_stash && status[11:8] !== 4'(stash_used)) begin
        fail($sformatf("STATUS shows %0d stash entries, %0d expected", status[11:8], stash_used));
      end
    endtask

    // Counters restart from 0 after a core reset.
    task check_zero_counters();
      last_keys    = 0;
      last_offsets = 0;
      last_drops   = 0;
      last_flags   = '0;
      check_counters(1, 0);
    endtask

    // Counters of the chunk in progress, read while the chunk is still open.
    task check_open_counters();
      last_keys    = model.key_count();
      last_offsets = model.offset_count();
      last_drops   = model.drop_count();
      last_flags   = model.flag_bits();
      check_counters(1, model.stash_used());
    endtask

    // With the slice quiet, a model that meets the sl_full condition needs sl_full high.
    task check_full_quiet(input string name);
      idle(30);
      if (model.full(int'(core_register[2]), int'(core_register[3])) && !pins.sl_full) begin
        fail($sformatf("%s: sl_full low with %0d keys, %0d blocks, %0d offsets, %0d stash entries",
                       name, model.key_count(), model.block_count(), model.offset_count(), model.stash_used()));
      end
    endtask

    // TRAFFIC

    function logic [63:0] pick_key(input logic [63:0] pool [$], input logic [63:0] previous);
      if ($urandom_range(99) < 30) return previous;
      return pool[$urandom_range(pool.size() - 1)];
    endfunction

    // Random lanes held to what a slice storing one insert every two cycles drains, so no
    // insert meets a full queue.
    task random_traffic(input logic [63:0] pool [$], input int cycles);
      real         backlog;
      logic [63:0] previous;
      backlog  = 0.0;
      previous = pool[0];
      for (int c = 0; c <= cycles; c++) begin
        lane_t lane0;
        lane_t lane1;
        int    choice;
        int    inserts;
        lane0   = no_lane();
        lane1   = no_lane();
        choice  = $urandom_range(99);
        inserts = (choice < 35) ? 0 : (choice >= 65 && choice < 80) ? 2 : 1;
        backlog = (backlog > 0.5) ? backlog - 0.5 : 0.0;
        if (backlog + inserts > 8.0) begin
          choice  = 0;
          inserts = 0;
        end
        if (choice >= 35 && choice < 55) begin
          lane0 = single(pick_key(pool, previous));
        end else if (choice >= 55 && choice < 65) begin
          lane1 = single(pick_key(pool, previous));
        end else if (choice >= 65 && choice < 80) begin
          lane0 = single(pick_key(pool, previous));
          lane1 = single(pick_key(pool, lane0.key));
          while (lane1.key == lane0.key) lane1.key = pool[$urandom_range(pool.size() - 1)];
        end else if (choice >= 80) begin
          lane0 = paired(pick_key(pool, previous));
        end
        if (lane1.valid) previous = lane1.key;
        else if (lane0.valid) previous = lane0.key;
        backlog += inserts;
        if (c == cycles) close_chunk(lane0, lane1);
        else present(lane0, lane1, 1'b0);
      end
    endtask

    function void key_pool(input int size, input int shared_percent, output logic [63:0] pool [$]);
      pool.delete();
      for (int k = 0; k < size; k++) begin
        logic [63:0] key;
        key = random_key();
        if (k > 0 && $urandom_range(99) < shared_percent) begin
          logic [15:0] own;
          logic [15:0] other;
          own   = index_of(key);
          other = index_of(pool[$urandom_range(k - 1)]);
          force_index(key, other[7:0], own[15:8]);
        end
        pool.push_back(key);
      end
    endfunction

    // TESTS

    task test_random();
      logic [63:0] pool [$];
      key_pool(120, 20, pool);
      for (int chunk = 0; chunk < 3; chunk++) begin
        if (chunk == 1) begin
          ring_write(KEY_LIMIT, $urandom_range(128, 40));
          ring_write(OFFSET_LIMIT, $urandom_range(1024, 200));
          settle();
        end
        if (chunk == 2) begin
          ring_write(KEY_LIMIT, 128);
          ring_write(OFFSET_LIMIT, 1024);
          settle();
        end
        ignored_traffic(6);
        credit_percent = (chunk == 0) ? 100 : $urandom_range(100, 15);
        open_chunk();
        random_traffic(pool, $urandom_range(400, 150));
        finish_chunk($sformatf("random chunk %0d", chunk));
        check_counters(0, 0);
      end
    endtask

    // One insert every two cycles over the whole window; the figure falls below 0.5 if any is lost.
    task test_sustain();
      logic [63:0] plan [$];
      bit          pairs [$];
      logic [63:0] pool [$];
      int          inserts;
      int          stored;
      bit          found [logic [31:0]];
      insert_t     window [$];

      inserts = 400;
      if (pattern == "key") begin
        pool.push_back(random_key());
        for (int i = 0; i < inserts; i++) begin
          plan.push_back(pool[0]);
          pairs.push_back(i % 3 == 2);
        end
      end else if (pattern == "bucket") begin
        for (int k = 0; k < 10; k++) begin
          pool.push_back(random_key());
          force_index(pool[k], 8'h5C, 8'hA3);
        end
        for (int i = 0; i < inserts; i++) begin
          plan.push_back((i < 10) ? pool[i] : pool[$urandom_range(9)]);
          pairs.push_back(i >= 10 && i % 5 == 0);
        end
      end else begin
        // Spread keys are drawn again until the plan fits, so a lossless run stays lossless.
        for (int attempt = 0; attempt < 20; attempt++) begin
          slice_model trial;
          trial = new();
          key_pool(64, 0, pool);
          plan.delete();
          pairs.delete();
          for (int i = 0; i < inserts; i++) begin
            offset_list_t offsets;
            logic [15:0]  index;
            plan.push_back(pool[$urandom_range(63)]);
            pairs.push_back(0);
            index = index_of(plan[i]);
            offsets.push_back(32'(i));
            trial.insert(plan[i], index[7:0], index[15:8], offsets);
          end
          if (trial.drop_count() == 0) break;
        end
      end

      open_chunk();
      for (int i = 0; i < inserts; i++) begin
        lane_t lane;
        lane = pairs[i] ? paired(plan[i]) : single(plan[i]);
        if (!pairs[i] && $urandom_range(1) == 1) present(no_lane(), lane, 1'b0);
        else present(lane, no_lane(), 1'b0);
        idle(1);
      end
      window = offered;
      close_chunk(no_lane(), no_lane());
      finish_chunk($sformatf("sustain %s", pattern));

      stream_offsets(found);
      stored = 0;
      foreach (window[i]) stored += found.exists(window[i].first);
      $display("FIGURE inserts_per_cycle %0.3f", real'(stored) / (2.0 * inserts));
    endtask

    task test_collide();
      logic [63:0] key [32];
      for (int k = 0; k < 32; k++) key[k] = random_key();
      key[20] = 64'h0;
      key[21] = 64'hFFFF_FFFF_FFFF_FFFF;
      key[22] = 64'h8000_0000_0000_0000;
      key[23] = 64'h7FFF_FFFF_FFFF_FFFF;

      // Two new keys on one way-0 bucket, then a third that finds the second's way-1 bucket taken
      force_index(key[3], 8'h40, 8'h41);
      force_index(key[4], 8'h40, 8'h42);
      force_index(key[6], 8'h50, 8'h51);
      force_index(key[7], 8'h50, 8'h52);
      force_index(key[8], 8'h50, 8'h52);

      // Both buckets taken, then a new key to the stash twice
      force_index(key[9], 8'h60, 8'h61);
      force_index(key[10], 8'h60, 8'h61);
      force_index(key[11], 8'h60, 8'h61);

      // Two new keys on one way-0 bucket in one cycle
      force_index(key[12], 8'h70, 8'h71);
      force_index(key[13], 8'h70, 8'h72);

      // Extreme keys on one bucket pair, for the unsigned order
      force_index(key[20], 8'h80, 8'h81);
      force_index(key[21], 8'h80, 8'h81);
      force_index(key[22], 8'h80, 8'h81);
      force_index(key[23], 8'h80, 8'h81);

      credit_percent = 30;
      open_chunk();

      present(single(key[1]), no_lane(), 0);
      present(single(key[1]), no_lane(), 0);
      idle(8);
      present(single(key[2]), no_lane(), 0);
      present(no_lane(), single(key[2]), 0);
      present(single(key[2]), no_lane(), 0);
      idle(8);
      present(single(key[3]), no_lane(), 0);
      present(single(key[4]), no_lane(), 0);
      idle(8);
      present(single(key[3]), no_lane(), 0);
      present(single(key[4]), no_lane(), 0);
      idle(8);
      present(single(key[6]), no_lane(), 0);
      present(single(key[7]), no_lane(), 0);
      present(single(key[8]), no_lane(), 0);
      idle(8);
      present(single(key[8]), single(key[6]), 0);
      idle(8);
      present(single(key[9]), no_lane(), 0);
      idle(4);
      present(single(key[10]), no_lane(), 0);
      idle(8);
      present(single(key[11]), no_lane(), 0);
      present(single(key[11]), no_lane(), 0);
      present(no_lane(), single(key[11]), 0);
      idle(8);
      present(single(key[12]), single(key[13]), 0);
      present(single(key[13]), single(key[12]), 0);
      idle(8);
      present(paired(key[14]), no_lane(), 0);
      present(paired(key[14]), no_lane(), 0);
      present(single(key[14]), single(key[15]), 0);
      idle(8);
      present(single(key[20]), single(key[21]), 0);
      present(single(key[22]), single(key[23]), 0);
      present(single(key[21]), single(key[20]), 0);
      present(single(key[23]), single(key[22]), 0);
      idle(8);
      close_chunk(single(key[16]), single(key[1]));
      finish_chunk("collisions");
      check_counters(0, 0);

      // Empty chunk
      credit_percent = 100;
      open_chunk();
      idle(5);
      close_chunk(no_lane(), no_lane(), 0);
      finish_chunk("empty chunk");
      check_counters(0, 0);

      // The same keys in another order find cleared tables; the close carries a pair
      open_chunk();
      present(single(key[11]), single(key[10]), 0);
      present(single(key[9]), single(key[8]), 0);
      present(single(key[11]), no_lane(), 0);
      for (int k = 1; k < 16; k++) present(single(key[k]), no_lane(), 0);
      present(single(key[13]), single(key[12]), 0);
      close_chunk(paired(key[11]), no_lane());
      finish_chunk("collisions again");
      check_counters(0, 0);

      // Lanes in the cycle in which ins_open rises belong to the chunk
      open_chunk(0);
      present(paired(key[1]), no_lane(), 0);
      present(single(key[2]), single(key[1]), 0);
      close_chunk(no_lane(), no_lane());
      finish_chunk("lanes as ins_open rises");
    endtask

    task test_stash();
      logic [63:0] key [12];
      logic [63:0] side;
      logic [63:0] spare;
      for (int k = 0; k < 12; k++) begin
        key[k] = random_key();
        force_index(key[k], 8'h33, 8'hC4);
      end
      side = random_key();
      force_index(side, 8'h33, 8'h10);
      spare = random_key();
      force_index(spare, 8'h5D, 8'hC4);

      // New keys one at a time, with sl_full judged both ways while the slice is quiet
      open_chunk();
      for (int k = 0; k < 11; k++) begin
        present(single(key[k]), no_lane(), 0);
        check_full_quiet($sformatf("stash key %0d", k));
      end
      present(single(side), no_lane(), 0);

      // With the stash full, a new key whose way-1 bucket is taken still finds way 0 free
      present(single(spare), no_lane(), 0);
      idle(12);
      check_open_counters();
      for (int k = 0; k < 12; k++) present(single(key[k]), no_lane(), 0);
      present(paired(key[9]), no_lane(), 0);
      present(single(spare), no_lane(), 0);
      idle(20);
      check_open_counters();
      close_chunk(single(key[5]), single(key[11]));
      finish_chunk("stash");
      check_counters(0, 0);

      // A stash margin above the stash size never raises sl_full
      ring_write(STASH_MARGIN, 9);
      settle();
      open_chunk();
      for (int k = 0; k < 12; k++) present(single(key[k]), no_lane(), 0);
      idle(20);
      if (pins.sl_full) fail("sl_full high with a stash margin of 9");
      check_open_counters();
      close_chunk(no_lane(), no_lane());
      finish_chunk("stash margin 9");
      ring_write(STASH_MARGIN, 4);
      settle();
    endtask

    task test_limits();
      logic [63:0] key [64];
      for (int k = 0; k < 64; k++) begin
        key[k] = random_key();
        force_index(key[k], 8'(k), 8'(k + 100));
      end

      // Key and offset limits set on the ring while idle. The offset limit has bits 0, 1, 3
      // and 4 clear, so a limit bit that the core copy holds high moves the drop.
      ring_write(KEY_LIMIT, 10);
      ring_write(OFFSET_LIMIT, 36);
      check_writable();
      settle();
      credit_percent = 60;
      open_chunk();
      for (int k = 0; k < 12; k++) begin
        present(paired(key[k]), no_lane(), 0);
        idle(1);
      end
      check_full_quiet("key limit 10");

      // Writes while busy change the registers at once and the core only at the next idle
      ring_write(KEY_LIMIT, 7);
      ring_write(KEY_LIMIT, 20);
      ring_write(OFFSET_LIMIT, 2047);
      ring_write(FULL_MARGIN, 0);
      check_writable();
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < 11; k++) begin
          present(single(key[k]), no_lane(), 0);
          idle(1);
        end
      end
      idle(20);
      check_open_counters();
      close_chunk(single(key[2]), single(key[30]));
      finish_chunk("limits 10 and 36");
      check_counters(0, 0);

      // Limits of 20 keys and 2047 offsets, which acts as 1024. With no margin sl_full stays low
      // as long as the stored keys and the inserts in flight, each counted as a new key, fit.
      settle();
      open_chunk();
      for (int k = 0; k < 16; k++) begin
        present(single(key[k]), no_lane(), 0);
        idle(3);
      end
      for (int k = 0; k < 16; k++) begin
        present(no_lane(), single(key[k]), 0);
        idle(3);
      end
      idle(20);
      if (pins.sl_full) fail("sl_full high with a full margin of 0");
      for (int k = 16; k < 25; k++) begin
        present(paired(key[k]), no_lane(), 0);
        idle(1);
      end
      close_chunk(no_lane(), no_lane());
      finish_chunk("limits 20 and 1024");
      check_counters(0, 0);

      // Every block taken before the offset limit: 64 keys of nine offsets
      ring_write(KEY_LIMIT, 128);
      ring_write(OFFSET_LIMIT, 1024);
      ring_write(FULL_MARGIN, 26);
      settle();
      credit_percent = 100;
      open_chunk();
      for (int k = 0; k < 64; k++) begin
        present(paired(key[k]), no_lane(), 0);
        idle(1);
        present(paired(key[k]), no_lane(), 0);
        idle(1);
        present(paired(key[k]), no_lane(), 0);
        idle(1);
        present(paired(key[k]), no_lane(), 0);
        idle(1);
        present(single(key[k]), no_lane(), 0);
        idle(1);
      end
      check_full_quiet("all blocks taken");
      present(single(random_key()), no_lane(), 0);
      idle(1);
      for (int m = 0; m < 7; m++) begin
        present(single(key[0]), no_lane(), 0);
        idle(1);
      end
      present(paired(key[0]), no_lane(), 0);
      idle(1);
      present(single(key[1]), no_lane(), 0);
      idle(20);
      check_open_counters();
      close_chunk(no_lane(), no_lane());
      finish_chunk("blocks");
      check_counters(0, 0);

      // A key limit of 0 stores nothing
      ring_write(KEY_LIMIT, 0);
      settle();
      open_chunk();
      for (int k = 0; k < 3; k++) present(paired(key[k]), no_lane(), 0);
      close_chunk(single(key[5]), no_lane());
      finish_chunk("key limit 0");
      check_counters(0, 0);
      ring_write(KEY_LIMIT, 128);
      settle();
    endtask

    // 128 keys and 1,024 offsets; new keys are placed so that none needs the stash.
    task test_full();
      logic [63:0] key [130];
      longint      crossing_cycle;
      for (int k = 0; k < 130; k++) begin
        key[k] = random_key();
        force_index(key[k], 8'(k), 8'(k));
      end

      credit_percent = 100;
      open_chunk();

      // New keys one every two cycles up to 100
      for (int k = 0; k < 100; k++) begin
        present(single(key[k]), no_lane(), 0);
        idle(1);
      end
      idle(20);
      if (pins.sl_full) fail("sl_full high at 100 keys");

      // Two new keys a cycle through the margin. sl_full must follow within 13 edges of the edge
      // that takes the crossing insert, the time in which FULL_MARGIN records arrive at two a
      // cycle; the monitor sees it one edge later and the insert was driven one edge earlier.
      crossing_cycle = -1;
      for (int k = 100; k < 112; k += 2) begin
        bit was_full;
        was_full = model.full(int'(core_register[2]), int'(core_register[3]));
        present(single(key[k]), single(key[k + 1]), 0);
        if (!was_full && model.full(int'(core_register[2]), int'(core_register[3]))) begin
          crossing_cycle = cycle - 1;
        end
      end
      idle(16);
      if (!full_seen) fail("sl_full did not rise after the margin was crossed");
      else if (full_rise_cycle - crossing_cycle > 15) begin
        fail($sformatf("sl_full rose %0d cycles after the insert that crossed the margin",
                       full_rise_cycle - crossing_cycle));
      end

      // The rest of the keys, then seven offsets more for each
      for (int k = 112; k < 128; k++) begin
        present(no_lane(), single(key[k]), 0);
        idle(1);
      end
      for (int k = 0; k < 128; k++) begin
        for (int p = 0; p < 3; p++) begin
          present(paired(key[k]), no_lane(), 0);
          idle(1);
        end
        present(single(key[k]), no_lane(), 0);
        idle(1);
      end
      check_full_quiet("full slice");

      // Drops at the key limit and at the offset limit
      present(single(key[128]), no_lane(), 0);
      idle(1);
      present(single(key[5]), no_lane(), 0);
      idle(1);
      present(paired(key[6]), no_lane(), 0);
      idle(20);
      check_open_counters();
      close_chunk(single(key[7]), single(key[129]));
      finish_chunk("full slice");
      check_counters(0, 0);
      if (pins.sl_full) fail("sl_full still high after the stream was sent");

      // A small chunk after the full one
      open_chunk();
      for (int k = 0; k < 10; k++) present(single(key[k + 100]), no_lane(), 0);
      close_chunk(no_lane(), no_lane());
      finish_chunk("after full");
    endtask

    // Two lanes a cycle to one slice fill its 16-entry queue; which inserts are dropped depends
    // on the slice's timing, so the stream is checked for consistency with the inserts offered.
    task queue_chunk(input int cycles, input bit pair_at_close, input string name);
      logic [63:0] key [4];
      for (int k = 0; k < 4; k++) begin
        key[k] = random_key();
        force_index(key[k], 8'(8'h10 + k), 8'(8'h90 + k));
      end
      direct_model = 0;
      open_chunk();
      for (int c = 0; c < cycles; c++) begin
        int first;
        first = $urandom_range(3);
        if (c % 7 == 3) present(paired(key[first]), no_lane(), 0);
        else present(single(key[first]), single(key[(first + 1 + $urandom_range(2)) % 4]), 0);
      end
      if (pair_at_close) close_chunk(paired(key[0]), no_lane());
      else close_chunk(single(key[1]), single(key[2]));
      finish_chunk(name);

      // The queue holds 16 inserts and drains at least one every two cycles.
      if (last_accepted < 16 + (cycles - 20) / 2) begin
        fail($sformatf("%s: only %0d of %0d inserts taken", name, last_accepted, offered.size()));
      end
      if (!model.flag_bits()[FLAG_QUEUE_FULL]) $display("note: %s never filled the queue", name);
      direct_model = 1;
    endtask

    task test_queue();
      logic [63:0] pool [$];
      credit_percent = 100;
      queue_chunk(60, 0, "close on a full queue");
      check_counters(0, 0);
      key_pool(20, 0, pool);
      open_chunk();
      random_traffic(pool, 120);
      finish_chunk("after a full queue");
      queue_chunk(45, 1, "pair at the close on a full queue");
      check_counters(0, 0);
    endtask

    task test_ring();
      logic [31:0] value;
      logic [63:0] key [16];
      logic [7:0]  frame [$];
      logic [7:0]  reply [$];
      logic [7:0]  unmapped_addresses [10] = '{8'h04, 8'h05, 8'h06, 8'h07, 8'h0C, 8'h0F, 8'h10, 8'h40, 8'h80, 8'hFF};

      // Reset values
      for (int a = 0; a < 4; a++) ring_expect(8'(a), reset_value(8'(a)));
      ring_expect(KEYS, 0);
      ring_expect(OFFSETS, 0);
      ring_expect(DROPS, 0);
      ring_expect(STATUS, 0);

      // Writes of random values keep the field only
      for (int round = 0; round < 3; round++) begin
        for (int a = 0; a < 4; a++) ring_write(8'(a), $urandom);
        check_writable();
      end
      for (int a = 0; a < 4; a++) ring_write(8'(a), reset_value(8'(a)));

      // Read-only registers ignore writes
      ring_write(KEYS, 32'h1234_5678);
      ring_write(STATUS, 32'hFFFF_FFFF);
      ring_expect(KEYS, 0);
      ring_expect(STATUS, 0);

      // Unmapped addresses read 0 and take no write
      foreach (unmapped_addresses[i]) begin
        ring_read(unmapped_addresses[i], value);
        ring_write(unmapped_addresses[i], $urandom);
      end
      check_writable();

      // Frames for other nodes pass with the hop count lowered
      for (int f = 0; f < 24; f++) begin
        logic [7:0] hop;
        hop = (f == 0) ? 8'hFF : (f == 1) ? 8'h01 : 8'($urandom_range(255, 1));
        ring_access(hop, 8'($urandom), (f % 2 == 1) ? 8'($urandom_range(3)) : 8'($urandom), $urandom, value);
      end
      check_writable();

      // Bytes past the seventh pass unchanged, and a short frame is not executed
      frame_bytes(8'h00, 8'h01, KEY_LIMIT, 32'd77, frame);
      frame.push_back(8'hA5);
      frame.push_back(8'h3C);
      ring_transfer(frame, reply);
      ring_register[0] = 77;
      if (reply.size() != 9 || reply[7] !== 8'hA5 || reply[8] !== 8'h3C || reply[0] !== 8'hFF) begin
        fail("long frame not passed on as sent");
      end
      frame_bytes(8'h00, 8'h01, OFFSET_LIMIT, 32'd99, frame);
      frame = frame[0:4];
      ring_transfer(frame, reply);
      if (reply.size() != 5 || reply[0] !== 8'hFF || reply[1] !== OFFSET_LIMIT) begin
        fail("short frame not passed on");
      end
      check_writable();
      ring_write(KEY_LIMIT, 128);

      // A chunk with a key limit of 5 runs on with it through a ring reset
      for (int k = 0; k < 16; k++) begin
        key[k] = random_key();
        force_index(key[k], 8'(k * 3), 8'(k * 5));
      end
      ring_write(KEY_LIMIT, 5);
      ring_write(FULL_MARGIN, 3);
      settle();
      open_chunk();
      for (int k = 0; k < 3; k++) present(single(key[k]), no_lane(), 0);

      // Ring reset in the middle of a write frame, with bytes still arriving during it
      frame_bytes(8'h00, 8'h01, STASH_MARGIN, 32'd7, frame);
      ring_align();
      for (int k = 0; k < 3; k++) begin
        pins.ring_i_valid = 1'b1;
        pins.ring_i_data  = frame[k];
        ring_tick();
      end
      pins.ring_rst_n = 1'b0;
      for (int k = 3; k < 7; k++) begin
        pins.ring_i_data = frame[k];
        ring_tick();
      end
      pins.ring_i_valid = 1'b0;
      ring_wait(2);
      ring_quiet = 1'b1;

      // A frame that starts in the first cycle after the reset ends is dropped whole
      frame_bytes(8'h00, 8'h01, KEY_LIMIT, 32'd9, frame);
      pins.ring_rst_n = 1'b1;
      for (int k = 0; k < 7; k++) begin
        pins.ring_i_valid = 1'b1;
        pins.ring_i_data  = frame[k];
        ring_tick();
      end
      pins.ring_i_valid = 1'b0;
      ring_wait(2);
      ring_quiet = 1'b0;
      for (int a = 0; a < 4; a++) ring_register[a] = reset_value(8'(a));
      check_writable();
      ring_expect(KEYS, 3);

      // The chunk still uses the limit of 5 and the margin of 3
      for (int k = 3; k < 8; k++) present(single(key[k]), no_lane(), 0);
      idle(20);
      if (!pins.sl_full) fail("sl_full low with 5 keys under a limit of 5");
      close_chunk(no_lane(), no_lane());
      finish_chunk("ring reset in a chunk");
      check_counters(0, 0);

      // The reset values are in force from the next idle
      open_chunk();
      for (int k = 0; k < 8; k++) present(single(key[k]), no_lane(), 0);
      idle(20);
      if (pins.sl_full) fail("sl_full high with 8 keys after the ring reset");
      close_chunk(no_lane(), no_lane());
      finish_chunk("after ring reset");
      check_counters(0, 0);

      // Counters read right after a long ring reset in which the count went from 3 to 6. The
      // count changed over 200 ns before the reset ends, so a read gives the reset value or 6.
      open_chunk();
      for (int k = 8; k < 11; k++) present(single(key[k]), no_lane(), 0);
      idle(250);
      ring_align();
      pins.ring_rst_n = 1'b0;
      ring_wait(4);
      for (int k = 11; k < 14; k++) present(single(key[k]), no_lane(), 0);
      idle(300);
      ring_align();
      pins.ring_rst_n = 1'b1;
      for (int a = 0; a < 4; a++) ring_register[a] = reset_value(8'(a));
      ring_wait(2);
      for (int read = 0; read < 3; read++) begin
        ring_read(KEYS, value);
        if (value !== 32'd0 && value !== 32'd6) begin
          fail($sformatf("KEYS read %0d right after a ring reset, 0 or 6 expected", value));
        end
      end
      idle(250);
      ring_expect(KEYS, 6);
      close_chunk(no_lane(), no_lane());
      finish_chunk("counters after a ring reset");
      check_counters(0, 0);
    endtask

    // Cycles of dispatch during and right after a core reset, none of which may be taken.
    task reset_traffic(input int cycles, input bit with_close);
      repeat (cycles) begin
        pins.ins_open = 1'b1;
        drive_lanes(single(random_key()), single(random_key()), with_close);
        tick();
        clear_lanes();
      end
    endtask

    task core_reset(input int cycles);
      pins.rst_n  = 1'b0;
      chunk_state = CHUNK_IDLE;
      model.clear();
      reset_traffic(cycles, 0);
      pins.rst_n = 1'b1;
      reset_traffic(2, 1);
      pins.ins_open = 1'b0;
    endtask

    task test_reset();
      logic [63:0] pool [$];
      logic [31:0] value;
      key_pool(90, 10, pool);

      // Core reset in the middle of traffic, with a ring read running through it
      ring_write(KEY_LIMIT, 20);
      settle();
      open_chunk();
      random_traffic_open(pool, 40);
      fork
        core_reset(120);
        begin
          ring_wait(2);
          ring_read(KEY_LIMIT, value);
          if (value !== 32'd20) fail($sformatf("KEY_LIMIT read %0d during core reset", value));
        end
      join
      wait_idle();
      check_zero_counters();

      // The key limit written before the reset is taken again
      open_chunk();
      for (int k = 0; k < 30; k++) present(single(pool[k]), no_lane(), 0);
      close_chunk(no_lane(), no_lane());
      finish_chunk("after core reset in traffic");
      check_counters(0, 0);

      // Core reset in the middle of the stream, with a slow receiver
      ring_write(KEY_LIMIT, 128);
      settle();
      credit_percent = 20;
      open_chunk();
      random_traffic(pool, 200);
      while (received.size() < 25 && !end_seen) tick();
      if (end_seen) fail("stream ended before the reset");
      core_reset(6);
      idle(50);
      wait_idle();
      check_zero_counters();

      // A chunk after the cut stream starts with cleared tables and full credits
      credit_percent = 100;
      open_chunk();
      random_traffic(pool, 150);
      finish_chunk("after core reset in the stream");
      check_counters(0, 0);

      // Core reset alone in an idle slice; every writable register must be taken again
      ring_write(KEY_LIMIT, 12);
      ring_write(OFFSET_LIMIT, 20);
      ring_write(FULL_MARGIN, 4);
      ring_write(STASH_MARGIN, 1);
      settle();
      idle($urandom_range(150));
      core_reset(8);
      wait_idle();
      check_zero_counters();
      check_writable();
      registers_taken();
      ring_write(KEY_LIMIT, 128);
      ring_write(OFFSET_LIMIT, 1024);
      ring_write(FULL_MARGIN, 26);
      ring_write(STASH_MARGIN, 4);
      settle();
    endtask

    // A chunk whose outcome shows all four limits: the third key on one bucket pair goes to the
    // stash (stash margin 1), twelve keys under a margin of 4, then the offset limit of 20.
    task registers_taken();
      logic [63:0] key [15];
      for (int k = 0; k < 15; k++) begin
        key[k] = random_key();
        force_index(key[k], (k < 3) ? 8'hE1 : 8'(k), (k < 3) ? 8'hE2 : 8'(k + 40));
      end
      open_chunk();
      for (int k = 0; k < 3; k++) begin
        present(single(key[k]), no_lane(), 0);
        idle(1);
      end
      check_full_quiet("stash margin 1 after core reset");
      for (int k = 3; k < 15; k++) begin
        present(single(key[k]), no_lane(), 0);
        idle(1);
      end
      check_full_quiet("full margin 4 after core reset");
      for (int m = 0; m < 5; m++) begin
        present(paired(key[m]), no_lane(), 0);
        idle(1);
      end
      idle(20);
      check_open_counters();
      close_chunk(no_lane(), no_lane());
      finish_chunk("limits taken after core reset");
      check_counters(0, 0);
    endtask

    // Random traffic into the open chunk without the close.
    task random_traffic_open(input logic [63:0] pool [$], input int cycles);
      for (int c = 0; c < cycles; c++) begin
        if (c % 2 == 1) present(single(pool[$urandom_range(pool.size() - 1)]), no_lane(), 0);
        else tick();
      end
    endtask

  endclass

  // RUNS
  // random  seed 1 and 2  random keys, lanes, pairs and receiver speed; limits from the ring
  // sustain spread        one insert every two cycles, 64 keys, FIGURE inserts_per_cycle
  // sustain key           the same to one key, a third of the inserts pairs
  // sustain bucket        the same to ten keys on one bucket pair and the stash
  // collide               forwarding between back-to-back inserts, shared buckets, empty chunk
  // stash                 stash fill, no-slot drop, way 0 free with a full stash, stash margin, STATUS
  // limits                key, offset and block limits, writes while busy, header bit 96
  // full                  128 keys and 1,024 offsets, sl_full rise and hold, limit drops
  // queue                 close on a full ingress queue, recovery
  // ring                  every register, forwarding, frame lengths, ring reset in a frame,
  //                       counters read right after a long ring reset
  // reset                 core reset in traffic, in the stream and while idle, first-cycle
  //                       accesses, all four limits taken again

  initial begin
    slice_bench bench;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("pattern=%s", pattern)) pattern = "spread";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    void'($urandom(seed_value));
    seed  = default_seed();
    model = new();
    bench = new(pins);
    for (int a = 0; a < 4; a++) begin
      ring_register[a] = reset_value(8'(a));
      core_register[a] = reset_value(8'(a));
    end

    // Both resets from time 0
    pins.rst_n        = 1'b0;
    pins.ring_rst_n   = 1'b0;
    pins.ins_open     = 1'b0;
    pins.pst_credit   = 1'b0;
    pins.ring_i_valid = 1'b0;
    pins.ring_i_data  = 8'h00;
    pins.scan_en      = 1'b0;
    pins.test_mode    = 1'b0;
    pins.scan_in      = 4'h0;
    bench.clear_lanes();
    bench.ring_wait(3);
    checks_on      = 1;
    ring_checks_on = 1;
    bench.ring_wait(3);
    pins.ring_rst_n = 1'b1;
    bench.ring_wait(1);
    bench.tick();
    pins.rst_n = 1'b1;
    bench.tick();
    bench.ring_wait(2);

    case (test_name)
      "random":  bench.test_random();
      "sustain": bench.test_sustain();
      "collide": bench.test_collide();
      "stash":   bench.test_stash();
      "limits":  bench.test_limits();
      "full":    bench.test_full();
      "queue":   bench.test_queue();
      "ring":    bench.test_ring();
      "reset":   bench.test_reset();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    bench.idle(20);
    finish_run();
  end

endmodule
