// Chunk control: the engine handshake, close request, counters and the posting port register.
module pib_top_control
  import pib_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_hold_n,

  // CAPTURE ENGINE
  input  logic [1:0]        rec_valid,
  input  logic              closing,          // rec_close of the open chunk, registered at the port
  input  logic [1:0]        accepted,
  output logic              chunk_open,
  output logic              cap_ready,
  output logic              cap_close_req,

  // SLICES AND RING
  input  logic [SLICES-1:0] sl_full,
  input  logic [SLICES-1:0] sl_idle,
  input  logic              cfg_pending,
  output logic              core_idle,
  output logic [31:0]       count_chunks,
  output logic [31:0]       count_idle_drops,
  output logic [31:0]       count_records,

  // MERGE CHAIN
  input  logic              final_valid,
  input  logic              final_hdr,
  input  logic              final_last,
  input  logic [POST_W-1:0] final_data,

  // POSTING PORT
  output logic              post_valid,
  output logic              post_hdr,
  output logic              post_last,
  output logic [POST_W-1:0] post_data
);

  localparam logic [POST_W-1:0] RESET_TRAILER = POST_W'(1) << (48 + FLAG_RESET);

  logic        busy;             // from the opening edge until the trailer has left
  logic        reset_trailer;    // the reset trailer is still owed
  logic        opened;           // cap_ready has risen since the core reset
  logic        close_request;
  logic [1:0]  idle_drop;
  logic        post_valid_q;
  logic        post_hdr_q;
  logic        post_last_q;

  logic [SLICES-1:0] sl_idle_q;
  logic [SLICES-1:0] sl_full_q;
  logic        opening;
  logic        trailer;
  logic [32:0] idle_drop_sum;

  // OPEN AND CLOSE
  // The opening decision takes each slice's flags a cycle late, from a
  // register of its own: a chunk then opens a cycle later, and the wires from
  // the far slices end on one register each instead of the control's state.
  // No chunk is open while the flags settle, so no insert can change them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sl_idle_q <= '0;
      sl_full_q <= '0;
    end else begin
      sl_idle_q <= sl_idle;
      sl_full_q <= sl_full;
    end
  end

  assign opening = ~busy & ~reset_trailer & ~cfg_pending & (&sl_idle_q) & ~(|sl_full_q);
  assign trailer = final_valid & final_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_open    <= 1'b0;
      busy          <= 1'b0;
      reset_trailer <= 1'b1;
      opened        <= 1'b0;
      close_request <= 1'b0;
    end else begin
      if (opening) begin
        chunk_open <= 1'b1;
      end else if (closing) begin
        chunk_open <= 1'b0;
      end
      if (opening) begin
        busy <= 1'b1;
      end else if (trailer) begin
        busy <= 1'b0;
      end
      reset_trailer <= 1'b0;
      if (opening) begin
        opened <= 1'b1;
      end
      close_request <= chunk_open & ~closing & (|sl_full);
    end
  end

  // These outputs and post_valid are gated by the reset synchronizer, which
  // falls with rst_n, so they drop at once rather than after the reset pipeline.
  assign cap_ready     = chunk_open & core_hold_n;
  assign cap_close_req = close_request & core_hold_n;
  assign core_idle     = ~busy;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_drop <= '0;
    end else begin
      idle_drop <= rec_valid & {2{~(chunk_open & ~closing) & opened}};
    end
  end

  assign idle_drop_sum = {1'b0, count_idle_drops} + 33'(idle_drop[0]) + 33'(idle_drop[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_chunks     <= '0;
      count_idle_drops <= '0;
      count_records    <= '0;
    end else begin
      count_chunks     <= count_chunks + 32'(trailer);
      count_idle_drops <= idle_drop_sum[32] ? '1 : idle_drop_sum[31:0];
      if (opening) begin
        count_records <= '0;
      end else begin
        count_records <= count_records + 32'(accepted[0]) + 32'(accepted[1]);
      end
    end
  end

  // POSTING PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid_q <= 1'b0;
      post_hdr_q   <= 1'b0;
      post_last_q  <= 1'b0;
    end else begin
      post_valid_q <= final_valid | reset_trailer;
      post_hdr_q   <= final_valid & final_hdr;
      post_last_q  <= trailer | reset_trailer;
    end
  end

  always_ff @(posedge clk) begin
    post_data <= reset_trailer ? RESET_TRAILER : final_data;
  end

  assign post_valid = post_valid_q & core_hold_n;
  assign post_hdr   = post_hdr_q;
  assign post_last  = post_last_q;

endmodule
