// Carries changed ring registers into the core copies, one held word at a time.
module pib_cfg_push #(
  parameter int WORDS   = 4,
  parameter int INDEX_W = 2,
  parameter int WIDTH   = 11
) (
  // RING SIDE
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic [WORDS-1:0]   ring_written,  // map word written this cycle
  output logic [INDEX_W-1:0] ring_index,    // lowest changed word
  input  logic [WIDTH-1:0]   ring_value,    // map value at ring_index
  input  logic               ring_hold,     // map read port taken by a frame

  // CORE SIDE
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_idle,
  output logic [WORDS-1:0]   core_write,    // load core_value into this copy
  output logic [WIDTH-1:0]   core_value,
  output logic               cfg_pending
);

  logic [WORDS-1:0]   dirty;
  logic [WORDS-1:0]   dirty_next;
  logic [WORDS-1:0]   taken;
  logic               request;
  logic               request_next;
  logic [INDEX_W-1:0] staged_index;
  logic [WIDTH-1:0]   staged_value;
  logic               pending;
  logic               acknowledge;
  logic               acknowledge_seen;
  logic               need_all;
  logic               need_all_seen;
  logic               need_all_before;
  logic               channel_free;
  logic               stage_load;
  logic               mark_all;
  logic               request_seen;
  logic               pending_seen;
  logic               take;
  logic [3:0]         request_age;   // cycles the open request has been seen
  logic               captured;
  logic [INDEX_W-1:0] core_index;
  logic [WORDS-1:0]   received;

  // CROSSING LEVELS
  pib_sync u_acknowledge_sync (
    .clk (ring_clk),
    .in  (acknowledge),
    .out (acknowledge_seen)
  );

  pib_sync u_need_all_sync (
    .clk (ring_clk),
    .in  (need_all),
    .out (need_all_seen)
  );

  pib_sync u_request_sync (
    .clk (clk),
    .in  (request),
    .out (request_seen)
  );

  pib_sync u_pending_sync (
    .clk (clk),
    .in  (pending),
    .out (pending_seen)
  );

  // RING SIDE SELECTION
  always_comb begin
    ring_index = '0;
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (dirty[w]) begin
        ring_index = INDEX_W'(w);
      end
    end
  end

  // The staging word changes only when the previous handshake has fully
  // closed, so the core never samples it while it moves.
  assign channel_free = !request && !acknowledge_seen;
  assign stage_load   = ring_rst_n && channel_free && (|dirty) && !ring_hold;
  assign taken        = stage_load ? (WORDS'(1) << ring_index) : '0;

  // A second core reset while need_all is still high gives no rising edge,
  // so the map is also marked again whenever the core still needs words and
  // nothing is left to send.
  assign mark_all   = need_all_seen && (!need_all_before || (channel_free && !(|dirty)));
  assign dirty_next = mark_all ? '1 : ((dirty & ~taken) | ring_written);

  always_comb begin
    request_next = request;
    if (stage_load) begin
      request_next = 1'b1;
    end else if (acknowledge_seen) begin
      request_next = 1'b0;
    end
  end

  // RING SIDE STATE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      dirty           <= '1;
      request         <= 1'b0;
      need_all_before <= 1'b0;
      pending         <= 1'b1;
    end else begin
      dirty           <= dirty_next;
      request         <= request_next;
      need_all_before <= need_all_seen;
      pending         <= (|dirty_next) || request_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (stage_load) begin
      staged_index <= ring_index;
      staged_value <= ring_value;
    end
  end

  // CORE SIDE CAPTURE
  // A request is taken only once it has been seen for TAKE_AGE cycles. It
  // raised cfg_pending on arrival, and a chunk that the top opened just before
  // has lowered core_idle by then, so no copy changes at the start of a chunk.
  localparam logic [3:0] TAKE_AGE = 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_age <= 4'd0;
    end else if (!request_seen || acknowledge) begin
      request_age <= 4'd0;
    end else if (request_age != TAKE_AGE) begin
      request_age <= request_age + 4'd1;
    end
  end

  assign take = request_seen && !acknowledge && core_idle && (request_age == TAKE_AGE);

  // The word is captured first and its select decoded a cycle later, so the
  // wide copies load from core flops with a registered enable.
  always_ff @(posedge clk) begin
    if (take) begin
      core_index <= staged_index;
      core_value <= staged_value;
    end
  end

  // CORE SIDE STATE
  // A core reset drops acknowledge early. The ring side then stages the next
  // word at least one ring cycle after its request fell, so with the ring clock
  // over three times slower this side has seen the request low by then, and the
  // reset costs at most a repeat of the word in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      captured    <= 1'b0;
      core_write  <= '0;
      received    <= '0;
      need_all    <= 1'b1;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      captured <= take;
      for (int w = 0; w < WORDS; w++) begin
        core_write[w] <= captured && (core_index == INDEX_W'(w));
      end
      received <= received | core_write;
      need_all <= !(&received);
    end
  end

  assign cfg_pending = need_all || pending_seen || request_seen;

  // Copies change only while pending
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
    end else if (reset_seen && (|core_write)) begin
      assert (cfg_pending);
    end
  end

endmodule
