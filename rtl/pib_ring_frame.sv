// Ring byte stage and frame parser of one register ring node.
module pib_ring_frame (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // RING BYTES
  input  logic        ring_i_valid,
  input  logic [7:0]  ring_i_data,
  output logic        ring_o_valid,
  output logic [7:0]  ring_o_data,

  // REGISTER MAP
  output logic        read_strobe,      // operation byte of a read for this node
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        address_mapped,   // read_address is in the node's map
  output logic        write_strobe,     // seventh byte of a write for this node
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [2:0] HOP_BYTE       = 3'd0;
  localparam logic [2:0] ADDRESS_BYTE   = 3'd1;
  localparam logic [2:0] OPERATION_BYTE = 3'd2;
  localparam logic [2:0] FIRST_DATA     = 3'd3;
  localparam logic [2:0] LAST_DATA      = 3'd6;
  localparam logic [2:0] PAST_FRAME     = 3'd7;

  logic        gap_seen;     // ring_i_valid low since the ring reset
  logic [2:0]  position;     // index of the next byte in the frame
  logic        selected;     // the frame arrived with hop count 0
  logic        write_frame;
  logic [31:0] frame_word;   // read value to send, or write data collected
  logic [7:0]  frame_address;
  logic        accept;
  logic        data_byte;
  logic        address_strobe;
  logic        operation_strobe;
  logic [7:0]  forward_data;

  assign accept         = gap_seen && ring_i_valid;
  assign data_byte      = (position >= FIRST_DATA) && (position <= LAST_DATA);
  assign address_strobe   = accept && selected && (position == ADDRESS_BYTE);
  assign operation_strobe = accept && selected && (position == OPERATION_BYTE);

  // FRAME POSITION
  // After a ring reset the node drops bytes until it sees a gap, so a frame
  // cut by the reset is neither executed nor passed on.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      gap_seen <= 1'b0;
    end else if (!ring_i_valid) begin
      gap_seen <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= HOP_BYTE;
    end else if (!accept) begin
      position <= HOP_BYTE;
    end else if (position != PAST_FRAME) begin
      position <= position + 3'd1;
    end
  end

  // FRAME HEADER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      selected    <= 1'b0;
      write_frame <= 1'b0;
    end else if (accept) begin
      if (position == HOP_BYTE) begin
        selected <= (ring_i_data == 8'd0);
      end
      if (position == OPERATION_BYTE) begin
        write_frame <= ring_i_data[0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (address_strobe) begin
      frame_address <= ring_i_data;
    end
  end

  // DATA BYTES
  // One shift register serves both directions: a read loads the register
  // value at the operation byte and shifts it out, a write shifts the data in.
  always_ff @(posedge ring_clk) begin
    if (read_strobe) begin
      frame_word <= read_data;
    end else if (accept && selected && data_byte) begin
      frame_word <= {ring_i_data, frame_word[31:8]};
    end
  end

  assign read_strobe   = operation_strobe && !ring_i_data[0];
  assign read_address  = frame_address;
  assign write_strobe  = accept && selected && write_frame && (position == LAST_DATA);
  assign write_address = frame_address;
  assign write_data    = {ring_i_data, frame_word[31:8]};

  // BYTE STAGE
  // The address byte comes ahead of the operation byte, so the node that the
  // hop count selects can mark an unmapped address as the operation passes.
  always_comb begin
    forward_data = ring_i_data;
    if (position == HOP_BYTE) begin
      forward_data = ring_i_data - 8'd1;
    end else if (selected && (position == OPERATION_BYTE)) begin
      forward_data[7] = 1'b1;
      forward_data[6] = ~address_mapped;
    end else if (selected && !write_frame && data_byte) begin
      forward_data = frame_word[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_o_valid <= 1'b0;
      ring_o_data  <= 8'd0;
    end else begin
      ring_o_valid <= accept;
      if (accept) begin
        ring_o_data <= forward_data;
      end
    end
  end

endmodule
