// Top-level testbench

`timescale 1ns/1ps

module prx_top_tb;

  import prx_pkg::*;

  localparam int TOP_LANES = PARTS * LANES;
  localparam int LANE_WORD = 24 * TOP_LANES;
  localparam int CASE_LINES = 1 << 16;
  localparam int FTB_LINES = 4096;
  localparam int FTB_W = 193;
  localparam int FIRST_SAMPLE_STAMP = 4;
  localparam int BIST_BOUND = 9000;
  localparam int HISTORY = 16;
  localparam int FTB_DELAY = 2;
  localparam logic [31:0] FILLER = 32'hDEAD_0000;
  localparam string FAIL_CYCLE = "smp cycle";

  // run control
  `include "run_control.svh"
  real sys_period = 10.4167;
  real tck_period = 40.0;
  real sys_phase;
  longint sys_edges;

  // design ports
  logic clk_smp;
  logic clk_sys;
  logic tck;
  logic smp_rst_n;
  logic sys_rst_n;
  logic tap_trst_n;
  logic test_mode;
  logic scan_en;

  `include "prx_top_dut.svh"

  // clocks, clk_sys at an adjustable phase
  `include "smp_clock.svh"

  initial begin
    clk_sys = 1'b0;
    if (!$value$plusargs("sys_phase=%f", sys_phase)) sys_phase = 1.7;
    #(sys_phase);
    forever #(sys_period / 2.0) clk_sys = ~clk_sys;
  end

  initial begin
    tck = 1'b0;
    #(3.1);
    forever #(tck_period / 2.0) tck = ~tck;
  end

  always @(posedge clk_sys) sys_edges <= sys_edges + 1;

  function automatic void expect_equal(input string what, input longint seen, input longint wanted);
    checks++;
    if (seen != wanted) fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, wanted, seen));
  endfunction

  // Case files

  class frame_expect;
    int epoch;
    int number;
    int count;
    logic [31:0] data [$];
    bit seen;
  endclass

  logic [LANE_WORD-1:0] case_lanes [CASE_LINES];

  `include "case_files.svh"

  logic [FTB_W-1:0] ftb_words [FTB_LINES];
  bit ftb_from_file;
  case_action smp_actions [$];
  case_action sys_actions [$];
  frame_expect frames [$];
  longint last_sample [int];

  function automatic longint smp_cycle();
    return smp_edges - case_base;
  endfunction

  function automatic bit load_case(input string name, input bit with_results);
    case_action notes [$];
    int fd;
    string line;
    string word;
    fd = open_case(name);
    if (fd == 0) return 1'b0;
    smp_actions.delete();
    sys_actions.delete();
    frames.delete();
    last_sample.delete();
    while (next_case_line(fd, line, word)) begin
      int count;
      if (word == "note") begin
        notes.push_back(new_note(line));
      end else if (word == "at") begin
        case_action action;
        longint cycle;
        bit on_sys;
        action = new_action(line);
        on_sys = 1'b1;
        count = 2;
        case (action.kind)
          "write": count = $sscanf(line, "at %d write %h %h", cycle, action.arg[0], action.arg[1]);
          "read": count = $sscanf(line, "at %d read %h %h %h", cycle, action.arg[0], action.arg[1], action.arg[2]);
          "baseline": count = $sscanf(line, "at %d baseline %h %h %h %h %h %h", cycle, action.arg[0], action.arg[1],
                                      action.arg[2], action.arg[3], action.arg[4], action.arg[5]);
          "raw": count = $sscanf(line, "at %d raw %h", cycle, action.arg[0]);
          "tx_ready": count = $sscanf(line, "at %d tx_ready %d", cycle, action.arg[0]);
          "bist_packet": ;
          "tap_bist": on_sys = 1'b0;
          "reset": begin
            string domain;
            count = $sscanf(line, "at %d reset %s %d", cycle, domain, action.arg[0]);
            action.kind = {"reset_", domain};
            on_sys = (domain == "sys");
            if (domain != "smp" && domain != "sys" && domain != "tap") fail($sformatf("case line not understood: %s", line));
          end
          default: fail($sformatf("case action not understood: %s", line));
        endcase
        if (count < 2) fail($sformatf("case line not understood: %s", line));
        while (notes.size() > 0) begin
          case_action note;
          note = notes.pop_front();
          note.cycle = action.cycle;
          smp_actions.push_back(note);
        end
        if (on_sys) sys_actions.push_back(action);
        else smp_actions.push_back(action);
      end else if (word == "last") begin
        int epoch_number;
        int window;
        longint cycle;
        count = $sscanf(line, "last %d %d %d", epoch_number, window, cycle);
        if (count != 3) fail($sformatf("case line not understood: %s", line));
        last_sample[epoch_number * 65536 + window] = cycle;
      end else if (word == "frame") begin
        frame_expect record;
        record = new();
        count = $sscanf(line, "frame %d %d %d", record.epoch, record.number, record.count);
        if (count != 3) fail($sformatf("case line not understood: %s", line));
        record.seen = 1'b0;
        frames.push_back(record);
      end else if (word == "word") begin
        int epoch_number;
        int number;
        int index;
        logic [31:0] data;
        bit placed;
        count = $sscanf(line, "word %d %d %d %h", epoch_number, number, index, data);
        if (count != 4) fail($sformatf("case line not understood: %s", line));
        placed = 1'b0;
        for (int i = frames.size() - 1; i >= 0 && !placed; i--) begin
          if (frames[i].epoch == epoch_number && frames[i].number == number) begin
            if (frames[i].data.size() != index) fail($sformatf("case word out of order: %s", line));
            frames[i].data.push_back(data);
            placed = 1'b1;
          end
        end
        if (!placed) fail($sformatf("case word of an unlisted frame: %s", line));
      end else begin
        fail($sformatf("case line not understood: %s", line));
      end
    end
    if (!close_case(fd)) return 1'b0;
    if (!with_results) begin
      frames.delete();
      last_sample.delete();
    end
    $display("case %s: %0d cycles, %0d link actions, %0d other actions, %0d frames", name, case_cycles,
             sys_actions.size(), smp_actions.size(), frames.size());
    return 1'b1;
  endfunction

  function automatic bit load_ftb(input string name);
    string path;
    path = {case_dir, "/", name, ".hex"};
    for (int i = 0; i < FTB_LINES; i++) ftb_words[i] = '0;
    if (!case_file_found(path)) return 1'b0;
    $readmemh(path, ftb_words);
    return 1'b1;
  endfunction

  // Epochs, resets and the clk_smp side

  int epoch;
  longint stamp_base;
  longint stamp_offset [int];
  int cut_events;
  int offer_cut_events;
  bit header_offered;
  logic [31:0] offered_header;
  int smp_reset_request;
  int tap_reset_request;
  int tap_bist_request;
  bit reset_manual;
  bit smp_in_reset;
  longint smp_low_sys_edge;
  int window_code;
  bit lane_generator;
  longint generator_count;
  bit marked_lanes;
  bit marked_check;
  bit ftb_on_tck;
  longint ftb_resume;
  int lane_samples [TOP_LANES];
  longint bench_last [int];

  // finger-touch bus
  logic [FTB_W-1:0] ftb_history [HISTORY];
  longint ftb_checked;
  int ftb_delay_seen;
  bit ftb_wrong;
  int ftb_delay_votes [HISTORY];

  function automatic void new_epoch(input longint at_cycle);
    epoch++;
    cut_events++;
    foreach (lane_samples[l]) lane_samples[l] = 0;
    $display("[%0d] epoch %0d", at_cycle, epoch);
  endfunction

  // a start that meets a run in progress gives no second run
  longint bist_started_at = -100000;

  function automatic void bist_action(input longint at_cycle);
    if (at_cycle < bist_started_at + BIST_BOUND) return;
    bist_started_at = at_cycle;
    new_epoch(at_cycle);
    stamp_offset[epoch] = stamp_offset[epoch - 1];
    arm_bist_check(at_cycle);
  endfunction

  function automatic void smp_apply();
    longint cycle;
    cycle = smp_cycle() + 1;
    while (smp_actions.size() > 0 && smp_actions[0].cycle <= cycle) begin
      case_action action;
      action = smp_actions.pop_front();
      case (action.kind)
        "note": $display("[%0d] %s", cycle, action.text);
        "reset_smp": begin
          smp_reset_request = action.arg[0];
          new_epoch(cycle + action.arg[0]);
          stamp_offset[epoch] = cycle + action.arg[0];
        end
        "reset_tap": tap_reset_request = action.arg[0];
        "tap_bist": begin
          tap_bist_request++;
          bist_action(cycle);
        end
        default: ;
      endcase
    end
  endfunction

  always @(negedge clk_smp) begin
    longint line;

    if (case_active) smp_apply();

    // reset pin: low at the edges of the request, stamp 0 at the release edge
    if (reset_manual) begin
    end else if (smp_reset_request > 0) begin
      if (smp_rst_n) begin
        $display("[%0d] smp_rst_n low for %0d cycles", smp_cycle() + 1, smp_reset_request);
        link_reset_seen();
        smp_low_sys_edge = sys_edges;
      end
      smp_rst_n = 1'b0;
      smp_in_reset = 1'b1;
      smp_reset_request--;
    end else if (!smp_rst_n) begin
      smp_rst_n = 1'b1;
      smp_in_reset = 1'b0;
      stamp_base = smp_edges + 1;
      if (case_armed) begin
        case_armed = 1'b0;
        case_active = 1'b1;
        case_base = smp_edges + 1;
        epoch = 0;
        stamp_offset[0] = 0;
        smp_apply();
      end
    end

    // lanes from the case, idle otherwise
    line = smp_cycle() + 1;
    if (case_active && line >= 0 && line < CASE_LINES) begin
      logic [LANE_WORD-1:0] word;
      word = case_lanes[line];
      for (int l = 0; l < TOP_LANES; l++) begin
        afe_valid[l] = word[24 * l + 20];
        afe_electrode[6 * l +: 6] = word[24 * l + 12 +: 6];
        afe_sample[12 * l +: 12] = word[24 * l +: 12];
        if (word[24 * l + 20] && !smp_in_reset) count_sample(l, line);
      end
    end else if (marked_lanes) begin
      drive_marked();
    end else if (lane_generator) begin
      // every lane at full rate, sweeping its own electrodes
      for (int l = 0; l < TOP_LANES; l++) begin
        afe_valid[l] = 1'b1;
        afe_electrode[6 * l +: 6] = 6'((l % LANES) * LANE_ELECTRODES + (generator_count / BURST_LEN) % LANE_ELECTRODES);
        afe_sample[12 * l +: 12] = 12'($urandom);
      end
      generator_count++;
    end else begin
      afe_valid = '0;
      afe_electrode = (24 * LANES)'($urandom);
      afe_sample = (48 * LANES)'({$urandom, $urandom});
    end

    // finger-touch bus, from the file in the workload and random elsewhere
    if (ftb_on_tck) begin
    end else if (ftb_from_file) begin
      ftb_in = ftb_words[(smp_cycle() + 1) % FTB_LINES];
    end else begin
      ftb_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    check_watchdog();
  end

  // count lane samples for the bench's own window ends
  function automatic void count_sample(input int lane, input longint cycle);
    longint stamp;
    int per_window;
    stamp = cycle - (stamp_base - case_base);
    if (stamp < FIRST_SAMPLE_STAMP) return;
    lane_samples[lane]++;
    per_window = (LANE_ELECTRODES * BURST_LEN) << window_code;
    if (lane_samples[lane] % per_window == 0) begin
      int window;
      int key;
      window = lane_samples[lane] / per_window - 1;
      key = epoch * 65536 + window;
      if (!bench_last.exists(key) || bench_last[key] < cycle) bench_last[key] = cycle;
    end
  endfunction

  // finger-touch bus: ftb_out against the inputs of the last cycles
  always @(posedge clk_smp) begin
    for (int d = HISTORY - 1; d > 0; d--) ftb_history[d] = ftb_history[d - 1];
    ftb_history[0] = ftb_in;
    if (reset_acted && smp_rst_n && !smp_in_reset && smp_edges > stamp_base + 4 && !ftb_on_tck &&
        smp_edges > ftb_resume) begin
      int found;
      found = -1;
      for (int d = 1; d < HISTORY; d++) begin
        if (found < 0 && ftb_out === ftb_history[d]) found = d;
      end
      ftb_checked++;
      if (found >= 0) ftb_delay_votes[found]++;
      if (found != FTB_DELAY) begin
        if (!ftb_wrong || ftb_delay_seen != found) begin
          fail($sformatf("ftb_out is ftb_in delayed by %0d cycles, not %0d", found, FTB_DELAY));
        end
        ftb_wrong = 1'b1;
        ftb_delay_seen = found;
      end
    end
  end

  // MCU link: packet writer on mcu_rx, frame and reply reader on mcu_tx

  class read_expect;
    logic [15:0] address;
    logic [31:0] wanted;
    logic [31:0] mask;
    bit optional;
    string label;
  endclass

  logic [31:0] rx_words [$];
  bit rx_word_read [$];
  longint rx_word_due [$];
  longint link_late_worst;
  longint link_late_cycle;
  read_expect reads_pending [$];
  read_expect reads_sent [$];
  int rx_gap;
  bit rx_taken;
  int rx_take_count;
  int sys_reset_request;
  bit sys_in_reset;
  int tx_ready_mode;
  int tx_stall;
  int reads_done;

  // transmit parser
  typedef enum int {TX_HEADER, TX_REPLY, TX_FRAME, TX_TRAILER} tx_state_t;
  tx_state_t tx_state;
  logic [31:0] tx_header;
  int tx_count;
  int tx_index;
  int tx_epoch;
  frame_expect tx_expect;
  logic [31:0] tx_words [$];
  bit tx_hold;
  logic [31:0] tx_hold_data;
  int frames_seen;
  int clean_frames;
  logic [31:0] clean_frame_words [$];
  int frames_checked;
  int frames_error;
  int cut_number;
  int cut_filler;
  int frame_taken;
  bit frame_word_new;
  longint reply_edge;

  // figures
  longint event_stamps [$];
  int latency_worst;
  int latency_count;

  function automatic void send_packet(input logic [31:0] words [$]);
    foreach (words[i]) begin
      rx_words.push_back(words[i]);
      rx_word_read.push_back(i == 0 && words.size() == 1 && words[0][31:28] == OP_READ);
      rx_word_due.push_back((i == 0) ? smp_cycle() : -1);
    end
  endfunction

  function automatic void send_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] words [$];
    words.push_back({OP_WRITE, 12'h0, address});
    words.push_back(data);
    send_packet(words);
  endfunction

  function automatic void send_bist();
    logic [31:0] words [$];
    words.push_back({OP_BIST, 28'h0});
    send_packet(words);
  endfunction

  // a baseline packet of one electrode, whose data words count up from first
  function automatic void send_baseline(input logic [1:0] part, input logic [5:0] electrode, input logic [31:0] first);
    logic [31:0] words [$];
    words.push_back({OP_BASELINE, 18'h0, part, 2'b00, electrode});
    for (int k = 0; k < 4; k++) words.push_back(first + k);
    send_packet(words);
  endfunction

  function automatic void send_read(input logic [15:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                                    input string label);
    logic [31:0] words [$];
    read_expect read;
    read = new();
    read.address = address;
    read.wanted = wanted;
    read.mask = mask;
    read.optional = 1'b0;
    read.label = label;
    reads_pending.push_back(read);
    words.push_back({OP_READ, 12'h0, address});
    send_packet(words);
  endfunction

  function automatic void sys_apply();
    longint after;
    after = smp_cycle();
    while (sys_actions.size() > 0 && sys_actions[0].cycle <= after) begin
      case_action action;
      logic [31:0] words [$];
      action = sys_actions.pop_front();
      case (action.kind)
        "write": send_write(action.arg[0][15:0], action.arg[1]);
        "read": send_read(action.arg[0][15:0], action.arg[1], action.arg[2], "case");
        "baseline": begin
          words.push_back({OP_BASELINE, 18'h0, action.arg[0][1:0], 2'b00, action.arg[1][5:0]});
          for (int k = 0; k < 4; k++) words.push_back(action.arg[2 + k]);
          send_packet(words);
        end
        "raw": begin
          words.push_back(action.arg[0]);
          send_packet(words);
        end
        "bist_packet": begin
          send_bist();
          bist_action(action.cycle);
        end
        "tx_ready": tx_ready_mode = action.arg[0];
        "reset_sys": sys_reset_request = action.arg[0];
        default: fail($sformatf("bench: link action %s", action.kind));
      endcase
    end
  endfunction

  // a reset of either domain may drop replies and cut the frame being sent
  function automatic void link_reset_seen();
    foreach (reads_sent[i]) reads_sent[i].optional = 1'b1;
    foreach (reads_pending[i]) reads_pending[i].optional = 1'b1;
  endfunction

  // drive the link at the falling edge of clk_sys
  always @(negedge clk_sys) begin
    if (case_active) sys_apply();

    // reset pin
    if (reset_manual) begin
    end else if (sys_reset_request > 0) begin
      if (sys_rst_n) begin
        $display("[%0d] sys_rst_n low for %0d clk_sys cycles", smp_cycle(), sys_reset_request);
        link_reset_seen();
        cut_events++;
      end
      sys_rst_n = 1'b0;
      sys_in_reset = 1'b1;
      sys_reset_request--;
    end else if (!sys_rst_n) begin
      sys_rst_n = 1'b1;
      sys_in_reset = 1'b0;
    end

    // receive channel: the word offered stays until taken
    if (rx_taken) begin
      if (rx_word_read[0] && reads_pending.size() > 0) reads_sent.push_back(reads_pending.pop_front());
      if (rx_word_due[0] >= 0 && smp_cycle() - rx_word_due[0] > link_late_worst) begin
        link_late_worst = smp_cycle() - rx_word_due[0];
        link_late_cycle = rx_word_due[0];
      end
      void'(rx_words.pop_front());
      void'(rx_word_read.pop_front());
      void'(rx_word_due.pop_front());
      rx_taken = 1'b0;
    end
    if (!mcu_rx_valid && rx_words.size() > 0 && !(rx_gap > 0 && $urandom_range(rx_gap) == 0)) mcu_rx_valid = 1'b1;
    if (rx_words.size() == 0) mcu_rx_valid = 1'b0;
    mcu_rx_data = mcu_rx_valid ? rx_words[0] : $urandom;

    // transmit channel ready
    case (tx_ready_mode)
      0: mcu_tx_ready = 1'b0;
      default: mcu_tx_ready = (tx_stall == 0) || ($urandom_range(tx_stall) != 0);
    endcase
  end

  // take words at the rising edge of clk_sys
  always @(posedge clk_sys) begin
    // no word is taken while either side of the receive FIFO is in reset
    if (mcu_rx_ready === 1'b1 && (!sys_rst_n || (smp_in_reset && sys_edges > smp_low_sys_edge + 3))) begin
      fail("mcu_rx_ready high while the link is in reset");
    end
    if (mcu_rx_valid && mcu_rx_ready === 1'b1 && sys_rst_n) begin
      rx_taken = 1'b1;
      rx_take_count++;
    end

    // an offered word stays until it is taken
    if (sys_rst_n && tx_hold) begin
      checks++;
      if (mcu_tx_valid !== 1'b1 || mcu_tx_data !== tx_hold_data) begin
        fail($sformatf("mcu_tx word 0x%08h withdrawn before it was taken", tx_hold_data));
      end
    end
    tx_hold = 1'b0;
    frame_word_new = 1'b0;
    if (sys_rst_n && mcu_tx_valid === 1'b1 && tx_state == TX_HEADER && !header_offered) begin
      header_offered = 1'b1;
      offered_header = mcu_tx_data;
      offer_cut_events = cut_events;
    end
    if (sys_rst_n && mcu_tx_valid === 1'b1) begin
      if (mcu_tx_ready) begin
        tx_take(mcu_tx_data);
      end else begin
        tx_hold = 1'b1;
        tx_hold_data = mcu_tx_data;
      end
    end
    if (!sys_rst_n) begin
      // sys_rst_n drops the frame being sent, offered or begun
      if (tx_state == TX_FRAME || tx_state == TX_TRAILER) begin
        $display("[%0d] frame %0d/%0d dropped by sys_rst_n after %0d words", smp_cycle(), tx_epoch, tx_header[23:16],
                 tx_index);
        excuse_frame(tx_epoch, tx_header[23:16]);
      end
      if (header_offered && offered_header[31:28] == OP_FRAME) excuse_frame(epoch, offered_header[23:16]);
      header_offered = 1'b0;
      tx_state = TX_HEADER;
      frame_taken = 0;
    end else if (sys_rst_n && $isunknown({mcu_rx_ready, mcu_tx_valid}) && sys_edges > 8) begin
      fail("unknown value on mcu_rx_ready or mcu_tx_valid");
    end
  end

  // a listed frame that a reset drops is not missed
  function automatic void excuse_frame(input int frame_epoch, input int number);
    foreach (frames[i]) begin
      if (!frames[i].seen && frames[i].epoch == frame_epoch && frames[i].number == number) begin
        frames[i].seen = 1'b1;
      end
    end
  endfunction

  // check a completed frame packet
  function automatic void frame_done(input bit error_flag);
    int windows;
    frames_seen++;
    windows = tx_count / (BINS * WINDOW_WORDS);
    if (error_flag) begin
      bit in_filler;
      int first_filler;
      frames_error++;
      in_filler = 1'b0;
      first_filler = tx_words.size();
      if (cut_events == offer_cut_events) begin
        fail($sformatf("frame %0d has error set with no reset or BIST start since it was offered", tx_header[23:16]));
      end
      foreach (tx_words[k]) begin
        if (tx_words[k] == (FILLER | k)) begin
          if (!in_filler) first_filler = k;
          in_filler = 1'b1;
        end else if (in_filler) begin
          fail($sformatf("frame word %0d is 0x%08h after filler began", k, tx_words[k]));
        end
      end
      if (first_filler == tx_words.size()) fail("frame with error set and no filler word");
      cut_number = tx_header[23:16];
      cut_filler = first_filler;
      $display("[%0d] frame %0d/%0d cut, filler from word %0d", smp_cycle(), tx_epoch, tx_header[23:16], first_filler);
      return;
    end
    if (tx_expect != null) begin
      int wrong;
      foreach (frames[i]) begin
        if (frames[i] == tx_expect) break;
        if (!frames[i].seen && frames[i].epoch == tx_epoch) begin
          fail($sformatf("frame %0d/%0d never came", frames[i].epoch, frames[i].number));
          frames[i].seen = 1'b1;
        end
      end
      tx_expect.seen = 1'b1;
      expect_equal($sformatf("count of frame %0d/%0d", tx_epoch, tx_expect.number), tx_count, tx_expect.count);
      wrong = 0;
      frames_checked++;
      checks++;
      foreach (tx_words[k]) begin
        if (k < tx_expect.data.size() && tx_words[k] != tx_expect.data[k]) begin
          if (wrong < 8) begin
            fail($sformatf("frame %0d/%0d word %0d (slot %0d bin %0d word %0d): model 0x%08h, seen 0x%08h", tx_epoch,
                           tx_expect.number, k, k / 128, (k / 32) % 4, k % 32, tx_expect.data[k], tx_words[k]));
          end
          wrong++;
        end
      end
      if (wrong > 0) fail($sformatf("frame %0d/%0d: %0d words differ from the model", tx_epoch, tx_expect.number, wrong));
      else $display("[%0d] frame %0d/%0d as the model gives", smp_cycle(), tx_epoch, tx_expect.number);
    end else begin
      $display("[%0d] frame %0d/%0d, not listed, framing checked", smp_cycle(), tx_epoch, tx_header[23:16]);
    end
    if (marked_lanes) begin
      frame_made_edge.push_back(smp_edges);
      frame_made_number.push_back(int'(tx_header[23:16]));
    end
    if (marked_check) read_marks();
    clean_frame_words = tx_words;
    clean_frames++;
    measure_frame(windows);
  endfunction

  // parse one word taken from mcu_tx
  function automatic void tx_take(input logic [31:0] word);
    if (trace) $display("[%0d] tx 0x%08h", smp_cycle(), word);
    if ($isunknown(word)) fail($sformatf("unknown bits in mcu_tx word 0x%08h (state %0d, word %0d)", word, tx_state,
                                         tx_index));
    case (tx_state)
      TX_HEADER: begin
        header_offered = 1'b0;
        tx_header = word;
        tx_index = 0;
        tx_words.delete();
        case (word[31:28])
          OP_READ: begin
            if (word[27:16] != 12'h0) fail($sformatf("read reply header 0x%08h", word));
            tx_state = TX_REPLY;
          end
          OP_FRAME: begin
            frame_taken = 1;
            frame_word_new = 1'b1;
            tx_count = word[15:0];
            tx_epoch = epoch;
            if (word[27:24] != 4'h0 || tx_count == 0 || tx_count % (BINS * WINDOW_WORDS) != 0 ||
                tx_count > 4 * BINS * WINDOW_WORDS) begin
              fail($sformatf("frame header 0x%08h", word));
            end
            tx_expect = null;
            foreach (frames[i]) begin
              if (tx_expect == null && !frames[i].seen && frames[i].epoch == tx_epoch &&
                  frames[i].number == word[23:16]) begin
                tx_expect = frames[i];
              end
            end
            tx_state = TX_FRAME;
          end
          default: begin
            fail($sformatf("word 0x%08h where a packet header was due", word));
          end
        endcase
      end
      TX_REPLY: begin
        read_expect read;
        tx_state = TX_HEADER;
        reads_done++;
        read = null;
        while (reads_sent.size() > 0 && read == null) begin
          read = reads_sent.pop_front();
          if (read.address != tx_header[15:0] && read.optional) read = null;
        end
        if (read == null) begin
          fail($sformatf("read reply for 0x%04h with no read outstanding", tx_header[15:0]));
        end else begin
          checks++;
          if (read.address != tx_header[15:0]) begin
            fail($sformatf("read reply for 0x%04h where 0x%04h was read", tx_header[15:0], read.address));
          end else if ((word & read.mask) != (read.wanted & read.mask) && !(read.optional && word == FILLER)) begin
            fail($sformatf("%s read of 0x%04h: expected 0x%08h in mask 0x%08h, seen 0x%08h", read.label,
                           read.address, read.wanted, read.mask, word));
          end
          if (trace) $display("[%0d] read 0x%04h = 0x%08h", smp_cycle(), read.address, word);
          reply_edge = smp_edges;
          last_read_data = word;
          if (read.address == REG_LOOP_THRESHOLD) threshold_seen = word;
        end
      end
      TX_FRAME: begin
        frame_taken++;
        frame_word_new = 1'b1;
        tx_words.push_back(word);
        tx_index++;
        if (tx_index == tx_count) tx_state = TX_TRAILER;
      end
      TX_TRAILER: begin
        frame_taken++;
        frame_word_new = 1'b1;
        tx_state = TX_HEADER;
        if (word[31:28] != OP_TRAILER || word[27:17] != 11'h0 || word[15:0] != tx_count[15:0]) begin
          fail($sformatf("frame trailer 0x%08h after %0d words", word, tx_count));
        end
        frame_done(word[16]);
      end
      default: tx_state = TX_HEADER;
    endcase
  endfunction

  // window event stamps and loop latency from a frame
  function automatic void measure_frame(input int windows);
    for (int s = 0; s < windows; s++) begin
      longint event_stamp;
      int window;
      int key;
      event_stamp = tx_words[s * BINS * WINDOW_WORDS + 19];
      event_stamps.push_back(event_stamp);
      window = tx_header[23:16] * windows + s;
      key = tx_epoch * 65536 + window;
      if (measure_latency && bench_last.exists(key)) begin
        longint last_stamp;
        last_stamp = bench_last[key] - stamp_offset[tx_epoch];
        if (last_sample.exists(key) && last_sample[key] != bench_last[key]) begin
          fail($sformatf("window %0d ends at cycle %0d by the bench's count, %0d by the model", window, bench_last[key],
                         last_sample[key]));
        end
        for (int b = 0; b < BINS; b++) begin
          longint latest;
          bit all_loaded;
          all_loaded = 1'b1;
          latest = 0;
          for (int p = 0; p < PARTS; p++) begin
            longint loaded;
            loaded = tx_words[s * BINS * WINDOW_WORDS + b * WINDOW_WORDS + 20 + p];
            if (loaded == 0) all_loaded = 1'b0;
            if (loaded > latest) latest = loaded;
          end
          if (all_loaded) begin
            int latency;
            latency = int'(latest + 1 - last_stamp);
            latency_count++;
            if (latency > latency_worst) latency_worst = latency;
          end
        end
      end
    end
  endfunction

  // Test access port

  bit tap_busy;
  logic [31:0] last_read_data;
  logic [31:0] threshold_seen;
  bit measure_latency;
  int bist_checks_pending;

  task automatic tap_lock();
    while (tap_busy) @(negedge tck);
    tap_busy = 1'b1;
  endtask

  task automatic tap_unlock();
    tap_busy = 1'b0;
  endtask

  // one tck cycle: drive at the falling edge, sample tap_tdo at the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // tck cycles with tap_tdi low and tap_tms from the string, first character first
  task automatic tap_moves(input string tms);
    bit tdo;
    for (int i = 0; i < tms.len(); i++) tap_step(tms.getc(i) == "1", 1'b0, tdo);
  endtask

  // tap_tdo must be low outside the shift states
  task automatic tap_idle(input int count);
    bit tdo;
    repeat (count) begin
      tap_step(1'b0, 1'b0, tdo);
      checks++;
      if (tdo !== 1'b0) fail("tap_tdo not low in Run-Test/Idle");
    end
  endtask

  task automatic tap_to_reset();
    tap_moves("111110");
  endtask

  // shift the instruction register, from Test-Logic-Reset or Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_moves("01100");
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_moves("10");
  endtask

  // shift a data register of up to 64 bits, the same way
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_moves("0100");
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_moves("10");
  endtask

  // Shift from Shift-IR or Shift-DR with a pause after one bit, in which
  // tap_tdo must stay low, and end in Run-Test/Idle.
  task automatic tap_shift_paused(input int length, input int pause_after, input int pause_cycles, input bit tdi,
                                  input string pause_state, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == pause_after || i == length - 1, tdi, tdo);
      data_out[i] = tdo;
      if (i == pause_after) begin
        tap_step(1'b0, 1'b0, tdo);
        repeat (pause_cycles) begin
          tap_step(1'b0, 1'b0, tdo);
          checks++;
          if (tdo !== 1'b0) fail($sformatf("tap_tdo not low in %s", pause_state));
        end
        tap_moves("10");
      end
    end
    tap_moves("10");
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    expect_equal("Capture-IR value", captured, 4'b0001);
  endtask

  task automatic tap_start_bist();
    logic [63:0] out;
    tap_lock();
    $display("[%0d] BIST start through the TAP", smp_cycle());
    tap_instruction(4'h8);
    tap_dr(1, 64'h1, out);
    tap_idle(2);
    tap_unlock();
  endtask

  task automatic tap_read_status(output logic [31:0] status);
    logic [63:0] out;
    tap_lock();
    tap_instruction(4'h9);
    tap_dr(32, 64'h0, out);
    status = out[31:0];
    tap_unlock();
  endtask

  // poll BIST_STATUS until busy falls or the run's bound has passed
  task automatic tap_wait_bist(input longint started, output logic [31:0] status);
    do begin
      wait_smp(400);
      tap_read_status(status);
    end while (status[0] && smp_cycle() < started + BIST_BOUND);
  endtask

  // BIST must be done and passed before the cycle at which the case sends traffic again
  task automatic bist_check(input longint start_cycle);
    logic [31:0] status;
    while (smp_cycle() < start_cycle + BIST_BOUND - 1500) @(negedge clk_smp);
    tap_read_status(status);
    checks++;
    if (smp_cycle() >= start_cycle + BIST_BOUND) fail("BIST status read after the case resumes traffic");
    if (status[1:0] != 2'b10 || status[2] != 1'b1 || status[31:8] != 24'h0) begin
      fail($sformatf("BIST_STATUS 0x%08h %0d cycles after the start, expected done and passed", status,
                     smp_cycle() - start_cycle));
    end else begin
      $display("[%0d] BIST_STATUS 0x%08h: done and passed", smp_cycle(), status);
    end
    bist_checks_pending--;
  endtask

  function automatic void arm_bist_check(input longint start_cycle);
    bist_checks_pending++;
    fork
      bist_check(start_cycle);
    join_none
  endfunction

  // TAP requests from the case
  always @(negedge tck) begin
    if (tap_reset_request > 0) begin
      if (tap_trst_n) $display("[%0d] tap_trst_n low for %0d tck cycles", smp_cycle(), tap_reset_request);
      tap_trst_n = 1'b0;
      tap_reset_request--;
    end else begin
      tap_trst_n = 1'b1;
    end
    if (tap_bist_request > 0 && !tap_busy) begin
      tap_bist_request--;
      fork
        tap_start_bist();
      join_none
    end
  end

  // Run helpers

  task automatic wait_link_idle();
    while (rx_words.size() > 0 || reads_pending.size() > 0 || reads_sent.size() > 0) @(negedge clk_sys);
  endtask

  // register read through the link, checked in the reply
  task automatic link_read(input logic [15:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                           input string label);
    send_read(address, wanted, mask, label);
    wait_link_idle();
  endtask

  task automatic play_case(input string name, input bit with_results);
    int checked_before;
    if (!load_case(name, with_results)) return;

    // forget the BIST runs and link settings of an earlier case in the run
    checked_before = frames_checked;
    bist_started_at = -100000;
    tx_ready_mode = 1;
    case_armed = 1'b1;
    smp_reset_request = 16;
    sys_reset_request = 10;
    tap_reset_request = 2;
    while (!case_active) @(negedge clk_smp);
    while (smp_cycle() <= case_cycles) @(negedge clk_smp);
    case_active = 1'b0;
    while (bist_checks_pending > 0) @(negedge clk_smp);
    foreach (frames[i]) begin
      if (!frames[i].seen && frames[i].epoch == epoch) begin
        fail($sformatf("case %s: frame %0d/%0d never came", name, frames[i].epoch, frames[i].number));
      end
    end
    foreach (reads_sent[i]) if (!reads_sent[i].optional) fail($sformatf("case %s: read of 0x%04h got no reply", name,
                                                                        reads_sent[i].address));
    reads_sent.delete();
    reads_pending.delete();
    $display("case %s: %0d frames, %0d as the model gives, %0d cut, %0d read replies", name, frames_seen,
             frames_checked, frames_error, reads_done);
    $display("case %s: a link packet due at cycle %0d was taken %0d cycles later, the most of the run", name,
             link_late_cycle, link_late_worst);
    if (with_results && frames_checked == checked_before) fail($sformatf("case %s checked no frame", name));
  endtask

  task automatic finish_run();
    $display("%0d checks, %0d finger-touch bus cycles, %0d frames, %0d errors", checks, ftb_checked, frames_seen, errors);
    if (ftb_checked == 0) fail("finger-touch bus never checked");
    finish_verdict();
  endtask

  // Runs

  // sustained peak workload and its figures
  task automatic run_workload();
    real seconds;
    real ksps;
    measure_latency = 1'b1;
    ftb_from_file = load_ftb("top_workload_ftb");
    play_case("top_workload", 1'b1);

    // electrode rate from the window events that the frames show
    if (event_stamps.size() < 2) begin
      fail("fewer than two window events, no electrode rate");
    end else begin
      longint span;
      int windows;
      span = event_stamps[event_stamps.size() - 1] - event_stamps[0];
      windows = event_stamps.size() - 1;
      seconds = real'(span) * smp_period * 1.0e-9;
      ksps = real'(windows * (BURST_LEN << window_code)) / seconds / 1000.0;
      $display("FIGURE electrode_ksps %.1f", ksps);
    end
    if (latency_count == 0) fail("no loop update in the frames, no tracking latency");
    else $display("FIGURE tracking_latency_cycles %0d", latency_worst);
    begin
      int best;
      best = -1;
      for (int d = 1; d < HISTORY; d++) if (best < 0 || ftb_delay_votes[d] > ftb_delay_votes[best]) best = d;
      if (ftb_delay_votes[best] != ftb_checked) fail("finger-touch bus delay not constant");
      $display("FIGURE ftb_latency_cycles %0d", best);
    end
  endtask


  // one reset pulse of the minimum length, at any time, by the sweep
  task automatic pulse_reset(input bit smp_side, input bit sys_side);
    if (smp_side) begin
      smp_low_sys_edge = sys_edges;
      smp_in_reset = 1'b1;
      smp_rst_n = 1'b0;
    end
    if (sys_side) begin
      sys_in_reset = 1'b1;
      sys_rst_n = 1'b0;
    end
    link_reset_seen();
    cut_events++;
    #(4.0 * sys_period + 0.5);
    if (smp_side) begin
      smp_rst_n = 1'b1;
      smp_in_reset = 1'b0;
      stamp_base = smp_edges + 1;
    end
    if (sys_side) begin
      sys_rst_n = 1'b1;
      sys_in_reset = 1'b0;
    end
  endtask

  // register write crossing to clk_smp, with a reset edge swept across its transfer
  task automatic reset_sweep();
    logic [31:0] threshold;
    logic [31:0] window_value;
    int steps;
    reset_manual = 1'b1;
    rx_gap = 3;
    tx_stall = 3;
    steps = 16;
    link_read(REG_LOOP_THRESHOLD, 32'h0, 32'h0, "threshold before the sweep");
    threshold = last_read_data;
    link_read(REG_WINDOW, 32'h0, 32'h0, "WINDOW before the sweep");
    window_value = last_read_data;
    for (int trial = 0; trial < 3 * steps; trial++) begin
      int kind;
      real offset;
      logic [31:0] written;
      int taken;
      kind = trial / steps;
      offset = real'(trial % steps) * 3.3;
      written = 32'h0000_2000 + trial;

      // write, then a reset edge offset from the handshake of its data word
      taken = rx_take_count;
      send_write(REG_LOOP_THRESHOLD, written);
      while (rx_take_count < taken + 2) @(posedge clk_sys);
      #(offset);
      if (trace) $display("[%0d] sweep %0d: reset %0d at %.1f ns after the data word", smp_cycle(), trial, kind,
                          offset);
      pulse_reset(kind != 1, kind != 0);

      // a read offered from the first clk_sys cycle after the release
      @(negedge clk_sys);
      send_read(REG_LOOP_THRESHOLD, 32'h0, 32'h0, "threshold after a reset");
      send_read(REG_STATUS, 32'h8, 32'h9, "STATUS after a reset");
      send_read(REG_WINDOW, (kind == 1) ? window_value : 32'h1, 32'h3F, "WINDOW after a reset");
      wait_link_idle();
      begin
        logic [31:0] seen;
        seen = threshold_seen;
        checks++;
        if (kind == 1) begin
          if (seen != threshold && seen != written) begin
            fail($sformatf("sweep %0d: sys_rst_n at %.1f ns gives LOOP_THRESHOLD 0x%08h, neither 0x%08h nor 0x%08h",
                           trial, offset, seen, threshold, written));
          end
        end else if (seen != 32'h0000_1000) begin
          fail($sformatf("sweep %0d: smp_rst_n at %.1f ns gives LOOP_THRESHOLD 0x%08h, not its reset value", trial,
                         offset, seen));
        end
        threshold = seen;
        if (kind != 1) window_value = 32'h1;
      end
    end
    $display("[%0d] reset sweep: %0d resets across a register write, each followed by reads", smp_cycle(), 3 * steps);
    reset_manual = 1'b0;
    rx_gap = 0;
    tx_stall = 0;
  endtask

  task automatic run_case_only(input string name);
    play_case(name, 1'b1);
  endtask

  // IEEE 1149.1 registers, and tap_trst_n alone during traffic
  task automatic tap_sequence();
    logic [63:0] out;
    logic [63:0] pattern;
    logic [31:0] status;
    longint started;
    while (!case_active || smp_cycle() < 600) @(negedge clk_smp);
    tap_lock();

    // IDCODE from Test-Logic-Reset, then by instruction
    $display("[%0d] TAP: IDCODE after Test-Logic-Reset", smp_cycle());
    tap_to_reset();
    tap_dr(32, 64'h0, out);
    expect_equal("IDCODE selected by Test-Logic-Reset", out[31:0], IDCODE);
    tap_instruction(4'h1);
    tap_dr(32, 64'hFFFF_FFFF, out);
    expect_equal("IDCODE", out[31:0], IDCODE);

    // BYPASS, by its code and by a code that the TAP does not list
    $display("[%0d] TAP: BYPASS", smp_cycle());
    pattern = 64'h0000_0000_0000_B5C3;
    tap_instruction(4'hF);
    tap_dr(17, pattern, out);
    expect_equal("BYPASS shifts through one bit that captures 0", out[16:0], {pattern[15:0], 1'b0});
    tap_instruction(4'h3);
    tap_dr(17, pattern, out);
    expect_equal("unlisted instruction selects BYPASS", out[16:0], {pattern[15:0], 1'b0});

    // status before any run
    tap_instruction(4'h9);
    tap_dr(32, 64'h0, out);
    expect_equal("BIST_STATUS before BIST", out[31:0], 32'h0);

    // tap_trst_n alone in the middle of a scan, at its minimum length
    $display("[%0d] TAP: tap_trst_n during a scan", smp_cycle());
    tap_instruction(4'h1);
    begin
      bit tdo;
      tap_moves("100");
      repeat (10) tap_step(1'b0, 1'b1, tdo);
      tap_reset_request = 1;
      tap_moves("111");
    end
    tap_dr(32, 64'h0, out);
    expect_equal("IDCODE after tap_trst_n", out[31:0], IDCODE);
    tap_unlock();

    // BIST from the TAP during traffic, and tap_trst_n while it runs
    while (smp_cycle() < 4200) @(negedge clk_smp);
    started = smp_cycle();
    tap_lock();
    tap_instruction(4'h8);
    tap_dr(1, 64'h0, out);
    expect_equal("BIST_CTRL capture with no start on its way", out[0], 1'b0);
    $display("[%0d] TAP: BIST start", smp_cycle());
    cut_events++;
    tap_dr(1, 64'h1, out);
    tap_idle(4);
    tap_instruction(4'h9);
    tap_dr(32, 64'h0, out);
    expect_equal("BIST_STATUS busy after a start", out[2:0], 3'b001);
    tap_reset_request = 1;
    tap_idle(4);
    tap_unlock();
    tap_wait_bist(started, status);
    $display("[%0d] TAP: BIST_STATUS 0x%08h after %0d cycles", smp_cycle(), status, smp_cycle() - started);
    expect_equal("BIST_STATUS at the end of the run", status, 32'h6);
    send_read(REG_STATUS, 32'h6, 32'h7, "STATUS after the TAP run");
  endtask

  // bench traffic after a case, whose frames are checked for framing only
  task automatic start_generator();
    epoch++;
    $display("[%0d] lanes stream from the bench, epoch %0d", smp_cycle(), epoch);
    generator_count = 0;
    lane_generator = 1'b1;
  endtask

  task automatic stop_generator();
    while (generator_count % BURST_LEN != 0) @(negedge clk_smp);
    lane_generator = 1'b0;
  endtask

  // poll STATUS until the run has ended, then expect it passed
  task automatic wait_bist_done(input longint started, input string label);
    do begin
      wait_smp(500);
      link_read(REG_STATUS, 32'h0, 32'h0, "STATUS while BIST runs");
    end while (last_read_data[1:0] != 2'b10 && smp_cycle() < started + 3 * BIST_BOUND);
    checks++;
    if (last_read_data[2:0] != 3'b110) fail($sformatf("STATUS 0x%08h after BIST: %s", last_read_data, label));
    link_read(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after BIST");
  endtask

  // one BIST run started by a packet
  task automatic packet_bist(input string label);
    longint started;
    cut_events++;
    started = smp_cycle();
    send_bist();
    $display("[%0d] BIST start by packet: %s", smp_cycle(), label);
    wait_bist_done(started, label);
  endtask

  // Reads and a write that wait behind a baseline commit which BIST holds,
  // with partition 1's cfg_ready low for the whole run: each returns its own value.
  task automatic held_commit_reads();
    logic [31:0] drop;
    longint started;
    link_read(REG_DROP0 + 16'h4, 32'h0, 32'h0, "DROP[1] before BIST");
    drop = last_read_data;
    cut_events++;
    started = smp_cycle();
    send_bist();
    $display("[%0d] BIST by packet, then a baseline load of partition 1 and reads behind its commit", smp_cycle());
    send_baseline(2'd1, 6'd5, 32'h0010_FFF0);
    send_read(REG_DROP0 + 16'h4, drop, 32'hFFFF_FFFF, "DROP[1] behind a held commit");
    send_write(REG_WINDOW, 32'h1);
    send_read(REG_WINDOW, 32'h1, 32'h3F, "WINDOW behind a held commit");
    send_read(REG_DROP0 + 16'h4, drop, 32'hFFFF_FFFF, "DROP[1] after a held commit");
    wait_link_idle();
    wait_bist_done(started, "with a commit held");
    link_read(REG_DROP0 + 16'h4, drop, 32'hFFFF_FFFF, "DROP[1] after BIST");
  endtask

  // Samples dropped while BIST runs during traffic. A partition's run takes
  // about 910 cycles, and every lane is valid in every cycle.
  task automatic discard_count();
    logic [31:0] previous;
    logic [31:0] seen;
    int low;
    int high;
    link_read(REG_BIST_DISCARD, 32'h0, 32'h0, "BIST_DISCARD before BIST");
    previous = last_read_data;
    start_generator();
    wait_smp(1500);
    packet_bist("during bench traffic");
    stop_generator();
    wait_smp(200);
    link_read(REG_BIST_DISCARD, 32'h0, 32'h0, "BIST_DISCARD after BIST");
    seen = last_read_data;
    low = int'(previous[15:0]) + TOP_LANES * 800;
    high = int'(previous[15:0]) + TOP_LANES * 1000;
    if (high > 16'hFFFF) high = 16'hFFFF;
    if (low > 16'hFFFF) low = 16'hFFFF;
    checks++;
    $display("[%0d] BIST_DISCARD 0x%08h, 0x%08h before BIST", smp_cycle(), seen, previous);
    if (seen[31:16] != 16'h0 || int'(seen[15:0]) < low || int'(seen[15:0]) > high) begin
      fail($sformatf("BIST_DISCARD 0x%08h after BIST in traffic, expected %0d to %0d", seen, low, high));
    end
  endtask

  // smp_rst_n in the middle of a received and of a sent packet: the rest of
  // the received one is discarded, the sent one is completed with filler
  task automatic cut_packets();
    logic [31:0] words [$];
    logic [31:0] dropped;
    int taken;
    int cut_before;
    longint started;
    reset_manual = 1'b1;
    link_read(REG_LINK_DROP, 32'h0, 32'h0, "LINK_DROP before the cut packets");
    dropped = last_read_data;

    // Data words that would start a BIST and a WINDOW write if taken as
    // headers, and would give electrode 9 of partition 2 bin 1 baselines of
    // 0x7FFF if the packet were loaded.
    $display("[%0d] smp_rst_n after two words of a baseline packet", smp_cycle());
    words.push_back({OP_BASELINE, 18'h0, 2'd2, 2'b00, 6'd9});
    words.push_back({OP_BIST, 28'h0});
    words.push_back(32'h7FFF_7FFF);
    words.push_back({OP_WRITE, 12'h0, REG_WINDOW});
    words.push_back(32'h0000_0003);
    taken = rx_take_count;
    send_packet(words);
    while (rx_take_count < taken + 2) @(posedge clk_sys);
    pulse_reset(1'b1, 1'b0);
    wait_link_idle();
    wait_smp(40);
    link_read(REG_STATUS, 32'h8, 32'hF, "STATUS after a cut baseline packet");
    link_read(REG_WINDOW, 32'h1, 32'h3F, "WINDOW after a cut baseline packet");
    link_read(REG_LINK_DROP, {dropped[31:8], dropped[7:0] + 8'd1}, 32'hFF, "LINK_DROP after a cut baseline packet");

    // The bench's traffic gives window sums of a few hundred thousand, so a
    // loaded baseline of 0x7FFF would put electrode 9 first in bin 1 of partition 2.
    cut_before = clean_frames;
    start_generator();
    started = smp_cycle();
    while (clean_frames < cut_before + 1 && smp_cycle() < started + 5000) @(negedge clk_sys);
    checks++;
    if (clean_frames == cut_before) fail("no frame from the bench's traffic");
    $display("[%0d] bin 1 of partition 2 leads with 0x%08h", smp_cycle(), clean_frame_words[32 + 8]);
    if (clean_frame_words[32 + 8] == 32'h0) fail("no report of partition 2 in the first frame after the reset");
    if (clean_frame_words[32 + 8][23:0] >= 24'h40_0000) begin
      fail($sformatf("bin 1 of partition 2 leads with 0x%08h: the cut baseline packet was loaded", clean_frame_words[40]));
    end

    // A frame with the MCU stalled after about 40 of its words. The cut is
    // judged by the trailer of that frame alone: its filler must start at the
    // first word that was neither taken nor offered when the reset fell.
    $display("[%0d] smp_rst_n while the MCU holds a frame at word 40", smp_cycle());
    cut_before = frames_error;
    started = smp_cycle();
    while (!(tx_state == TX_FRAME && tx_index >= 40) && smp_cycle() < started + 5000) @(negedge clk_sys);
    tx_ready_mode = 0;
    stop_generator();
    wait_smp(20);
    begin
      int held_number;
      int held_words;
      bit in_frame;
      in_frame = tx_state == TX_FRAME;
      held_number = tx_header[23:16];
      held_words = tx_index + int'(tx_hold);
      pulse_reset(1'b1, 1'b0);
      wait_smp(20);
      tx_ready_mode = 1;
      started = smp_cycle();
      while (tx_state != TX_HEADER && smp_cycle() < started + 2000) @(negedge clk_sys);
      checks++;
      if (!in_frame) begin
        fail("no frame was being sent when smp_rst_n fell, so no cut can be judged");
      end else if (frames_error != cut_before + 1 || cut_number != held_number) begin
        fail($sformatf("frame %0d, held at word %0d by the MCU, was not completed with filler and marked", held_number,
                       held_words));
      end else if (cut_filler != held_words) begin
        fail($sformatf("frame %0d cut by smp_rst_n after %0d words sent or offered, filler from word %0d", held_number,
                       held_words, cut_filler));
      end else begin
        $display("[%0d] frame %0d cut by smp_rst_n after %0d words sent or offered", smp_cycle(), held_number,
                 held_words);
      end
    end
    link_read(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a cut frame");
    link_read(REG_LINK_DROP, {24'h0, dropped[7:0] + 8'd1}, 32'hFFFF_FFFF, "LINK_DROP after a frame cut by smp_rst_n");
    reset_manual = 1'b0;
  endtask

  // LINK_DROP [7:0] at each reset

  // Stop the command executor on a read of DROP[1] that waits behind a baseline
  // commit which BIST holds, then queue writes of LOOP_THRESHOLD behind it.
  task automatic hold_commands(input int writes);
    int taken;
    cut_events++;
    send_bist();
    send_baseline(2'd1, 6'd7, 32'h0020_0000);
    send_read(REG_DROP0 + 16'h4, 32'h0, 32'h0, "DROP[1] held at a reset");
    wait_smp(300);
    taken = rx_take_count;
    for (int k = 0; k < writes; k++) send_write(REG_LOOP_THRESHOLD, 32'h0000_3000 + k);
    while (rx_take_count < taken + 2 * writes) @(posedge clk_sys);
  endtask

  // Offer a baseline packet and return once its header is taken. Words go on
  // being taken for two more clk_sys edges at most, so it stays incomplete.
  task automatic cut_baseline();
    int taken;
    taken = rx_take_count;
    send_baseline(2'd2, 6'd11, 32'h0030_0000);
    while (rx_take_count < taken + 1) @(posedge clk_sys);
    #(1.0);
  endtask

  // The MCU is reset with sys_rst_n and abandons the words it has not sent.
  task automatic abandon_words();
    while (!sys_in_reset) @(negedge clk_sys);
    repeat (2) @(negedge clk_sys);
    rx_taken = 1'b0;
    rx_words.delete();
    rx_word_read.delete();
    rx_word_due.delete();
  endtask

  // the second reset falls two clk_sys cycles after the first, while it is held
  task automatic staggered_resets(input bit smp_first);
    fork
      pulse_reset(smp_first, !smp_first);
      begin
        #(2.0 * sys_period);
        pulse_reset(!smp_first, smp_first);
      end
    join
  endtask

  task automatic expect_link_drop(input logic [7:0] count, input string label);
    wait_smp(40);
    link_read(REG_LINK_DROP, {24'h0, count}, 32'hFF, label);
    $display("[%0d] LINK_DROP [7:0] %0d %s", smp_cycle(), last_read_data[7:0], label);
  endtask

  task automatic link_drop_resets();
    logic [7:0] count;
    reset_manual = 1'b1;
    wait_link_idle();
    link_read(REG_LINK_DROP, 32'h0, 32'h0, "LINK_DROP before the reset cases");
    count = last_read_data[7:0];

    $display("[%0d] LINK_DROP: smp_rst_n with the link idle", smp_cycle());
    wait_smp(20);
    pulse_reset(1'b1, 1'b0);
    expect_link_drop(count, "after smp_rst_n on an idle link");

    $display("[%0d] LINK_DROP: smp_rst_n with three commands queued and a packet cut", smp_cycle());
    hold_commands(3);
    cut_baseline();
    pulse_reset(1'b1, 1'b0);
    expect_link_drop(count + 8'd4, "after smp_rst_n with three commands queued and a packet cut");
    link_read(REG_LOOP_THRESHOLD, 32'h0000_1000, 32'hFFFF_FFFF, "LOOP_THRESHOLD after its queued writes were dropped");

    $display("[%0d] LINK_DROP: both resets together", smp_cycle());
    hold_commands(3);
    cut_baseline();
    fork
      pulse_reset(1'b1, 1'b1);
      abandon_words();
    join
    expect_link_drop(8'd0, "after both resets together");

    // each order of the two resets, after one cut packet has been counted
    for (int first_smp = 1; first_smp >= 0; first_smp--) begin
      $display("[%0d] LINK_DROP: smp_rst_n with a packet cut", smp_cycle());
      cut_baseline();
      pulse_reset(1'b1, 1'b0);
      expect_link_drop(8'd1, "after smp_rst_n with a packet cut");
      $display("[%0d] LINK_DROP: %s", smp_cycle(), first_smp ? "smp_rst_n, then sys_rst_n while it is low" :
               "sys_rst_n, then smp_rst_n while it is low");
      hold_commands(3);
      cut_baseline();
      fork
        staggered_resets(first_smp[0]);
        abandon_words();
      join
      expect_link_drop(8'd0, first_smp ? "after smp_rst_n, then sys_rst_n" : "after sys_rst_n, then smp_rst_n");
    end

    // sys_rst_n alone leaves the command in the executor, which finishes after BIST
    $display("[%0d] LINK_DROP: sys_rst_n with three commands queued and a packet cut", smp_cycle());
    cut_baseline();
    pulse_reset(1'b1, 1'b0);
    expect_link_drop(8'd1, "after smp_rst_n with a packet cut");
    link_read(REG_LOOP_THRESHOLD, 32'h0, 32'h0, "LOOP_THRESHOLD before sys_rst_n");
    begin
      logic [31:0] threshold;
      longint started;
      threshold = last_read_data;
      started = smp_cycle();
      hold_commands(3);
      cut_baseline();
      fork
        pulse_reset(1'b0, 1'b1);
        abandon_words();
      join
      wait_bist_done(started, "with a read held over sys_rst_n");
      expect_link_drop(8'd0, "after sys_rst_n with three commands queued and a packet cut");
      link_read(REG_LOOP_THRESHOLD, threshold, 32'hFFFF_FFFF, "LOOP_THRESHOLD after sys_rst_n lost its queued writes");
    end
    reset_manual = 1'b0;
  endtask

  // scans that pass through the pause states, and capture states left at once
  task automatic tap_pauses();
    bit tdo;
    logic [31:0] out;
    logic [63:0] shifted;
    tap_lock();
    $display("[%0d] TAP: scans through Pause-IR and Pause-DR", smp_cycle());

    // BYPASS, then Capture-IR straight to Update-IR, which loads 0b0001 (IDCODE)
    tap_instruction(4'hF);
    tap_moves("110110");
    tap_dr(32, 64'h0, out);
    expect_equal("IDCODE after Capture-IR to Update-IR", out, IDCODE);

    // BYPASS shifted in two halves with a pause between them
    tap_moves("1100");
    tap_shift_paused(4, 1, 2, 1'b1, "Pause-IR", shifted);
    expect_equal("Capture-IR value through Pause-IR", shifted[3:0], 4'b0001);

    // IDCODE shifted in two halves with a pause, through Pause-DR
    tap_instruction(4'h1);
    tap_moves("100");
    tap_shift_paused(32, 15, 3, 1'b0, "Pause-DR", shifted);
    expect_equal("IDCODE shifted through Pause-DR", shifted[31:0], IDCODE);

    // two bits into the instruction register, then Pause-IR to Update-IR: code 0xC selects BYPASS
    tap_moves("1100");
    tap_step(1'b0, 1'b1, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_moves("0110");
    tap_dr(17, 64'h0000_0000_0000_6A5D, out);
    expect_equal("code 0xC through Pause-IR selects BYPASS", out[16:0], {16'h6A5D, 1'b0});

    // five bits through BYPASS, then Pause-DR to Update-DR
    tap_moves("100");
    for (int i = 0; i < 5; i++) begin
      tap_step(i == 4, i[0], tdo);
      out[i] = tdo;
    end
    tap_moves("0110");
    expect_equal("BYPASS through Pause-DR to Update-DR", out[4:0], 5'b10100);

    // Capture-DR straight to Exit1-DR and Update-DR, with no shift
    tap_instruction(4'h9);
    tap_moves("10110");
    tap_dr(32, 64'h0, out);
    expect_equal("BIST_STATUS after a scan with no shift", out, 32'h6);
    tap_unlock();
  endtask

  // STAMP gives the edge at which the read was taken, counted from stamp 0
  task automatic stamp_check();
    longint sent;
    longint replied;
    longint stamp;
    for (int k = 0; k < 3; k++) begin
      sent = smp_edges;
      link_read(REG_STAMP, 32'h0, 32'h0, "STAMP");
      replied = smp_edges;
      stamp = longint'(last_read_data);
      checks++;
      $display("[%0d] STAMP %0d, read between stamps %0d and %0d", smp_cycle(), stamp, sent - stamp_base,
               replied - stamp_base);
      if (stamp < sent - stamp_base || stamp > replied - stamp_base) begin
        fail($sformatf("STAMP %0d outside the stamps %0d to %0d of the read", stamp, sent - stamp_base,
                       replied - stamp_base));
      end
      wait_smp(37 * (k + 1));
    end
  endtask

  // switch test_mode while every clock is low, so the clock muxes make no edge
  task automatic set_test_mode(input bit value);
    @(negedge tck);
    @(negedge clk_smp);
    while (clk_sys !== 1'b0) #(0.5);
    test_mode = value;
  endtask

  // In test mode tck drives every tree, so the finger-touch bus is two tck cycles long.
  task automatic ftb_test_mode();
    logic [FTB_W-1:0] driven [$];
    int wrong;
    $display("[%0d] finger-touch bus in test mode", smp_cycle());
    ftb_on_tck = 1'b1;
    set_test_mode(1'b1);
    wrong = 0;
    for (int n = 0; n < 40; n++) begin
      @(negedge tck);
      if (n >= 3) begin
        checks++;
        if (ftb_out !== driven[driven.size() - 2]) wrong++;
      end
      ftb_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      driven.push_back(ftb_in);
    end
    if (wrong > 0) fail($sformatf("in test mode ftb_out is not ftb_in two tck cycles earlier in %0d cycles", wrong));
    set_test_mode(1'b0);
    ftb_resume = smp_edges + 4;
    ftb_on_tck = 1'b0;
    link_read(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after test mode");
  endtask

  // Starts written while an earlier one is still in its handshake. A start is
  // on its way from its Update-DR until clk_smp has acknowledged it, which
  // takes at least three tck cycles, so a Capture-DR up to three cycles after
  // an Update-DR that wrote 1 must read 1. Captures with no shift write back
  // the bit that they captured, so the later starts of a train land in the
  // first handshake's acknowledge and in the second handshake's request.
  task automatic tap_start_train();
    bit tdo;
    logic [31:0] status;
    longint started;
    tap_lock();
    $display("[%0d] TAP: trains of BIST starts inside the start handshake", smp_cycle());
    cut_events++;
    started = smp_cycle();
    tap_instruction(4'h8);
    for (int trial = 0; trial < 9; trial++) begin
      int gaps [2];
      gaps[0] = trial / 3;
      gaps[1] = trial % 3;

      // start with a 1 shifted in, from Run-Test/Idle to Update-DR
      tap_moves("100");
      tap_step(1'b1, 1'b1, tdo);
      tap_moves("1");

      // two more starts, each a capture taken straight to Update-DR
      for (int k = 0; k < 2; k++) begin
        repeat (gaps[k]) tap_moves("0");
        tap_moves("1011");
      end

      // capture three cycles after the last Update-DR, shifting a 0 in
      tap_moves("0100");
      tap_step(1'b1, 1'b0, tdo);
      checks++;
      if (tdo !== 1'b1) begin
        fail($sformatf("BIST_CTRL captured %b three tck cycles after a start (gaps %0d and %0d): a start was lost", tdo,
                       gaps[0], gaps[1]));
      end
      tap_moves("10");

      // let the handshakes end
      tap_idle(16);
    end
    tap_unlock();

    // the first start runs BIST, and the others meet it busy
    tap_wait_bist(started, status);
    $display("[%0d] TAP: BIST_STATUS 0x%08h after the trains", smp_cycle(), status);
    expect_equal("BIST_STATUS after the trains of starts", status, 32'h6);
  endtask

  task automatic run_tap();
    fork
      play_case("top_workload", 1'b0);
      tap_sequence();
    join
    tap_pauses();
    tap_start_train();
    ftb_test_mode();
  endtask

  // Marked traffic

  // Every lane sweeps its electrodes at full rate. In sweep s one electrode of
  // lane 0 of each partition, the marker (37 s + 5) mod LANE_ELECTRODES,
  // carries full-scale samples and every other burst carries noise of a few
  // LSB. The oscillators stay at zero after reset, so a marker leads every
  // bin, and the strong entries of a partition's report name the sweeps of
  // the window that it reported.
  localparam int SWEEP_SAMPLES = LANE_ELECTRODES * BURST_LEN;
  localparam int MARK_LEVEL = 200000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  class marked_frame;
    int number;
    longint done_edge;
    int first [PARTS];
    int count [PARTS];
  endclass

  longint marked_start;
  int marked_delay [TOP_LANES];
  longint marked_sent [TOP_LANES];
  longint marked_pause_at [TOP_LANES];
  longint marked_resume;
  longint sweep_end [longint];
  int marker_sweep [LANE_ELECTRODES];
  marked_frame marked_frames [$];
  int marked_faults;
  int marked_glitch [longint];
  int marked_glitch_lane [longint];
  bit [BURST_LEN-1:0] marked_arrive [longint];
  int marked_burst_len = BURST_LEN;
  longint frame_made_edge [$];
  int frame_made_number [$];

  // Errors by burst, on the lane that marked_glitch_lane names (every
  // partition's lane 0 where it is negative): the eighth sample carries the
  // next electrode's index, samples 4 and 5 carry two other indices, the
  // last three samples are lost (no valid in their cycles), only one sample
  // arrives (sample burst mod 8, the other seven lost), two samples carry
  // one other index as samples 1 and 2, 2 and 3 or 7 and 8 (by burst mod 3),
  // or the whole burst carries the index of the burst one or two before it.
  localparam int GLITCH_EIGHTH = 1;
  localparam int GLITCH_PAIR = 2;
  localparam int GLITCH_SHORT = 3;
  localparam int GLITCH_LONE = 4;
  localparam int GLITCH_EDGE = 5;
  localparam int GLITCH_BACK1 = 6;
  localparam int GLITCH_BACK2 = 7;
  localparam int GLITCH_ARRIVE = 8;
  localparam int GLITCH_THREE = 9;

  function automatic int marker_of(input longint sweep);
    return int'((sweep * 37 + 5) % LANE_ELECTRODES);
  endfunction

  // first of three wrong samples: samples 3-5, 4-6 or 5-7 (from 0: 2, 3, 4)
  function automatic int three_first(input longint burst);
    return 2 + int'(burst % 3);
  endfunction

  // first sample of an edge pair: samples 1-2, 2-3 or 7-8 (from 0)
  function automatic int edge_first(input longint burst);
    case (int'(burst % 3))
      0: return 0;
      1: return 1;
      default: return BURST_LEN - 2;
    endcase
  endfunction

  // one cycle of every lane
  function automatic void drive_marked();
    longint capture;
    capture = smp_edges + 1;
    for (int l = 0; l < TOP_LANES; l++) begin
      bit sending;
      sending = !smp_in_reset && capture >= marked_start + marked_delay[l];
      if (marked_pause_at[l] >= 0 && marked_sent[l] >= marked_pause_at[l] && capture < marked_resume) sending = 1'b0;
      if (sending) begin
        longint burst;
        longint sweep;
        int slot;
        int value;
        burst = marked_sent[l] / marked_burst_len;
        sweep = burst / LANE_ELECTRODES;
        slot = int'(burst % LANE_ELECTRODES);
        value = int'($urandom_range(16)) - 8;
        if (l % LANES == 0 && slot == marker_of(sweep)) value = 2047;
        afe_valid[l] = 1'b1;
        afe_electrode[6 * l +: 6] = 6'((l % LANES) * LANE_ELECTRODES + slot);
        if (marked_glitch.exists(burst) && (marked_glitch_lane[burst] == l || (marked_glitch_lane[burst] < 0 && l % LANES == 0))) begin
          int k;
          k = int'(marked_sent[l] % marked_burst_len);
          if (marked_glitch[burst] == GLITCH_SHORT && k >= BURST_LEN - 3) afe_valid[l] = 1'b0;
          if (marked_glitch[burst] == GLITCH_EIGHTH && k == BURST_LEN - 1) afe_electrode[6 * l +: 6] = 6'((slot + 1) % LANE_ELECTRODES);
          if (marked_glitch[burst] == GLITCH_PAIR && k == 3) afe_electrode[6 * l +: 6] = 6'((slot + 20) % LANE_ELECTRODES);
          if (marked_glitch[burst] == GLITCH_PAIR && k == 4) afe_electrode[6 * l +: 6] = 6'((slot + 40) % LANE_ELECTRODES);
          if (marked_glitch[burst] == GLITCH_LONE && k != int'(burst % BURST_LEN)) afe_valid[l] = 1'b0;
          if (marked_glitch[burst] == GLITCH_EDGE && (k - edge_first(burst)) inside {0, 1}) begin
            afe_electrode[6 * l +: 6] = 6'((l % LANES) * LANE_ELECTRODES + (slot + 20) % LANE_ELECTRODES);
          end
          if (marked_glitch[burst] == GLITCH_BACK1) begin
            afe_electrode[6 * l +: 6] = 6'((l % LANES) * LANE_ELECTRODES + (slot + LANE_ELECTRODES - 1) % LANE_ELECTRODES);
          end
          if (marked_glitch[burst] == GLITCH_ARRIVE && !marked_arrive[burst][k]) afe_valid[l] = 1'b0;
          if (marked_glitch[burst] == GLITCH_THREE && (k - three_first(burst)) inside {0, 1, 2}) begin
            afe_electrode[6 * l +: 6] = 6'((l % LANES) * LANE_ELECTRODES + (slot + 20) % LANE_ELECTRODES);
          end
          if (marked_glitch[burst] == GLITCH_BACK2) begin
            afe_electrode[6 * l +: 6] = 6'((l % LANES) * LANE_ELECTRODES + (slot + LANE_ELECTRODES - 2) % LANE_ELECTRODES);
          end
        end
        afe_sample[12 * l +: 12] = 12'(value);
        marked_sent[l]++;
        if (marked_sent[l] % (LANE_ELECTRODES * marked_burst_len) == 0) sweep_end[l * 65536 + sweep] = capture;
      end else begin
        afe_valid[l] = 1'b0;
        afe_electrode[6 * l +: 6] = 6'($urandom);
        afe_sample[12 * l +: 12] = 12'($urandom);
      end
    end
  endfunction

  function automatic string sweeps_text(input int first, input int count);
    if (first == -1) return "no marker";
    if (first == -2) return "markers of sweeps that are not consecutive";
    return $sformatf("sweeps %0d to %0d", first, (first + count - 1) % LANE_ELECTRODES);
  endfunction

  // Read the sweeps of each partition's window from bin 0 of a clean frame.
  // Every frame must hold one window from all four partitions.
  function automatic void read_marks();
    marked_frame record;
    bit same;
    record = new();
    record.number = tx_header[23:16];
    record.done_edge = smp_edges;
    for (int p = 0; p < PARTS; p++) begin
      bit in_window [LANE_ELECTRODES];
      int runs;
      foreach (in_window[s]) in_window[s] = 1'b0;
      for (int r = 0; r < RANKS; r++) begin
        logic [31:0] entry;
        entry = tx_words[p * RANKS + r];
        if (entry[23:0] >= MARK_LEVEL && entry[29:24] < LANE_ELECTRODES) in_window[marker_sweep[entry[29:24]]] = 1'b1;
      end
      record.count[p] = 0;
      record.first[p] = -1;
      runs = 0;
      for (int s = 0; s < LANE_ELECTRODES; s++) begin
        if (in_window[s]) record.count[p]++;
        if (in_window[s] && !in_window[(s + LANE_ELECTRODES - 1) % LANE_ELECTRODES]) begin
          runs++;
          record.first[p] = s;
        end
      end
      if (runs > 1) record.first[p] = -2;
    end
    marked_frames.push_back(record);
    same = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      if (record.first[p] < 0 || record.first[p] != record.first[0] || record.count[p] != record.count[0]) same = 1'b0;
    end
    checks++;
    if (same) begin
      $display("[%0d] frame %0d holds %s from every partition", smp_cycle(), record.number,
               sweeps_text(record.first[0], record.count[0]));
    end else begin
      marked_faults++;
      fail($sformatf("frame %0d mixes windows: %s, %s, %s and %s from partitions 0 to 3", record.number,
                     sweeps_text(record.first[0], record.count[0]), sweeps_text(record.first[1], record.count[1]),
                     sweeps_text(record.first[2], record.count[2]), sweeps_text(record.first[3], record.count[3])));
    end
  endfunction

  // reset both domains, then zero every baseline with a BIST run
  task automatic start_marked_run();
    smp_reset_request = 16;
    sys_reset_request = 10;
    tap_reset_request = 2;
    wait_smp(2);
    while (smp_in_reset || sys_in_reset) @(negedge clk_smp);
    wait_smp(40);
    packet_bist("to clear the baselines");
    for (int s = 0; s < LANE_ELECTRODES; s++) marker_sweep[marker_of(s)] = s;
  endtask

  // lanes begin at a burst boundary, lane l delay[l] cycles after the first
  task automatic start_marked(input int delay [TOP_LANES]);
    marked_start = smp_edges + 2;
    for (int l = 0; l < TOP_LANES; l++) begin
      marked_delay[l] = delay[l];
      marked_sent[l] = 0;
      marked_pause_at[l] = -1;
    end
    marked_resume = NEVER;
    sweep_end.delete();
    marked_glitch.delete();
    marked_glitch_lane.delete();
    marked_arrive.delete();
    frame_made_edge.delete();
    frame_made_number.delete();
    marked_frames.delete();
    marked_faults = 0;
    marked_check = 1'b1;
    marked_lanes = 1'b1;
    $display("[%0d] marked lanes start", smp_cycle());
  endtask

  task automatic stop_marked();
    while (marked_sent[0] % marked_burst_len != 0) @(negedge clk_smp);
    marked_lanes = 1'b0;
    marked_check = 1'b0;
  endtask

  // edge of lane 0's last sample of a window of two sweeps, once it is sent
  task automatic wait_window_end(input int window, output longint last_edge);
    longint key;
    key = 2 * window + 1;
    while (!sweep_end.exists(key)) @(negedge clk_smp);
    last_edge = sweep_end[key];
  endtask

  // Lanes paused inside a burst

  // Every electrode is dumped within one sweep of the close, which comes a few
  // cycles after the last sample. The report follows the last dump within 25
  // cycles, and the 130 words of the frame take 130 clk_sys cycles (208
  // clk_smp cycles) with the MCU always ready. CLOSE_SLACK and LINK_MARGIN
  // cover the close stage and the crossings.
  localparam int PAUSE_CYCLES = 3000;
  localparam int CLOSE_SLACK = 16;
  localparam int LINK_MARGIN = 64;
  localparam int FRAME_BOUND = CLOSE_SLACK + SWEEP_SAMPLES + 25 + 208 + LINK_MARGIN;

  // two baseline packets of partition 3, the first for electrode 0, then a read of ID
  task automatic baselines_then_id(output longint sent, output longint replied);
    int done_before;
    done_before = reads_done;
    sent = smp_edges;
    send_baseline(2'd3, 6'd0, 32'h0004_0010);
    send_baseline(2'd3, 6'd17, 32'h0002_0008);
    send_read(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID behind two baseline packets");
    while (reads_done == done_before && smp_edges < sent + PAUSE_CYCLES) @(negedge clk_smp);
    replied = (reads_done == done_before) ? NEVER : reply_edge;
  endtask

  // the frame that holds window's two sweeps from every partition, or NEVER
  function automatic longint frame_edge_of(input int window);
    foreach (marked_frames[i]) begin
      bit whole;
      whole = 1'b1;
      for (int p = 0; p < PARTS; p++) begin
        whole &= marked_frames[i].first[p] == (2 * window) % LANE_ELECTRODES && marked_frames[i].count[p] == 2;
      end
      if (whole) return marked_frames[i].done_edge;
    end
    return NEVER;
  endfunction

  task automatic run_pause();
    int zero_delay [TOP_LANES];
    longint link_latency;
    longint frame_latency;
    foreach (zero_delay[l]) zero_delay[l] = 0;
    start_marked_run();
    start_marked(zero_delay);

    // frame and link latency with the lanes running
    begin
      longint last_edge;
      longint sent;
      longint replied;
      wait_window_end(1, last_edge);
      wait_smp(600);
      baselines_then_id(sent, replied);
      link_latency = replied - sent;
      while (frame_edge_of(1) == NEVER && smp_edges < last_edge + 4 * FRAME_BOUND) @(negedge clk_smp);
      frame_latency = frame_edge_of(1) - last_edge;
      $display("[%0d] lanes running: ID answered %0d cycles after the baseline packets, frame of window 1 done %0d cycles after its last sample",
               smp_cycle(), link_latency, frame_latency);
      checks++;
      if (replied == NEVER) fail("ID behind two baseline packets never answered with the lanes running");
      if (frame_latency > FRAME_BOUND) begin
        fail($sformatf("frame of window 1 done %0d cycles after its last sample with the lanes running, bound %0d",
                       frame_latency, FRAME_BOUND));
      end
    end

    // each lane stops 2 to 7 samples into the first burst after window 3 and window 7
    for (int trial = 0; trial < 2; trial++) begin
      int window;
      longint last_edge;
      longint sent;
      longint replied;
      longint read_bound;
      longint frame_done_edge;
      window = 3 + 4 * trial;
      for (int l = 0; l < TOP_LANES; l++) begin
        marked_pause_at[l] = longint'(window + 1) * 2 * SWEEP_SAMPLES + 2 + (3 * l + trial) % 6;
      end
      marked_resume = NEVER;
      wait_window_end(window, last_edge);
      marked_resume = last_edge + PAUSE_CYCLES;
      $display("[%0d] window %0d ends at cycle %0d, every lane pauses inside the next burst until cycle %0d",
               smp_cycle(), window, last_edge - case_base, marked_resume - case_base);

      // packets 200 cycles into the pause
      while (smp_edges < last_edge + 200) @(negedge clk_smp);
      baselines_then_id(sent, replied);
      read_bound = last_edge + CLOSE_SLACK + SWEEP_SAMPLES + link_latency + LINK_MARGIN;
      frame_done_edge = frame_edge_of(window);
      checks++;
      if (read_bound + LINK_MARGIN >= marked_resume) fail("pause too short to judge the read");
      if (replied > read_bound) begin
        fail($sformatf("ID read behind two baseline packets in the pause answered %s, bound %0d cycles after the last sample",
                       (replied == NEVER) ? "never" : $sformatf("%0d cycles after the last sample", replied - last_edge),
                       read_bound - last_edge));
      end else begin
        $display("[%0d] ID read in the pause answered %0d cycles after the last sample, bound %0d", smp_cycle(),
                 replied - last_edge, read_bound - last_edge);
      end

      // the closed window's frame, still in the pause
      while (frame_done_edge == NEVER && smp_edges < last_edge + FRAME_BOUND) begin
        @(negedge clk_smp);
        frame_done_edge = frame_edge_of(window);
      end
      checks++;
      if (frame_done_edge > last_edge + FRAME_BOUND) begin
        fail($sformatf("frame of window %0d not done %0d cycles after its last sample with the lanes paused", window,
                       FRAME_BOUND));
      end else begin
        $display("[%0d] frame of window %0d done %0d cycles after its last sample, bound %0d", smp_cycle(), window,
                 frame_done_edge - last_edge, FRAME_BOUND);
      end
      while (smp_edges < marked_resume) @(negedge clk_smp);
    end

    // Frames go on after the lanes resume. The third one needs three more
    // windows of two sweeps and the frame's own latency, so wait that long.
    begin
      int seen;
      seen = marked_frames.size();
      while (marked_frames.size() < seen + 3 && smp_edges < marked_resume + 6 * SWEEP_SAMPLES + FRAME_BOUND) begin
        @(negedge clk_smp);
      end
      checks++;
      if (marked_frames.size() < seen + 3) fail("fewer than three frames after the lanes resumed");
    end
    stop_marked();
  endtask

  // WINDOW write between skewed partitions' closes

  // Partition lanes start 0, 20, 60 and 40 cycles after the first. The write
  // is aimed 30 cycles after partition 0's last sample of window 3, between
  // its close and partition 2's, from the latency of STAMP reads. A STAMP
  // read right behind the write shows where it landed.
  localparam int SKEW_WINDOW = 3;
  localparam int SKEW_AIM = 30;

  task automatic run_window_skew();
    int skew [PARTS] = '{0, 20, 60, 40};
    int delay [TOP_LANES];
    longint latency;
    longint close_edge;
    longint landed;
    int longer;
    for (int l = 0; l < TOP_LANES; l++) delay[l] = skew[l / LANES];
    start_marked_run();
    start_marked(delay);

    // read latency to the registers
    latency = 0;
    wait_smp(300);
    for (int k = 0; k < 3; k++) begin
      longint sent;
      sent = smp_edges;
      link_read(REG_STAMP, 32'h0, 32'h0, "STAMP before the WINDOW write");
      if (longint'(last_read_data) + stamp_base - sent > latency) latency = longint'(last_read_data) + stamp_base - sent;
      wait_smp(50);
    end

    // write WINDOW = 0x02 between the closes of window 3
    close_edge = marked_start + longint'(SKEW_WINDOW + 1) * 2 * SWEEP_SAMPLES - 1;
    while (smp_edges < close_edge + SKEW_AIM - latency) @(negedge clk_smp);
    send_write(REG_WINDOW, 32'h0000_0002);
    link_read(REG_STAMP, 32'h0, 32'h0, "STAMP behind the WINDOW write");
    landed = longint'(last_read_data) + stamp_base;
    $display("[%0d] WINDOW = 0x02 written, STAMP behind it taken %0d cycles after partition 0's last sample of window %0d",
             smp_cycle(), landed - close_edge, SKEW_WINDOW);
    checks++;
    if (landed < close_edge + 8 || landed > close_edge + 52) begin
      fail($sformatf("WINDOW write landed %0d cycles after partition 0's last sample of window %0d, outside the closes",
                     landed - close_edge, SKEW_WINDOW));
    end

    // frames of four sweeps from every partition
    longer = 0;
    while (longer < 4 && smp_edges < landed + 10 * 4 * SWEEP_SAMPLES) begin
      int seen;
      seen = marked_frames.size();
      while (marked_frames.size() == seen && smp_edges < landed + 10 * 4 * SWEEP_SAMPLES) @(negedge clk_smp);
      if (marked_frames.size() > seen && marked_frames[$].count[0] == 4) longer++;
    end
    checks++;
    if (longer < 4) fail($sformatf("%0d frames of four sweeps after the WINDOW write, not 4", longer));
    $display("[%0d] %0d frames, %0d with windows of four sweeps, %0d mixing windows", smp_cycle(), marked_frames.size(),
             longer, marked_faults);
    stop_marked();
  endtask

  // Wait for the frames until four windows after the last faulty burst, and
  // fail if fewer frames came than windows passed up to that burst.
  task automatic wait_fault_frames(input longint last_burst, input string what);
    int window;
    longint last_edge;
    window = int'(last_burst / (2 * LANE_ELECTRODES)) + 4;
    wait_window_end(window, last_edge);
    while (frame_edge_of(window) == NEVER && smp_edges < last_edge + 4 * SWEEP_SAMPLES) @(negedge clk_smp);
    checks++;
    if (marked_frames.size() < int'(last_burst / (2 * LANE_ELECTRODES))) begin
      fail($sformatf("%0d frames for %0d windows of %s", marked_frames.size(), last_burst / (2 * LANE_ELECTRODES), what));
    end
    $display("[%0d] %0d frames, %0d mixing windows", smp_cycle(), marked_frames.size(), marked_faults);
  endtask

  // Index errors and short bursts on the partitions' lanes

  // Every lane sweeps at full rate in the same cycles, with WINDOW = 0x01 (W =
  // 2, F = 1). On lane 0 of partition 0 alone, the eighth sample of 27 bursts
  // carries the next electrode's index, then samples 4 and 5 of 9 bursts carry
  // two other indices, 300 to 800 cycles apart, clear of the marker bursts.
  // Then, on lane 0 of every partition at once, 12 bursts lose their last
  // three samples, which must still count as bursts of the window, and in 8
  // sweeps the eighth sample of the burst two before the marker carries the
  // next index, which must leave the marker burst whole. Every frame must hold
  // one window from all four partitions, each with its sweeps' markers:
  // read_marks fails any that mixes windows.
  localparam int GLITCH_EIGHTHS = 27;
  localparam int GLITCH_PAIRS = 9;
  localparam int GLITCH_SHORTS = 12;
  localparam int GLITCH_BEFORE_MARKER = 8;

  task automatic run_wrong_lane();
    int zero_delay [TOP_LANES];
    longint burst;
    longint last_burst;
    int placed [4];
    foreach (zero_delay[l]) zero_delay[l] = 0;
    start_marked_run();
    start_marked(zero_delay);
    placed = '{0, 0, 0, 0};
    burst = 80;
    while (placed[2] < GLITCH_SHORTS) begin
      bit clear;
      clear = 1'b1;
      for (longint b = burst; b < burst + 3; b++) begin
        if (b % LANE_ELECTRODES == marker_of(b / LANE_ELECTRODES)) clear = 1'b0;
      end
      if (clear) begin
        int kind;
        kind = (placed[0] < GLITCH_EIGHTHS) ? 0 : (placed[1] < GLITCH_PAIRS) ? 1 : 2;
        marked_glitch[burst] = (kind == 0) ? GLITCH_EIGHTH : (kind == 1) ? GLITCH_PAIR : GLITCH_SHORT;
        marked_glitch_lane[burst] = (kind == 2) ? -1 : 0;
        placed[kind]++;
        last_burst = burst;
      end
      burst += (300 + longint'($urandom_range(500))) / BURST_LEN;
    end
    while (placed[3] < GLITCH_BEFORE_MARKER) begin
      longint sweep;
      sweep = burst / LANE_ELECTRODES + 1;
      if (marker_of(sweep) >= 2) begin
        burst = sweep * LANE_ELECTRODES + marker_of(sweep) - 2;
        marked_glitch[burst] = GLITCH_EIGHTH;
        marked_glitch_lane[burst] = -1;
        placed[3]++;
        last_burst = burst;
      end
      burst = sweep * LANE_ELECTRODES + LANE_ELECTRODES;
    end
    $display("[%0d] lane 0 of partition 0: %0d bursts whose eighth sample carries the next index, then %0d with two wrong samples; lane 0 of every partition: %0d short, and %0d wrong eighths two bursts before the marker, up to burst %0d",
             smp_cycle(), placed[0], placed[1], placed[2], placed[3], last_burst);

    wait_fault_frames(last_burst, "index errors");
    stop_marked();
  endtask

  // Lone samples, edge pairs and repeated bursts on one partition's lane

  // Every lane sweeps at full rate in the same cycles, with WINDOW = 0x01 (W =
  // 2, F = 1). Bursts 300 to 800 cycles apart, clear of the marker bursts,
  // each carry one fault. On lane 0 of one partition alone, lone_lane keeps
  // one sample of 28 bursts (any of the eight) and loses the other seven,
  // each of which must still count as one burst of the sweep, and edge_lane
  // gives 27 bursts two samples of one other index as samples 1 and 2, 2 and
  // 3 or 7 and 8, which must cost only their burst. On lane 0 of every
  // partition at once, parked_lane sends three bursts in a row with the
  // index of the first, 12 times, each of which must still count as one
  // burst of the sweep (the eighth and sixteenth samples of a run end
  // slots). Every frame must hold one window from all four partitions:
  // read_marks fails any that mixes windows, and the run fails if frames
  // stop.
  localparam int LONE_BURSTS = 28;
  localparam int EDGE_BURSTS = 27;
  localparam int PARKED_BURSTS = 12;
  localparam int SHORT_PAIRS = 27;
  localparam int THREE_WRONG = 27;

  task automatic run_lane_faults(input int kind, input int faults, input int lane, input string what);
    int zero_delay [TOP_LANES];
    longint burst;
    longint last_burst;
    int placed;
    foreach (zero_delay[l]) zero_delay[l] = 0;
    start_marked_run();
    start_marked(zero_delay);
    placed = 0;
    burst = 80;
    last_burst = burst;
    while (placed < faults) begin
      bit clear;
      clear = 1'b1;
      for (longint b = burst - 1; b < burst + 3; b++) begin
        if (b % LANE_ELECTRODES == marker_of(b / LANE_ELECTRODES)) clear = 1'b0;
      end
      if (clear) begin
        if (kind == GLITCH_ARRIVE) begin
          // two samples of this burst arrive and two to five of the next, or
          // two to five of this one and two of the next, in any positions
          int counts [2];
          int long_count;
          long_count = 2 + int'($urandom_range(3));
          counts[0] = (placed % 2 == 0) ? 2 : long_count;
          counts[1] = (placed % 2 == 0) ? long_count : 2;
          for (int j = 0; j < 2; j++) begin
            bit [BURST_LEN-1:0] arrive;
            arrive = '0;
            while ($countones(arrive) < counts[j]) arrive[$urandom_range(BURST_LEN - 1)] = 1'b1;
            marked_glitch[burst + j] = GLITCH_ARRIVE;
            marked_glitch_lane[burst + j] = lane;
            marked_arrive[burst + j] = arrive;
          end
        end else if (kind == GLITCH_BACK1) begin
          // this burst and the next carry the index of the burst before
          marked_glitch[burst] = GLITCH_BACK1;
          marked_glitch[burst + 1] = GLITCH_BACK2;
          marked_glitch_lane[burst + 1] = lane;
        end else begin
          marked_glitch[burst] = kind;
        end
        marked_glitch_lane[burst] = lane;
        placed++;
        last_burst = burst + 1;
      end
      burst += (300 + longint'($urandom_range(500))) / BURST_LEN;
    end
    $display("[%0d] %s: %0d bursts with %s, up to burst %0d", smp_cycle(),
             (lane < 0) ? "lane 0 of every partition" : $sformatf("lane %0d", lane), placed, what, last_burst);

    wait_fault_frames(last_burst, what);
    stop_marked();
  endtask

  task automatic run_lone_lane();
    run_lane_faults(GLITCH_LONE, LONE_BURSTS, LANES, "one sample of eight");
  endtask

  task automatic run_edge_lane();
    run_lane_faults(GLITCH_EDGE, EDGE_BURSTS, 2 * LANES, "two samples of one other index at a burst's edge");
  endtask

  task automatic run_parked_lane();
    run_lane_faults(GLITCH_BACK1, PARKED_BURSTS, -1, "three bursts in a row with the index of the first");
  endtask

  task automatic run_short_pairs();
    run_lane_faults(GLITCH_ARRIVE, SHORT_PAIRS, 3 * LANES, "two short bursts in a row");
  endtask

  task automatic run_three_wrong();
    run_lane_faults(GLITCH_THREE, THREE_WRONG, 0, "three wrong samples of one index inside a burst");
  endtask

  // A storm of two-sample bursts on every lane

  // Every lane sends bursts of two samples, valid in every cycle, the index
  // moving on to the next electrode every two samples, with WINDOW = 0x01 (W
  // = 2, F = 1). Each burst is one slot of the sweep, so a window holds 128
  // bursts and lasts 256 cycles: the frame numbers must advance by one every
  // 256 cycles (one frame a window) over the storm, whether or not the link
  // takes every frame. No burst is kept, so the frames carry no markers.
  localparam int STORM_SWEEPS = 40;

  task automatic run_pair_storm();
    int zero_delay [TOP_LANES];
    longint first_edge;
    longint last_edge;
    int made;
    int expected;
    foreach (zero_delay[l]) zero_delay[l] = 0;
    start_marked_run();
    marked_burst_len = 2;
    start_marked(zero_delay);
    marked_check = 1'b0;
    while (marked_sent[0] < longint'(STORM_SWEEPS) * LANE_ELECTRODES * 2) @(negedge clk_smp);
    stop_marked();
    marked_burst_len = BURST_LEN;
    checks++;
    if (frame_made_edge.size() < 8) begin
      fail($sformatf("storm of two-sample bursts: %0d frames in %0d cycles", frame_made_edge.size(),
                     STORM_SWEEPS * LANE_ELECTRODES * 2));
      return;
    end
    // from the third frame on, clear of the start
    first_edge = frame_made_edge[2];
    last_edge = frame_made_edge[$];
    made = (frame_made_number[$] - frame_made_number[2] + 256) % 256;
    expected = int'((last_edge - first_edge + 128) / 256);
    if (made != expected) begin
      fail($sformatf("storm of two-sample bursts: frame numbers advanced by %0d in %0d cycles, not %0d (one a 256 cycles)",
                     made, last_edge - first_edge, expected));
    end else begin
      $display("[%0d] storm of two-sample bursts: %0d frames, numbers advanced by %0d in %0d cycles", smp_cycle(),
               frame_made_edge.size(), made, last_edge - first_edge);
    end
  endtask

  // Frames cut by sys_rst_n

  // sys_rst_n for 4 clk_sys cycles right after the MCU has taken N words of a
  // frame, with mcu_tx_ready high half of the time. Every cut frame adds one
  // to LINK_DROP [15:8]. A frame taken whole adds nothing when the reset
  // comes 12 clk_sys cycles after its trailer.
  task automatic run_frame_cut();
    int cuts [12] = '{1, 64, 121, 122, 123, 124, 125, 126, 127, 128, 129, 130};
    int zero_delay [TOP_LANES];
    foreach (zero_delay[l]) zero_delay[l] = 0;
    start_marked_run();
    start_marked(zero_delay);
    reset_manual = 1'b1;
    tx_stall = 1;
    foreach (cuts[i]) begin
      logic [7:0] count_before;
      logic [7:0] after;
      int taken;
      link_read(REG_LINK_DROP, 32'h0, 32'h0, "LINK_DROP before a cut");
      count_before = last_read_data[15:8];

      // reset right after the word is taken, or 12 cycles after a whole frame
      @(negedge clk_sys);
      while (!(frame_word_new && frame_taken == cuts[i])) @(negedge clk_sys);
      if (cuts[i] == 130) begin
        repeat (12) @(negedge clk_sys);
        checks++;
        if (frame_taken != 130) fail("a frame began within 12 clk_sys cycles of the last trailer");
      end
      taken = frame_taken;
      pulse_reset(1'b0, 1'b1);
      wait_smp(40);
      link_read(REG_LINK_DROP, 32'h0, 32'h0, "LINK_DROP after a cut");
      after = last_read_data[15:8];
      checks++;
      if (after != count_before + ((taken < 130) ? 8'd1 : 8'd0)) begin
        fail($sformatf("sys_rst_n after %0d of 130 frame words taken: LINK_DROP [15:8] went from %0d to %0d", taken,
                       count_before, after));
      end else begin
        $display("[%0d] sys_rst_n after %0d of 130 frame words taken: LINK_DROP [15:8] %0d to %0d", smp_cycle(), taken,
                 count_before, after);
      end
    end
    tx_stall = 0;
    reset_manual = 1'b0;
    stop_marked();
  endtask

  // Run dispatch

  initial begin
    smp_edges = 0;
    reset_acted = 1'b0;
    sys_edges = 0;
    smp_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    smp_in_reset = 1'b1;
    sys_in_reset = 1'b1;
    smp_low_sys_edge = 0;
    smp_reset_request = 0;
    sys_reset_request = 0;
    tap_reset_request = 0;
    tap_bist_request = 0;
    tap_busy = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    rx_taken = 1'b0;
    rx_take_count = 0;
    link_late_worst = 0;
    link_late_cycle = 0;
    reset_manual = 1'b0;
    rx_gap = 0;
    tx_ready_mode = 1;
    tx_stall = 0;
    lane_generator = 1'b0;
    marked_lanes = 1'b0;
    marked_check = 1'b0;
    frame_taken = 0;
    frame_word_new = 1'b0;
    reply_edge = 0;
    generator_count = 0;
    ftb_on_tck = 1'b0;
    ftb_resume = 0;
    tx_state = TX_HEADER;
    tx_hold = 1'b0;
    tx_expect = null;
    frames_seen = 0;
    clean_frames = 0;
    frames_checked = 0;
    frames_error = 0;
    reads_done = 0;
    epoch = 0;
    stamp_base = 0;
    case_base = 0;
    case_armed = 1'b0;
    case_active = 1'b0;
    cut_events = 0;
    offer_cut_events = 0;
    header_offered = 1'b0;
    ftb_from_file = 1'b0;
    ftb_checked = 0;
    ftb_delay_seen = FTB_DELAY;
    ftb_wrong = 1'b0;
    window_code = 1;
    latency_worst = 0;
    latency_count = 0;
    measure_latency = 1'b0;
    bist_checks_pending = 0;
    last_read_data = '0;
    for (int d = 0; d < HISTORY; d++) begin
      ftb_history[d] = '0;
      ftb_delay_votes[d] = 0;
    end
    foreach (lane_samples[l]) lane_samples[l] = 0;

    // drop the reset pins in test mode
    // A reset that starts low gives no falling edge in two-state simulation,
    // and a flop on a gated clock sees no clock edge in reset, so it would keep
    // its start value. Test mode takes the pins straight to every flop, and ends
    // before the first clock edge.
    #0.01;
    smp_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #0.01;
    test_mode = 1'b0;

    read_run_options();
    $display("prx_top_tb: run %s, seed %0d, clk_smp %.4f ns, clk_sys %.4f ns at %.2f ns", test_name, seed, smp_period,
             sys_period, sys_phase);

    // A run may name several tests, separated by commas, which run in turn.
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          run_named(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    finish_run();
  end

  task automatic run_named(input string name);
    $display("[%0d] test %s", smp_cycle(), name);
    case (name)
      "workload": run_workload();
      "tracking": run_case_only("top_tracking");
      "frames": run_case_only("top_frames");
      "link": begin
        run_case_only("top_link");
        stamp_check();
      end
      "resets": begin
        run_case_only("top_resets");
        reset_sweep();
        cut_packets();
        link_drop_resets();
      end
      "bist": begin
        run_case_only("top_bist");
        discard_count();
      end
      "bursts": begin
        run_case_only("top_bursts");
        held_commit_reads();
      end
      "tap": run_tap();
      "bist_end": run_case_only("top_bist_end");
      "bist_end_loop": run_case_only("top_bist_end_loop");
      "bist_end_gap": run_case_only("top_bist_end_gap");
      "full_scale": run_case_only("top_full_scale");
      "pause": run_pause();
      "window_skew": run_window_skew();
      "frame_cut": run_frame_cut();
      "wrong_lane": run_wrong_lane();
      "lone_lane": run_lone_lane();
      "edge_lane": run_edge_lane();
      "parked_lane": run_parked_lane();
      "short_pairs": run_short_pairs();
      "three_wrong": run_three_wrong();
      "pair_storm": run_pair_storm();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
