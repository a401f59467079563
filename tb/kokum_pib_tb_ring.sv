// Ring master of the top-level testbench: sends frames and checks every byte that leaves the ring.
module kokum_pib_tb_ring
  import pib_model_pkg::*;
  import kokum_pib_tb_pkg::*;
(
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic       ring_i_valid,
  output logic [7:0] ring_i_data,
  input  logic       ring_o_valid,
  input  logic [7:0] ring_o_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // A frame as it must leave ring_o
  typedef struct {
    int          start;
    logic [7:0]  bytes[12];
    logic [7:0]  care[12];
    int          length;
    string       name;
  } expect_t;

  // TIMING
  int  cycle    = 0;
  bit  checking = 0;

  // DRIVER
  ring_request_t requests[$];
  logic [7:0]    sending[$];
  int            gap_cycles  = 1;
  int            idle_count  = 8;
  int            quiet_until = 0;
  prng           random      = new(7);

  // RESET CONTROL
  bit            reset_pending = 0;
  int            reset_hold    = 0;
  real           reset_delay   = 2.0;   // ns from the falling edge to the fall of ring_rst_n
  bit            reset_first   = 0;
  ring_request_t first_request;
  int            reset_cycle   = -100;
  int            resets_done   = 0;

  // MONITOR STATE
  expect_t       expected[$];
  int            out_position = 0;
  int            frames_seen  = 0;

  // SHADOW OF THE RING REGISTERS
  logic [31:0] shadow[RING_NODES][logic [7:0]];

  initial begin
    ring_rst_n   = 1'b0;
    ring_i_valid = 1'b0;
    ring_i_data  = 8'h00;
    shadow_defaults();
  end

  function automatic void shadow_defaults();
    for (int node = 0; node < RING_NODES; node++) begin
      if (node == TOP_NODE) begin
        for (int w = 0; w < SEED_WORDS; w++) shadow[node][8'(REG_SEED0 + w)] = rw_default(node, 8'(REG_SEED0 + w));
      end else begin
        for (int r = 0; r < 4; r++) shadow[node][8'(r)] = rw_default(node, 8'(r));
      end
    end
  endfunction

  // CYCLE PROCESS
  // Bytes are read and driven at the falling edge, like the records.
  always begin
    @(negedge ring_clk);
    cycle++;
    if (checking) watch();
    drive();
    if (reset_pending && ring_rst_n) begin
      #(reset_delay);
      assert_reset();
    end
  end

  task automatic drive();
    ring_i_valid = 1'b0;
    ring_i_data  = 8'h00;

    if (!ring_rst_n) begin
      // Bytes sent during the reset are dropped.
      if (random.chance(50)) ring_i_valid = 1'b1;
      if (checking) begin
        if (reset_hold > 0) reset_hold--;
        if (reset_hold == 0) begin
          ring_rst_n   = 1'b1;
          ring_i_valid = 1'b0;
          quiet_until  = cycle + 8;
          resets_done++;
          if (reset_first) begin
            reset_first = 0;
            start_frame(first_request);
          end
        end
      end
      if (!ring_rst_n) return;
      if (sending.size() == 0) return;
    end

    if (sending.size() > 0) begin
      ring_i_valid = 1'b1;
      ring_i_data  = sending.pop_front();
      idle_count   = 0;
      return;
    end
    idle_count++;
    if (reset_pending) return;
    if (requests.size() > 0 && idle_count > gap_cycles && cycle >= quiet_until) begin
      start_frame(requests.pop_front());
      ring_i_valid = 1'b1;
      ring_i_data  = sending.pop_front();
      idle_count   = 0;
    end
  endtask

  // Build the bytes of a frame and what must come out, and apply it to the shadow.
  function automatic void start_frame(input ring_request_t request);
    expect_t     out;
    logic [7:0]  bytes[12];
    logic [31:0] value;
    bit          selected;
    int          node;
    int          kind;

    bytes[0] = 8'(request.hop);
    bytes[1] = request.addr;
    bytes[2] = request.op;
    for (int b = 0; b < 4; b++) bytes[3+b] = request.data[8*b +: 8];
    for (int b = 7; b < 12; b++) bytes[b] = random.next32() & 8'hFF;
    for (int b = 0; b < request.length; b++) sending.push_back(bytes[b]);

    node     = request.hop;
    selected = !request.dropped && request.hop >= 0 && request.hop < RING_NODES;
    kind     = selected ? reg_kind(node, request.addr) : KIND_UNMAPPED;

    out.start  = cycle + RING_NODES;
    out.length = request.length;
    out.name   = request.name;
    for (int b = 0; b < 12; b++) begin
      out.bytes[b] = bytes[b];
      out.care[b]  = 8'hFF;
    end
    out.bytes[0] = 8'(request.hop - RING_NODES);

    // The selected node marks the operation byte even in a short frame, and
    // a read replaces whatever data bytes the frame carries.
    if (selected) begin
      out.bytes[2] = request.op | 8'h80 | ((kind == KIND_UNMAPPED) ? 8'h40 : 8'h00);
      if (!request.op[0]) begin
        if (request.check == CHECK_VALUE) value = request.expect_value;
        else if (kind == KIND_RW) value = shadow[node][request.addr];
        else if (node == TOP_NODE && request.addr == REG_ID) value = BLOCK_ID;
        else value = 32'h0;
        for (int b = 0; b < 4; b++) begin
          out.bytes[3+b] = value[8*b +: 8];
          if (request.check == CHECK_VALUE) out.care[3+b] = request.expect_mask[8*b +: 8];
        end
      end else if (kind == KIND_RW && request.length >= 7) begin
        config_event_t change;
        value = request.data & reg_mask(node, request.addr);
        shadow[node][request.addr] = value;
        change.at         = $realtime - RING_PERIOD_NS / 2.0 + (7 + node) * RING_PERIOD_NS;
        change.ring_reset = 0;
        change.node       = node;
        change.addr       = request.addr;
        change.value      = value;
        config_events.push_back(change);
      end
    end
    if (!request.dropped) expected.push_back(out);
  endfunction

  // MONITOR
  function automatic void watch();
    if (!ring_rst_n || cycle <= reset_cycle + 4) begin
      // The registered ring reset reaches the east end a few cycles after
      // the port falls, so bytes already on their way may still leave.
      if (!ring_rst_n && cycle > reset_cycle + 4 && ring_o_valid !== 1'b0) bench_error("ring_o_valid high during the ring reset");
      return;
    end
    if ($isunknown(ring_o_valid)) begin
      bench_error("unknown ring_o_valid");
      return;
    end
    if (expected.size() > 0 && out_position == 0 && cycle > expected[0].start) begin
      bench_error($sformatf("ring frame '%s' did not leave at ring cycle %0d", expected[0].name, expected[0].start));
      void'(expected.pop_front());
    end
    if (ring_o_valid) begin
      if (expected.size() == 0) begin
        bench_error($sformatf("ring byte %02h with no frame due", ring_o_data));
        return;
      end
      if (out_position == 0 && cycle != expected[0].start) begin
        bench_error($sformatf("ring frame '%s' left at ring cycle %0d, due at %0d", expected[0].name, cycle, expected[0].start));
      end
      if ((ring_o_data & expected[0].care[out_position]) !== (expected[0].bytes[out_position] & expected[0].care[out_position])) begin
        bench_error($sformatf("ring frame '%s' byte %0d is %02h, expected %02h (mask %02h)", expected[0].name, out_position,
                              ring_o_data, expected[0].bytes[out_position], expected[0].care[out_position]));
      end
      out_position++;
      if (out_position == expected[0].length) begin
        void'(expected.pop_front());
        out_position = 0;
        frames_seen++;
      end
    end else if (out_position != 0) begin
      bench_error($sformatf("ring frame '%s' broken after %0d bytes", expected[0].name, out_position));
      void'(expected.pop_front());
      out_position = 0;
    end
  endfunction

  // RING RESET
  task automatic assert_reset();
    config_event_t change;
    reset_pending = 0;
    ring_rst_n    = 1'b0;
    reset_cycle   = cycle;
    sending.delete();
    expected.delete();
    out_position = 0;
    shadow_defaults();
    change.at         = $realtime;
    change.ring_reset = 1;
    change.node       = 0;
    change.addr       = 8'h00;
    change.value      = 32'h0;
    config_events.push_back(change);
  endtask

  // REQUESTS
  function automatic ring_request_t make_request(input int node, input bit write, input logic [7:0] addr,
                                            input logic [31:0] data, input string name);
    ring_request_t request;
    request.hop          = node;
    request.op           = {2'b00, 5'(random.next32()), write};
    request.addr         = addr;
    request.data         = data;
    request.length       = 7;
    request.check        = CHECK_AUTO;
    request.expect_value = 32'h0;
    request.expect_mask  = 32'hFFFF_FFFF;
    request.dropped      = 0;
    request.name         = name;
    return request;
  endfunction

  function automatic void write(input int node, input logic [7:0] addr, input logic [31:0] data);
    requests.push_back(make_request(node, 1, addr, data, $sformatf("write node %0d address %02h", node, addr)));
  endfunction

  // A read checked against the shadow, the identifier, or 0 if unmapped
  function automatic void read(input int node, input logic [7:0] addr);
    requests.push_back(make_request(node, 0, addr, random.next32(), $sformatf("read node %0d address %02h", node, addr)));
  endfunction

  function automatic void read_expect(input int node, input logic [7:0] addr, input logic [31:0] value,
                                      input logic [31:0] mask = 32'hFFFF_FFFF);
    ring_request_t request;
    request              = make_request(node, 0, addr, random.next32(), $sformatf("read node %0d address %02h", node, addr));
    request.check        = CHECK_VALUE;
    request.expect_value = value;
    request.expect_mask  = mask;
    requests.push_back(request);
  endfunction

  function automatic void send(input ring_request_t request);
    requests.push_back(request);
  endfunction

  // Wait until every frame has been sent and has left the ring.
  task automatic flush();
    while (requests.size() > 0 || sending.size() > 0 || expected.size() > 0) @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic reset(input int hold_cycles, input bit first_frame, input ring_request_t request);
    int done;
    done          = resets_done;
    reset_hold    = hold_cycles;
    reset_first   = first_frame;
    first_request = request;
    reset_pending = 1;
    while (resets_done == done) @(posedge ring_clk);
  endtask

endmodule
