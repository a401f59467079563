// Register ring node of one slice: chunk limits and the slice counters.
module pib_slice_ring (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_i_valid,
  input  logic [7:0]  ring_i_data,
  output logic        ring_o_valid,
  output logic [7:0]  ring_o_data,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_idle,
  output logic [7:0]  key_limit,
  output logic [10:0] offset_limit,
  output logic [7:0]  full_margin,
  output logic [3:0]  stash_margin,
  output logic        cfg_pending,
  input  logic [15:0] count_keys,
  input  logic [15:0] count_offsets,
  input  logic [15:0] count_drops,
  input  logic [11:0] count_status
);

  // REGISTER MAP
  localparam logic [7:0] KEY_LIMIT_ADDRESS    = 8'h00;
  localparam logic [7:0] OFFSET_LIMIT_ADDRESS = 8'h01;
  localparam logic [7:0] FULL_MARGIN_ADDRESS  = 8'h02;
  localparam logic [7:0] STASH_MARGIN_ADDRESS = 8'h03;
  localparam logic [7:0] KEYS_ADDRESS         = 8'h08;
  localparam logic [7:0] OFFSETS_ADDRESS      = 8'h09;
  localparam logic [7:0] DROPS_ADDRESS        = 8'h0A;
  localparam logic [7:0] STATUS_ADDRESS       = 8'h0B;

  localparam logic [7:0]  KEY_LIMIT_RESET    = 8'd128;
  localparam logic [10:0] OFFSET_LIMIT_RESET = 11'd1024;
  localparam logic [7:0]  FULL_MARGIN_RESET  = 8'd26;
  localparam logic [3:0]  STASH_MARGIN_RESET = 4'd4;

  localparam int KEY_LIMIT_WORD    = 0;
  localparam int OFFSET_LIMIT_WORD = 1;
  localparam int FULL_MARGIN_WORD  = 2;
  localparam int STASH_MARGIN_WORD = 3;

  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        address_mapped;
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  logic [7:0]  ring_key_limit;
  logic [10:0] ring_offset_limit;
  logic [7:0]  ring_full_margin;
  logic [3:0]  ring_stash_margin;
  logic [3:0]  ring_written;
  logic [1:0]  ring_index;
  logic [10:0] ring_value;
  logic [59:0] ring_counts;

  logic [3:0]  core_write;
  logic [10:0] core_value;

  // FRAMES
  pib_ring_frame u_frame (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_i_valid  (ring_i_valid),
    .ring_i_data   (ring_i_data),
    .ring_o_valid  (ring_o_valid),
    .ring_o_data   (ring_o_data),
    .read_strobe   (),
    .read_address  (read_address),
    .read_data     (read_data),
    .address_mapped (address_mapped),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // RING REGISTERS
  assign ring_written[KEY_LIMIT_WORD]    = write_strobe && (write_address == KEY_LIMIT_ADDRESS);
  assign ring_written[OFFSET_LIMIT_WORD] = write_strobe && (write_address == OFFSET_LIMIT_ADDRESS);
  assign ring_written[FULL_MARGIN_WORD]  = write_strobe && (write_address == FULL_MARGIN_ADDRESS);
  assign ring_written[STASH_MARGIN_WORD] = write_strobe && (write_address == STASH_MARGIN_ADDRESS);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_key_limit    <= KEY_LIMIT_RESET;
      ring_offset_limit <= OFFSET_LIMIT_RESET;
      ring_full_margin  <= FULL_MARGIN_RESET;
      ring_stash_margin <= STASH_MARGIN_RESET;
    end else begin
      if (ring_written[KEY_LIMIT_WORD]) begin
        ring_key_limit <= write_data[7:0];
      end
      if (ring_written[OFFSET_LIMIT_WORD]) begin
        ring_offset_limit <= write_data[10:0];
      end
      if (ring_written[FULL_MARGIN_WORD]) begin
        ring_full_margin <= write_data[7:0];
      end
      if (ring_written[STASH_MARGIN_WORD]) begin
        ring_stash_margin <= write_data[3:0];
      end
    end
  end

  // READ PORT
  always_comb begin
    case (read_address)
      KEY_LIMIT_ADDRESS, OFFSET_LIMIT_ADDRESS, FULL_MARGIN_ADDRESS, STASH_MARGIN_ADDRESS,
      KEYS_ADDRESS, OFFSETS_ADDRESS, DROPS_ADDRESS, STATUS_ADDRESS: address_mapped = 1'b1;
      default: address_mapped = 1'b0;
    endcase
  end

  always_comb begin
    read_data = 32'd0;
    case (read_address)
      KEY_LIMIT_ADDRESS:    read_data[7:0]  = ring_key_limit;
      OFFSET_LIMIT_ADDRESS: read_data[10:0] = ring_offset_limit;
      FULL_MARGIN_ADDRESS:  read_data[7:0]  = ring_full_margin;
      STASH_MARGIN_ADDRESS: read_data[3:0]  = ring_stash_margin;
      KEYS_ADDRESS:         read_data[15:0] = ring_counts[15:0];
      OFFSETS_ADDRESS:      read_data[15:0] = ring_counts[31:16];
      DROPS_ADDRESS:        read_data[15:0] = ring_counts[47:32];
      STATUS_ADDRESS:       read_data[11:0] = ring_counts[59:48];
      default:              read_data = 32'd0;
    endcase
  end

  // TRANSFER TO CORE
  always_comb begin
    case (ring_index)
      2'd0:    ring_value = {3'd0, ring_key_limit};
      2'd1:    ring_value = ring_offset_limit;
      2'd2:    ring_value = {3'd0, ring_full_margin};
      default: ring_value = {7'd0, ring_stash_margin};
    endcase
  end

  pib_cfg_push #(
    .WORDS   (4),
    .INDEX_W (2),
    .WIDTH   (11)
  ) u_cfg_push (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_written (ring_written),
    .ring_index   (ring_index),
    .ring_value   (ring_value),
    .ring_hold    (1'b0),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_idle    (core_idle),
    .core_write   (core_write),
    .core_value   (core_value),
    .cfg_pending  (cfg_pending)
  );

  // CORE COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_limit    <= KEY_LIMIT_RESET;
      offset_limit <= OFFSET_LIMIT_RESET;
      full_margin  <= FULL_MARGIN_RESET;
      stash_margin <= STASH_MARGIN_RESET;
    end else begin
      if (core_write[KEY_LIMIT_WORD]) begin
        key_limit <= core_value[7:0];
      end
      if (core_write[OFFSET_LIMIT_WORD]) begin
        offset_limit <= core_value;
      end
      if (core_write[FULL_MARGIN_WORD]) begin
        full_margin <= core_value[7:0];
      end
      if (core_write[STASH_MARGIN_WORD]) begin
        stash_margin <= core_value[3:0];
      end
    end
  end

  // COUNTERS TO RING
  pib_count_pull #(
    .WIDTH (60)
  ) u_count_pull (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_counts ({count_status, count_drops, count_offsets, count_keys}),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_counts (ring_counts)
  );

endmodule
