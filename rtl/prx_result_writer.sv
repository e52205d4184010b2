// Result writer and buffer halves

module prx_result_writer
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // window and frame position
  input  logic        window_event,
  input  logic        frame_start,
  input  logic [1:0]  frame_slot,
  input  logic [1:0]  frame_windows_m1,
  input  logic [31:0] stamp,

  // registered partition reports and oscillator acknowledges
  input  logic [PARTS-1:0]             rpt_valid,
  input  logic [PARTS-1:0][3:0]        rpt_beat,
  input  logic [PARTS-1:0][29:0]       rpt_data,
  input  logic [PARTS-1:0][BINS-1:0]   osc_ack,

  // loop results per bin
  input  logic [BINS-1:0][FREQ_W-1:0]  nco_freq,
  input  logic [BINS-1:0][31:0]        status_word,
  input  logic [BINS-1:0][FREQ_W-1:0]  integrator,
  input  logic [BINS-1:0][MAG_W-1:0]   selected_magnitude,

  // BIST discards every buffered frame
  input  logic bist_accept,
  input  logic bist_finish,
  input  logic bist_busy,

  // frame reader
  input  logic reader_take,
  input  logic reader_take_half,
  input  logic reader_release,
  input  logic reader_release_half,

  // port A of the result buffer
  output logic [TOP_MACROS-1:0]       write_en,
  output logic [TOP_MACROS-1:0][7:0]  write_addr,
  output logic [TOP_MACROS-1:0][31:0] write_data,

  // buffer halves
  output logic [1:0]                       half_full,
  output logic                             newest_half,
  output logic [1:0][7:0]                  half_sequence,
  output logic [1:0][1:0]                  half_windows_m1,
  output logic [1:0][3:0][PARTS-1:0]       report_seen,

  output logic [15:0] overrun_count,
  output logic [7:0]  bist_discard_count
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  // The acknowledges of a correction come 12 cycles after the window event
  // (13 for bins 2 and 3), so the loop words start at 16 to leave a margin.
  localparam logic [4:0] LOOP_WORD_AGE = 5'd16;
  localparam logic [3:0] LOOP_WORD_LAST = 4'd8;

  logic [1:0][1:0] half_state;
  logic [1:0][1:0] state_now;
  logic [1:0][1:0] state_next;
  logic [7:0]      frame_number;

  logic       context_write;
  logic       context_half;
  logic [1:0] context_slot;
  logic [1:0] context_windows_m1;

  logic [PARTS-1:0]      report_done;
  logic [TOP_MACROS-1:0] loop_done;
  logic [4:0]            age;
  logic                  stamp_clk;
  logic [31:0]           event_stamp;
  logic [31:5]           stamp_upper_next;

  logic [BINS-1:0][PARTS-1:0]      ack_seen;
  logic [BINS-1:0][PARTS-1:0][4:0] ack_offset;
  logic [TOP_MACROS-1:0][3:0]      loop_index;

  logic       frame_complete;
  logic       allocate_ok;
  logic       allocate_half;
  logic       new_frame_discarded;
  logic       new_frame_overrun;
  logic [1:0] bist_discards;

  // apply the reader's take and release first
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      state_now[half] = half_state[half];
      if (reader_take && reader_take_half == 1'(half)) begin
        state_now[half] = READING;
      end
      if (reader_release && reader_release_half == 1'(half)) begin
        state_now[half] = EMPTY;
      end
    end
  end

  assign frame_complete = context_write && (context_slot == context_windows_m1)
                          && (&report_done) && (&loop_done);

  // close the written half, then find a free one for a new frame
  always_comb begin
    state_next = state_now;
    if (context_write && (frame_complete || frame_start)) begin
      state_next[context_half] = FULL;
    end

    allocate_ok = 1'b0;
    allocate_half = !newest_half;
    if (state_next[!newest_half] == EMPTY) begin
      allocate_ok = 1'b1;
    end else if (state_next[newest_half] == EMPTY) begin
      allocate_ok = 1'b1;
      allocate_half = newest_half;
    end

    new_frame_discarded = frame_start && (bist_busy || bist_accept);
    new_frame_overrun = frame_start && !new_frame_discarded && !allocate_ok;

    bist_discards = '0;
    if (bist_accept) begin
      for (int half = 0; half < 2; half++) begin
        if (state_now[half] == FULL || state_now[half] == WRITING) begin
          bist_discards = bist_discards + 2'd1;
        end
      end
      state_next = {EMPTY, EMPTY};
    end else if (frame_start && allocate_ok && !bist_busy) begin
      state_next[allocate_half] = WRITING;
    end
  end

  // half states, frame context and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state <= {EMPTY, EMPTY};
      newest_half <= 1'b1;
      frame_number <= '0;
      context_write <= 1'b0;
      context_half <= 1'b0;
      context_slot <= '0;
      context_windows_m1 <= '0;
      overrun_count <= '0;
      bist_discard_count <= '0;
    end else begin
      half_state <= state_next;

      if (frame_complete) begin
        context_write <= 1'b0;
      end

      if (bist_finish) begin
        frame_number <= '0;
      end else if (window_event && frame_start) begin
        frame_number <= frame_number + 8'd1;
      end

      if (window_event) begin
        context_slot <= frame_slot;
        if (frame_start) begin
          context_windows_m1 <= frame_windows_m1;
          context_write <= allocate_ok && !new_frame_discarded;
          if (allocate_ok && !new_frame_discarded) begin
            context_half <= allocate_half;
            newest_half <= allocate_half;
          end
        end
      end

      if (bist_accept) begin
        context_write <= 1'b0;
      end

      if (new_frame_overrun && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end

      if (bist_discard_count > 8'd252) begin
        bist_discard_count <= 8'hFF;
      end else begin
        bist_discard_count <= bist_discard_count + 8'(bist_discards) + 8'(new_frame_discarded);
      end
    end
  end

  // frame number and length of each half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sequence <= '0;
      half_windows_m1 <= '0;
    end else if (frame_start && allocate_ok && !new_frame_discarded) begin
      half_sequence[allocate_half] <= frame_number;
      half_windows_m1[allocate_half] <= frame_windows_m1;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_full[half] = half_state[half] == FULL;
  end

  // per-window progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_done <= '0;
      loop_done <= '0;
      loop_index <= '0;
      age <= '0;
      ack_seen <= '0;
    end else if (window_event) begin
      report_done <= '0;
      loop_done <= '0;
      loop_index <= '0;
      age <= '0;
      ack_seen <= '0;
    end else begin
      if (age != 5'd31) begin
        age <= age + 5'd1;
      end
      for (int part = 0; part < PARTS; part++) begin
        if (context_write && rpt_valid[part] && rpt_beat[part] == 4'd15) begin
          report_done[part] <= 1'b1;
        end
      end
      for (int bin = 0; bin < BINS; bin++) begin
        for (int part = 0; part < PARTS; part++) begin
          if (osc_ack[part][bin] && !ack_seen[bin][part]) begin
            ack_seen[bin][part] <= 1'b1;
          end
        end
      end
      for (int macro = 0; macro < TOP_MACROS; macro++) begin
        if (context_write && !rpt_valid[macro] && age >= LOOP_WORD_AGE && !loop_done[macro]) begin
          loop_index[macro] <= loop_index[macro] + 4'd1;
          if (loop_index[macro] == LOOP_WORD_LAST) begin
            loop_done[macro] <= 1'b1;
          end
        end
      end
    end
  end

  // stamp of the window event, and its upper bits plus one for words 20 to 23
  prx_clock_gate u_stamp_gate (
    .clk(clk),
    .enable(window_event),
    .test_enable(test_enable),
    .gclk(stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    event_stamp <= stamp;
  end

  assign stamp_upper_next = event_stamp[31:5] + 27'd1;

  // acknowledge offsets
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      for (int part = 0; part < PARTS; part++) begin
        if (osc_ack[part][bin] && !ack_seen[bin][part]) begin
          ack_offset[bin][part] <= age;
        end
      end
    end
  end

  // report entries seen, for the zero words of a window without a report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_seen <= '0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        if (context_write && rpt_valid[part]) begin
          report_seen[context_half][context_slot][part] <= 1'b1;
        end
      end
      if (window_event && frame_start && allocate_ok && !new_frame_discarded) begin
        report_seen[allocate_half][0] <= '0;
      end else if (window_event && !frame_start && context_write) begin
        report_seen[context_half][frame_slot] <= '0;
      end
    end
  end

  // Macro m takes the reports of partition m at once, and the loop words of
  // bin m in the cycles that partition m leaves free.
  for (genvar macro = 0; macro < TOP_MACROS; macro++) begin : g_macro
    logic [31:0] loop_word;
    logic [1:0]  ack_part;
    logic [4:0]  stamp_offset;
    logic [5:0]  stamp_low;
    logic [31:0] stamp_word;

    // Words 19 to 23 are the event stamp plus the acknowledge offset of
    // partition index - 4, or plus nothing for word 19. The offset is below 32,
    // so only the low five bits add and the carry picks the shared upper sum.
    assign ack_part = loop_index[macro][1:0];
    assign stamp_offset = loop_index[macro][2] ? ack_offset[macro][ack_part] : 5'd0;
    assign stamp_low = {1'b0, event_stamp[4:0]} + {1'b0, stamp_offset};
    assign stamp_word = {stamp_low[5] ? stamp_upper_next : event_stamp[31:5], stamp_low[4:0]};

    always_comb begin
      case (loop_index[macro])
        4'd0: loop_word = nco_freq[macro];
        4'd1: loop_word = status_word[macro];
        4'd2: loop_word = integrator[macro];
        4'd3: loop_word = stamp_word;
        4'd4, 4'd5, 4'd6, 4'd7: loop_word = ack_seen[macro][ack_part] ? stamp_word : '0;
        default: loop_word = {8'h00, selected_magnitude[macro]};
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_en[macro] <= 1'b0;
      end else begin
        write_en[macro] <= context_write
                           && (rpt_valid[macro] || (age >= LOOP_WORD_AGE && !loop_done[macro]));
      end
    end

    always_ff @(posedge clk) begin
      if (rpt_valid[macro]) begin
        write_addr[macro] <= {context_half, context_slot, 1'b0, rpt_beat[macro]};
        write_data[macro] <= {2'b00, rpt_data[macro]};
      end else begin
        write_addr[macro] <= {context_half, context_slot, 1'b1, loop_index[macro]};
        write_data[macro] <= loop_word;
      end
    end
  end

endmodule
