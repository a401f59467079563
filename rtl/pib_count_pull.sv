// Carries the core counters to the ring side as held snapshots, continuously.
module pib_count_pull #(
  parameter int WIDTH = 60
) (
  // CORE SIDE
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] core_counts,

  // RING SIDE
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_counts
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] snapshot;
  logic             capture;
  logic             take;
  logic             primed;    // a snapshot was taken since the ring reset

  // CROSSING LEVELS
  pib_sync u_request_sync (
    .clk (ring_clk),
    .in  (request),
    .out (request_seen)
  );

  pib_sync u_acknowledge_sync (
    .clk (clk),
    .in  (acknowledge),
    .out (acknowledge_seen)
  );

  // CORE SIDE
  // A core reset raises the request on the snapshot already held, because the
  // ring side may still be copying it. The next handshake brings fresh counts.
  assign capture = rst_n && !request && !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= core_counts;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b1;
    end else if (capture) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // RING SIDE
  // The first snapshot after a ring reset is acknowledged but not kept: after
  // power-up it may never have been loaded.
  assign take = request_seen && !acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
      primed      <= 1'b0;
      ring_counts <= '0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
        primed      <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      if (take && primed) begin
        ring_counts <= snapshot;
      end
    end
  end

endmodule
