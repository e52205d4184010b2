// MCU receive decoder

module prx_link_rx
  import prx_pkg::*;
#(
  parameter int COUNT_W = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // MCU link
  input  logic        mcu_rx_valid,
  input  logic [31:0] mcu_rx_data,
  output logic        mcu_rx_ready,

  // receive FIFO, write side
  output logic         command_valid,
  output logic [147:0] command_data,
  input  logic         command_ready,
  input  logic         link_up,
  input  logic [COUNT_W-1:0] queued,

  // commands dropped by a reset of the link, Gray coded
  output logic [7:0]  drop_gray
);

  logic        accept;
  logic        at_header;
  logic [2:0]  remaining;
  logic [1:0]  word_index;
  logic        discard;
  logic [3:0]  opcode;
  logic [15:0] header_field;
  logic [31:0] data_word [4];
  logic [2:0]  header_words;
  logic        last_word;
  logic        push;
  logic [3:0]  command_opcode;
  logic [15:0] command_field;
  logic [31:0] command_word [4];

  logic        link_up_d;
  logic        link_lost;
  logic [COUNT_W:0] queued_d;
  logic [3:0]  drops_pending;
  logic [3:0]  drops_added;
  logic [7:0]  drop_count;
  logic [7:0]  drop_count_next;

  // decode the packet length from the header
  always_comb begin
    case (mcu_rx_data[31:28])
      OP_WRITE: header_words = 3'd1;
      OP_BASELINE: header_words = 3'd4;
      default: header_words = 3'd0;
    endcase
  end

  assign at_header = remaining == 3'd0;
  assign mcu_rx_ready = command_ready;
  assign accept = mcu_rx_valid & mcu_rx_ready;
  assign last_word = at_header ? (header_words == 3'd0) : (remaining == 3'd1);
  assign push = accept & last_word & ~discard;

  // assemble the command, taking the last word straight from the port
  assign command_opcode = at_header ? mcu_rx_data[31:28] : opcode;
  assign command_field = at_header ? mcu_rx_data[15:0] : header_field;

  for (genvar k = 0; k < 4; k++) begin : gen_command_word
    assign command_word[k] = (!at_header && word_index == 2'(k)) ? mcu_rx_data : data_word[k];
  end

  assign command_valid = push;
  assign command_data = {command_word[3], command_word[2], command_word[1], command_word[0],
                         command_field, command_opcode};

  // track packet framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 3'd0;
      word_index <= 2'd0;
      discard <= 1'b0;
      opcode <= 4'd0;
      header_field <= 16'd0;
    end else begin
      if (accept && at_header) begin
        remaining <= header_words;
        word_index <= 2'd0;
        opcode <= mcu_rx_data[31:28];
        header_field <= mcu_rx_data[15:0];
      end else if (accept) begin
        remaining <= remaining - 3'd1;
        word_index <= word_index + 2'd1;
      end

      // A packet cut by the link going down is discarded to its end, because the MCU still sends its rest.
      if (link_lost && !at_header) begin
        discard <= 1'b1;
      end else if (accept && last_word) begin
        discard <= 1'b0;
      end
    end
  end

  // hold the data words
  always_ff @(posedge clk) begin
    if (accept && !at_header) begin
      data_word[word_index] <= mcu_rx_data;
    end
  end

  // count commands lost when the link goes down
  assign link_lost = link_up_d & ~link_up;
  assign drops_added = link_lost ? (4'(queued_d) + 4'(!at_header && !discard)) : 4'd0;
  assign drop_count_next = (drops_pending != 4'd0 && drop_count != 8'hFF) ? drop_count + 8'd1 : drop_count;

  // The queue depth is taken one edge early, because the reset clears the FIFO pointers with the event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up_d <= 1'b0;
      queued_d <= '0;
      drops_pending <= 4'd0;
      drop_count <= 8'd0;
      drop_gray <= 8'd0;
    end else begin
      link_up_d <= link_up;
      queued_d <= (COUNT_W + 1)'(queued) + (COUNT_W + 1)'(push);
      drops_pending <= drops_pending - 4'(drops_pending != 4'd0) + drops_added;
      drop_count <= drop_count_next;
      drop_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

endmodule
