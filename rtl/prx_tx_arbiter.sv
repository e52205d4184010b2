// Transmit arbiter

module prx_tx_arbiter
  import prx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_reset,

  // frame packets
  input  logic        frame_valid,
  input  logic [31:0] frame_data,
  input  logic        frame_last,
  output logic        frame_ready,

  // read replies
  input  logic        reply_valid,
  input  logic [15:0] reply_address,
  input  logic [31:0] reply_data,
  output logic        reply_done,

  // transmit FIFO, write side
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_ready
);

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_FRAME,
    OWNER_REPLY
  } owner_t;

  owner_t owner;
  logic   reply_word;
  logic   frame_waited;
  logic   reply_waited;
  logic   pick_reply;
  logic   grant_frame;
  logic   grant_reply;
  logic   push;

  // The source that has waited longer goes first, and a reply wins a tie.
  assign pick_reply = reply_valid & (~frame_valid | reply_waited | ~frame_waited);
  assign grant_reply = (owner == OWNER_REPLY) | ((owner == OWNER_NONE) & pick_reply);
  assign grant_frame = (owner == OWNER_FRAME) | ((owner == OWNER_NONE) & ~pick_reply & frame_valid);

  assign word_valid = grant_frame ? frame_valid : (grant_reply & reply_valid);
  assign word_data = grant_frame ? frame_data
                   : reply_word ? reply_data
                   : {OP_READ, 12'd0, reply_address};
  assign push = word_valid & word_ready;
  assign frame_ready = grant_frame & word_ready;

  // A reply that meets a held link is dropped, so the command executor is never stuck.
  assign reply_done = (grant_reply & push & reply_word) | (reply_valid & link_reset);

  // hold the owner for a whole packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= OWNER_NONE;
      reply_word <= 1'b0;
      frame_waited <= 1'b0;
      reply_waited <= 1'b0;
    end else begin
      frame_waited <= frame_valid & ~grant_frame;
      reply_waited <= reply_valid & ~grant_reply;

      if (link_reset) begin
        owner <= OWNER_NONE;
        reply_word <= 1'b0;
      end else if (grant_frame && push && frame_last) begin
        owner <= OWNER_NONE;
      end else if (grant_frame) begin
        owner <= OWNER_FRAME;
      end else if (grant_reply && push && reply_word) begin
        owner <= OWNER_NONE;
        reply_word <= 1'b0;
      end else if (grant_reply && push) begin
        owner <= OWNER_REPLY;
        reply_word <= 1'b1;
      end else if (grant_reply) begin
        owner <= OWNER_REPLY;
      end
    end
  end

endmodule
