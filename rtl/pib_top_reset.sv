// Reset synchronizers of both clocks and the registered reset copies for the top units and the slices.
module pib_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  output logic       core_hold_n,        // synchronizer output, falls with rst_n
  output logic       core_rst_n,         // north centre units and the top ring node
  output logic       merge_rst_n,        // merge chain and posting port
  output logic [7:0] slice_rst_n,
  output logic       ring_node_rst_n,    // ring side of the top ring node
  output logic [7:0] slice_ring_rst_n
);

  logic ring_hold_n;

  // SYNCHRONIZERS
  pib_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_hold_n)
  );

  pib_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_hold_n)
  );

  // CORE COPIES
  // One register per destination, so that every unit and slice leaves reset on
  // the same edge and each copy can be placed next to its loads.
  always_ff @(posedge clk) begin
    core_rst_n  <= core_hold_n;
    merge_rst_n <= core_hold_n;
    slice_rst_n <= {8{core_hold_n}};
  end

  // RING COPIES
  always_ff @(posedge ring_clk) begin
    ring_node_rst_n  <= ring_hold_n;
    slice_ring_rst_n <= {8{ring_hold_n}};
  end

endmodule
