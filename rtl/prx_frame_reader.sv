// Result frame reader

module prx_frame_reader
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // buffer halves
  input  logic [1:0]                 half_full,
  input  logic                       newest_half,
  input  logic [1:0][7:0]            half_sequence,
  input  logic [1:0][1:0]            half_windows_m1,
  input  logic [1:0][3:0][PARTS-1:0] report_seen,
  output logic                       take,
  output logic                       take_half,
  output logic                       free_now,
  output logic                       free_half,

  // port B of the result buffer
  output logic [TOP_MACROS-1:0]       read_en,
  output logic [7:0]                  read_addr,
  input  logic [TOP_MACROS-1:0][31:0] read_data,

  input  logic bist_accept,
  input  logic link_reset,
  input  logic frame_pending,

  // frame packets
  output logic        frame_valid,
  output logic [31:0] frame_data,
  output logic        frame_last,
  input  logic        frame_ready,
  output logic [7:0]  frame_cut_count
);

  // Words in flight and in the output queue never exceed the three-cycle read
  // latency plus the output register, so the queue behind it holds three.
  localparam logic [2:0] CREDITS = 3'd4;
  localparam int QUEUE_DEPTH = 3;
  localparam logic [15:0] FILLER = 16'hDEAD;

  // Words that do not come from the buffer travel as a kind and a short
  // payload, and are built where the read data arrives.
  typedef enum logic [1:0] {
    ZERO,
    HEADER,
    TRAILER,
    FILL
  } kind_t;

  typedef struct packed {
    logic        from_sram;
    logic [1:0]  macro;
    logic        last;
    kind_t       kind;
    logic [1:0]  windows_m1;
    logic [8:0]  payload;
  } tag_t;

  logic       active;
  logic       half;
  logic [1:0] windows_m1;
  logic [8:0] word_index;
  logic       trailer_next;
  logic       cut;
  logic       filler_used;
  logic       frame_open;
  logic       link_reset_q;
  logic       frame_cut;
  logic [2:0] pending_words;

  logic       pop;
  logic       can_issue;
  logic       start_frame;
  logic       issue_data;
  logic       issue_trailer;
  logic       chosen_half;
  logic       issue;
  tag_t       issue_tag;
  logic [7:0] issue_addr;

  logic [2:0] stage_valid;
  tag_t       stage [3];
  logic [31:0] built_word;
  logic [31:0] arriving_data;

  logic [32:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_count;
  logic        advance;
  logic        shift;
  logic        output_clk;

  function automatic logic [15:0] word_count(logic [1:0] frame_windows_m1);
    return {6'b0, 3'(frame_windows_m1) + 3'd1, 7'b0};
  endfunction

  // issue one word a cycle while credits remain
  assign pop = frame_valid && frame_ready;
  assign can_issue = ((pending_words != CREDITS) || pop) && !link_reset;
  assign chosen_half = (half_full[0] && half_full[1]) ? !newest_half : half_full[1];
  assign start_frame = can_issue && !active && (|half_full);
  assign issue_data = can_issue && active && !trailer_next;
  assign issue_trailer = can_issue && active && trailer_next;
  assign issue = start_frame || issue_data || issue_trailer;

  // build the word to issue
  always_comb begin
    logic [1:0] slot;
    logic [1:0] bin;
    logic [4:0] offset;

    slot = word_index[8:7];
    bin = word_index[6:5];
    offset = word_index[4:0];
    issue_tag = '0;
    issue_addr = '0;

    if (start_frame) begin
      issue_tag.kind = HEADER;
      issue_tag.windows_m1 = half_windows_m1[chosen_half];
      issue_tag.payload = {1'b0, half_sequence[chosen_half]};
    end else if (issue_trailer) begin
      issue_tag.last = 1'b1;
      issue_tag.kind = TRAILER;
      issue_tag.windows_m1 = windows_m1;
      issue_tag.payload = {8'h00, filler_used};
    end else if (issue_data) begin
      if (cut) begin
        issue_tag.kind = FILL;
        issue_tag.payload = word_index;
      end else if (!offset[4]) begin
        // report entry k of bin b: partition k / 4 stands in macro k / 4
        if (report_seen[half][slot][offset[3:2]]) begin
          issue_tag.from_sram = 1'b1;
          issue_tag.macro = offset[3:2];
          issue_addr = {half, slot, 1'b0, bin, offset[1:0]};
        end
      end else if (offset <= 5'd24) begin
        issue_tag.from_sram = 1'b1;
        issue_tag.macro = bin;
        issue_addr = {half, slot, offset};
      end
    end
  end

  assign take = start_frame;
  assign take_half = chosen_half;
  assign free_half = half;
  assign free_now = active && !cut && (issue_trailer || link_reset);

  // A frame is cut when the link resets while the reader still sends it, or
  // while the transmit side still holds words of it. The transmit side's level
  // crosses in one stage more than the link reset, so it still shows the state
  // from before the reset when the reset arrives here, unless the two
  // synchronizers resolve a metastable sample one edge apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset_q <= 1'b1;
    end else begin
      link_reset_q <= link_reset;
    end
  end

  assign frame_cut = link_reset && !link_reset_q && (frame_open || frame_pending);

  // frame progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      windows_m1 <= '0;
      word_index <= '0;
      trailer_next <= 1'b0;
      cut <= 1'b0;
      filler_used <= 1'b0;
      frame_open <= 1'b0;
      frame_cut_count <= '0;
    end else if (link_reset) begin
      active <= 1'b0;
      frame_open <= 1'b0;
      if (frame_cut && frame_cut_count != 8'hFF) begin
        frame_cut_count <= frame_cut_count + 8'd1;
      end
    end else begin
      if (start_frame) begin
        active <= 1'b1;
        half <= chosen_half;
        windows_m1 <= half_windows_m1[chosen_half];
        word_index <= '0;
        trailer_next <= 1'b0;
        cut <= bist_accept;
        filler_used <= 1'b0;
        frame_open <= 1'b1;
      end else begin
        if (bist_accept && active) begin
          cut <= 1'b1;
        end
        if (issue_data) begin
          word_index <= word_index + 9'd1;
          if (word_index == {windows_m1, 7'h7F}) begin
            trailer_next <= 1'b1;
          end
          if (cut) begin
            filler_used <= 1'b1;
          end
        end
        if (issue_trailer) begin
          active <= 1'b0;
        end
        if (pop && frame_last) begin
          frame_open <= 1'b0;
        end
      end
    end
  end

  // credits for words issued and not yet taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_words <= '0;
    end else if (link_reset) begin
      pending_words <= '0;
    end else begin
      pending_words <= pending_words + 3'(issue) - 3'(pop);
    end
  end

  // read requests and the tag pipeline beside them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= '0;
      stage_valid <= '0;
    end else if (link_reset) begin
      read_en <= '0;
      stage_valid <= '0;
    end else begin
      for (int macro = 0; macro < TOP_MACROS; macro++) begin
        read_en[macro] <= issue && issue_tag.from_sram && issue_tag.macro == 2'(macro);
      end
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= issue_addr;
    stage[0] <= issue_tag;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  always_comb begin
    case (stage[2].kind)
      HEADER: built_word = {OP_FRAME, 4'h0, stage[2].payload[7:0], word_count(stage[2].windows_m1)};
      TRAILER: built_word = {OP_TRAILER, 11'h000, stage[2].payload[0], word_count(stage[2].windows_m1)};
      FILL: built_word = {FILLER, 7'h00, stage[2].payload};
      default: built_word = '0;
    endcase
  end

  assign arriving_data = stage[2].from_sram ? read_data[stage[2].macro] : built_word;

  // output register with a short queue behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      queue_count <= '0;
    end else if (link_reset) begin
      frame_valid <= 1'b0;
      queue_count <= '0;
    end else if (!frame_valid || pop) begin
      if (queue_count != 2'd0) begin
        frame_valid <= 1'b1;
        queue_count <= queue_count - 2'd1 + 2'(stage_valid[2]);
      end else begin
        frame_valid <= stage_valid[2];
      end
    end else if (stage_valid[2]) begin
      queue_count <= queue_count + 2'd1;
    end
  end

  // output register and queue entries, each clocked only when it takes a word
  assign advance = !frame_valid || pop;
  assign shift = advance && queue_count != 2'd0;

  prx_clock_gate u_output_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (queue_count != 2'd0) begin
      {frame_last, frame_data} <= queue[0];
    end else begin
      {frame_last, frame_data} <= {stage[2].last, arriving_data};
    end
  end

  // An entry beyond the count takes whatever arrives, since it is never read.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic        take_arriving;
    logic [32:0] entry_word;

    assign take_arriving = !shift || (entry == QUEUE_DEPTH - 1)
                           || (stage_valid[2] && queue_count == 2'(entry + 1));

    prx_clock_gate u_entry_gate (
      .clk(clk),
      .enable(shift || (stage_valid[2] && !advance && queue_count == 2'(entry))),
      .test_enable(test_enable),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_arriving) begin
        entry_word <= {stage[2].last, arriving_data};
      end else begin
        entry_word <= queue[(entry + 1) % QUEUE_DEPTH];
      end
    end

    assign queue[entry] = entry_word;
  end

endmodule
