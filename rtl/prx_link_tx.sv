// MCU transmit packetizer

module prx_link_tx
  import prx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // transmit FIFO, read side
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_ready,
  input  logic        link_up,

  // MCU link
  output logic        mcu_tx_valid,
  output logic [31:0] mcu_tx_data,
  input  logic        mcu_tx_ready,

  // frame between its header's load and the MCU's take of its trailer
  output logic        frame_pending
);

  localparam logic [15:0] FILLER_BASE = 16'hDEAD;

  logic        load;
  logic        take;
  logic        fill;
  logic [31:0] fill_word;
  logic [31:0] next_word;
  logic        in_packet;
  logic [15:0] data_left;
  logic        trailer_due;
  logic [15:0] offset;
  logic [15:0] count;
  logic        trailer_out;

  // offer a new word when the output register is free or being taken
  assign load = ~mcu_tx_valid | mcu_tx_ready;
  assign word_ready = load & ~fill;
  assign take = load & (fill ? in_packet : word_valid);
  assign in_packet = (data_left != 16'd0) | trailer_due;

  // Filler completes a packet whose words were lost in a FIFO reset, so the MCU keeps its framing.
  assign fill_word = (data_left != 16'd0) ? {FILLER_BASE, offset} : {OP_TRAILER, 11'd0, 1'b1, count};
  assign next_word = fill ? fill_word : word_data;

  // offer the word to the MCU
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mcu_tx_valid <= 1'b0;
      mcu_tx_data <= 32'd0;
    end else begin
      if (load) begin
        mcu_tx_valid <= take;
      end
      if (take) begin
        mcu_tx_data <= next_word;
      end
    end
  end

  // hold a frame as pending until the MCU takes its trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_out <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      if (load) begin
        trailer_out <= take & in_packet & (data_left == 16'd0);
      end
      if (take && !in_packet && word_data[31:28] == OP_FRAME) begin
        frame_pending <= 1'b1;
      end else if (mcu_tx_valid && mcu_tx_ready && trailer_out) begin
        frame_pending <= 1'b0;
      end
    end
  end

  // track packet framing from each header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_left <= 16'd0;
      trailer_due <= 1'b0;
      offset <= 16'd0;
      count <= 16'd0;
      fill <= 1'b0;
    end else begin
      if (take && !in_packet) begin
        offset <= 16'd0;
        count <= word_data[15:0];
        case (word_data[31:28])
          OP_FRAME: begin
            data_left <= word_data[15:0];
            trailer_due <= 1'b1;
          end
          OP_READ: begin
            data_left <= 16'd1;
            trailer_due <= 1'b0;
          end
          default: begin
            data_left <= 16'd0;
            trailer_due <= 1'b0;
          end
        endcase
      end else if (take && data_left != 16'd0) begin
        data_left <= data_left - 16'd1;
        offset <= offset + 16'd1;
      end else if (take) begin
        trailer_due <= 1'b0;
      end

      if (in_packet && !link_up) begin
        fill <= 1'b1;
      end else if (!in_packet) begin
        fill <= 1'b0;
      end
    end
  end

endmodule
