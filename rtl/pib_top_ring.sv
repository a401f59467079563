// Register ring node of the top: block identifier, hash seed and chunk counters.
module pib_top_ring (
  // RING DOMAIN
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_i_valid,
  input  logic [7:0]                    ring_i_data,
  output logic                          ring_o_valid,
  output logic [7:0]                    ring_o_data,

  // CORE DOMAIN
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          core_idle,
  output logic [pib_pkg::SEED_BITS-1:0] seed,
  output logic                          cfg_pending,
  input  logic [31:0]                   count_chunks,
  input  logic [31:0]                   count_idle_drops,
  input  logic [31:0]                   count_records,

  // TEST
  input  logic                          scan_en
);

  localparam int SEED_WORDS = pib_pkg::SEED_WORDS;   // word w at address 0x40 + w

  // REGISTER MAP
  localparam logic [7:0]  ID_ADDRESS         = 8'h00;
  localparam logic [7:0]  CHUNKS_ADDRESS     = 8'h08;
  localparam logic [7:0]  IDLE_DROPS_ADDRESS = 8'h09;
  localparam logic [7:0]  RECORDS_ADDRESS    = 8'h0A;
  localparam logic [1:0]  SEED_PAGE          = 2'b01;
  localparam logic [31:0] BLOCK_ID           = 32'h4B50_4942;

  // DEFAULT SEED
  // Word w is the (w+1)-th 32-bit xorshift (13, 17, 5) from 0x9E3779B9.
  function automatic logic [pib_pkg::SEED_BITS-1:0] default_seed();
    logic [31:0] x;
    x = 32'h9E37_79B9;
    for (int w = 0; w < SEED_WORDS; w++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      default_seed[32*w +: 32] = x;
    end
  endfunction

  localparam logic [pib_pkg::SEED_BITS-1:0] SEED_RESET = default_seed();

  logic        read_strobe;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        address_mapped;
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  logic [pib_pkg::SEED_BITS-1:0] ring_seed;
  logic [SEED_WORDS-1:0]         ring_written;
  logic [5:0]                    ring_index;
  logic [5:0]                    seed_select;
  logic [31:0]                   seed_word;
  logic [95:0]                   ring_counts;

  logic [SEED_WORDS-1:0]         core_write;
  logic [31:0]                   core_value;

  // FRAMES
  pib_ring_frame u_frame (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_i_valid  (ring_i_valid),
    .ring_i_data   (ring_i_data),
    .ring_o_valid  (ring_o_valid),
    .ring_o_data   (ring_o_data),
    .read_strobe   (read_strobe),
    .read_address  (read_address),
    .read_data     (read_data),
    .address_mapped (address_mapped),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // RING SEED MAP
  always_comb begin
    for (int w = 0; w < SEED_WORDS; w++) begin
      ring_written[w] = write_strobe && (write_address == {SEED_PAGE, 6'(w)});
    end
  end

  // A word's gate also opens during the ring reset, so that the word still
  // loads its default seed.
  for (genvar w = 0; w < SEED_WORDS; w++) begin : g_ring_word
    logic        word_clk;
    logic [31:0] word;

    pib_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (ring_written[w] | !ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!ring_rst_n) begin
        word <= SEED_RESET[32*w +: 32];
      end else begin
        word <= write_data;
      end
    end

    assign ring_seed[32*w +: 32] = word;
  end

  // One seed word mux serves the frame reads and the transfer to the core.
  // A read takes it at the address byte, and the transfer waits that cycle.
  assign seed_select = read_strobe ? read_address[5:0] : ring_index;

  always_comb begin
    seed_word = 32'd0;
    for (int w = 0; w < SEED_WORDS; w++) begin
      if (seed_select == 6'(w)) begin
        seed_word = ring_seed[32*w +: 32];
      end
    end
  end

  // READ PORT
  always_comb begin
    if (read_address[7:6] == SEED_PAGE) begin
      address_mapped = (read_address[5:0] < 6'(SEED_WORDS));
    end else begin
      case (read_address)
        ID_ADDRESS, CHUNKS_ADDRESS, IDLE_DROPS_ADDRESS, RECORDS_ADDRESS: address_mapped = 1'b1;
        default: address_mapped = 1'b0;
      endcase
    end
  end

  always_comb begin
    read_data = 32'd0;
    if (read_address[7:6] == SEED_PAGE) begin
      read_data = seed_word;
    end else begin
      case (read_address)
        ID_ADDRESS:         read_data = BLOCK_ID;
        CHUNKS_ADDRESS:     read_data = ring_counts[31:0];
        IDLE_DROPS_ADDRESS: read_data = ring_counts[63:32];
        RECORDS_ADDRESS:    read_data = ring_counts[95:64];
        default:            read_data = 32'd0;
      endcase
    end
  end

  // TRANSFER TO CORE
  pib_cfg_push #(
    .WORDS   (SEED_WORDS),
    .INDEX_W (6),
    .WIDTH   (32)
  ) u_cfg_push (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_written (ring_written),
    .ring_index   (ring_index),
    .ring_value   (seed_word),
    .ring_hold    (read_strobe),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_idle    (core_idle),
    .core_write   (core_write),
    .core_value   (core_value),
    .cfg_pending  (cfg_pending)
  );

  // CORE SEED COPY
  // No reset: every word is sent again after a core reset before the block
  // opens a chunk.
  for (genvar w = 0; w < SEED_WORDS; w++) begin : g_core_word
    logic        word_clk;
    logic [31:0] word;

    pib_clock_gate u_gate (
      .clk         (clk),
      .enable      (core_write[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= core_value;
    end

    assign seed[32*w +: 32] = word;
  end

  // COUNTERS TO RING
  pib_count_pull #(
    .WIDTH (96)
  ) u_count_pull (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_counts ({count_records, count_idle_drops, count_chunks}),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_counts (ring_counts)
  );

endmodule
