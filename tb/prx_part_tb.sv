// Partition testbench

`timescale 1ns/1ps

module prx_part_tb;

  import prx_pkg::*;

  localparam int LANE_SLOTS = LANE_ELECTRODES;

  // Lane queues come in twos, because Verilator 5.046 loses entries of an unpacked array of one queue.
  localparam int LANE_QUEUES = (LANES > 1) ? LANES : 2;
  localparam int SWEEP_CYCLES = LANE_ELECTRODES * BURST_LEN;
  localparam int RESET_CYCLES = 7;
  localparam int BASELINE_SETTLE = 16;
  localparam int TRK_DELAY = 6;
  localparam int ACK_DELAY = 1;
  localparam int READ_LIMIT = 400;
  localparam string FAIL_CYCLE = "cycle";

  // run control
  `include "run_control.svh"
  bit osc_hold;
  bit monitor_paused;

  // design ports
  logic clk_smp;
  logic smp_rst_n;
  logic test_mode;
  logic scan_en;

  `include "prx_part_dut.svh"

  `include "smp_clock.svh"

  function automatic void expect_equal(input string what, input longint seen, input longint wanted);
    checks++;
    if (seen != wanted) fail($sformatf("%s: expected %0d (0x%0h), seen %0d (0x%0h)", what, wanted, wanted, seen, seen));
  endfunction

  // Reference arithmetic

  int sine_table [256];

  function automatic void build_table();
    for (int i = 0; i < 256; i++) begin
      sine_table[i] = int'(2047.0 * $sin(2.0 * 3.14159265358979323846 * (real'(i) + 0.5) / 1024.0));
    end
  endfunction

  function automatic int lo_sine(input logic [9:0] p);
    logic [7:0] i;
    i = p[7:0];
    case (p[9:8])
      2'd0: return sine_table[i];
      2'd1: return sine_table[255 - i];
      2'd2: return -sine_table[i];
      default: return -sine_table[255 - i];
    endcase
  endfunction

  function automatic int lo_cosine(input logic [9:0] p);
    return lo_sine(p + 10'd256);
  endfunction

  function automatic longint sat24(input longint value);
    if (value > 64'sd8388607) return 64'sd8388607;
    if (value < -64'sd8388608) return -64'sd8388608;
    return value;
  endfunction

  function automatic longint abs64(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint magnitude(input longint i_value, input longint q_value);
    longint a;
    longint b;
    a = abs64(i_value);
    b = abs64(q_value);
    if (a >= b) return a + ((3 * b) >>> 3);
    return b + ((3 * a) >>> 3);
  endfunction

  function automatic longint sext24(input logic [23:0] value);
    return longint'(signed'(value));
  endfunction

  // Stimulus: pen tones and lane slots

  typedef struct packed {
    logic       valid;
    logic [5:0] electrode;
    logic       fixed;
    logic       held;
    logic [11:0] value;
  } slot_t;

  slot_t lane_queue [LANE_QUEUES][$];
  bit lane_stream [LANES];
  bit lane_shuffle [LANES];

  real tone_step [BINS];
  real tone_gain [ELECTRODES][BINS];
  real tone_phase [ELECTRODES][BINS];
  int noise_span;
  bit pen_down;

  function automatic void set_pens(input real scale, input int profile);
    for (int e = 0; e < ELECTRODES; e++) begin
      for (int b = 0; b < BINS; b++) begin
        real gain;
        if (profile == 0) begin
          gain = 380.0 + real'((e * 53 + b * 17) % 128);
        end else begin
          int centre;
          int distance;
          centre = (b < 2) ? 21 : 44;
          distance = (e > centre) ? e - centre : centre - e;
          gain = 500.0 / (1.0 + 0.15 * real'(distance * distance)) + 12.0;
        end
        tone_gain[e][b] = gain * scale;
        tone_phase[e][b] = 2.0 * 3.14159265358979323846 * real'((e * 29 + b * 71) % 97) / 97.0;
      end
    end
  endfunction

  function automatic logic [11:0] sample_value(input int electrode, input longint cycle);
    real total;
    int value;
    total = 0.0;
    if (pen_down) begin
      for (int b = 0; b < BINS; b++) begin
        real angle;
        angle = 2.0 * 3.14159265358979323846 * (tone_step[b] * real'(cycle)) + tone_phase[electrode][b];
        total += tone_gain[electrode][b] * $cos(angle);
      end
    end
    value = int'(total);
    if (noise_span > 0) value += int'($urandom_range(2 * noise_span)) - noise_span;
    if (value > 2047) value = 2047;
    if (value < -2047) value = -2047;
    return value[11:0];
  endfunction

  function automatic void push_burst(input int lane, input int electrode, input int count, input int gap_every);
    slot_t slot;
    for (int k = 0; k < count; k++) begin
      if (gap_every > 0 && k > 0 && (k % gap_every) == 0) begin
        slot = '0;
        lane_queue[lane].push_back(slot);
      end
      slot.valid = 1'b1;
      slot.electrode = electrode[5:0];
      slot.fixed = 1'b0;
      slot.held = 1'b0;
      slot.value = '0;
      lane_queue[lane].push_back(slot);
    end
  endfunction

  function automatic void push_idle(input int lane, input int count);
    slot_t slot;
    slot = '0;
    for (int k = 0; k < count; k++) lane_queue[lane].push_back(slot);
  endfunction

  // one slot with a given sample, with or without valid
  function automatic void push_value(input int lane, input bit valid, input int electrode, input int value);
    slot_t slot;
    slot.valid = valid;
    slot.electrode = electrode[5:0];
    slot.fixed = 1'b1;
    slot.held = 1'b1;
    slot.value = value[11:0];
    lane_queue[lane].push_back(slot);
  endfunction

  function automatic void push_sweep(input int lane, input bit shuffle);
    int order [LANE_SLOTS];
    for (int k = 0; k < LANE_SLOTS; k++) order[k] = k;
    if (shuffle) begin
      for (int k = LANE_SLOTS - 1; k > 0; k--) begin
        int j;
        int t;
        j = $urandom_range(k);
        t = order[k];
        order[k] = order[j];
        order[j] = t;
      end
    end
    for (int k = 0; k < LANE_SLOTS; k++) push_burst(lane, lane * LANE_ELECTRODES + order[k], BURST_LEN, 0);
  endfunction

  // Reference model of the partition

  class window_rec;
    int epoch;
    int index;
    bit closed [LANES];
    bit restart;
    bit exact_timing;
    int code;
    longint last_edge;
    longint close_edge [LANES];
    longint total [ELECTRODES][8];
    int tracked [BINS];
    bit tracked_known;
    bit optional_trk;
    bit optional_rpt;
    bit trk_seen;
  endclass

  window_rec windows [int];
  logic [29:0] rpt_seen [16];
  window_rec trk_expect [$];
  window_rec rpt_expect [$];

  // lane framing state
  int ref_count [LANES];
  int ref_electrode [LANES];
  longint ref_sum [LANES][8];
  bit ref_held [LANES];
  int ref_held_electrode [LANES];
  longint ref_held_sum [LANES][8];
  bit ref_bad [LANES];
  int ref_before [LANES];
  int ref_bursts [LANES];
  int ref_window [LANES];

  // lane slot state, in which the window is counted
  int ref_fill [LANES];
  int ref_slot_electrode [LANES];
  bit ref_last_known [LANES];
  int ref_last_electrode [LANES];
  int ref_run [LANES];
  bit ref_prior_long [LANES];
  int ref_prior [LANES];
  bit ref_hard [LANES];
  bit ref_tentative [LANES];
  bit ref_pair [LANES];
  int ref_before_fill [LANES];
  int ref_before_total [LANES];
  int ref_before_slot [LANES];
  bit ref_before_hard [LANES];
  bit ref_given [LANES];
  int ref_over [LANES];
  bit ref_full [LANES];
  bit ref_pending [LANES];
  bit ref_pending_split [LANES];
  int ref_slots [LANES];
  bit ref_due [LANES];
  int ref_code [LANES];
  bit ref_exact [LANES];
  longint ref_total [LANES][LANE_SLOTS][8];
  int ref_epoch;
  int latest_rank0 [BINS];
  bit latest_known;

  // window codes written over the configuration bus
  typedef struct {
    longint at_edge;
    int code;
    int tag;
  } code_write_t;
  code_write_t code_writes [$];
  int code_written;

  // drop accounting
  longint drop_edges [LANE_QUEUES][$];
  int bist_samples [LANES];

  // baselines
  typedef struct {
    longint at_edge;
    longint value [8];
  } base_entry_t;
  base_entry_t base_history [ELECTRODES][$];
  longint base_stage [8];

  // oscillator reference
  logic [31:0] theta [BINS];
  logic [31:0] freq [BINS];
  bit strobe_frame_last;
  logic [3:0] strobe_freq_last;
  logic [31:0] strobe_freq_word [BINS];
  logic [31:0] strobe_phase_word [BINS];
  longint ack_expect [BINS][$];

  // partition reset state, from the pins
  longint release_edge;
  bit in_reset;

  function automatic bit partition_active(input longint capture_edge);
    return !in_reset && capture_edge >= release_edge + 2;
  endfunction

  function automatic int window_key(input int epoch, input int index);
    return epoch * 65536 + index;
  endfunction

  function automatic window_rec get_window(input int epoch, input int index);
    int key;
    key = window_key(epoch, index);
    if (!windows.exists(key)) begin
      window_rec rec;
      rec = new();
      rec.epoch = epoch;
      rec.index = index;
      for (int l = 0; l < LANES; l++) rec.closed[l] = 1'b0;
      for (int e = 0; e < ELECTRODES; e++) begin
        for (int j = 0; j < 8; j++) rec.total[e][j] = 0;
      end
      rec.exact_timing = 1'b1;
      rec.tracked_known = 1'b1;
      rec.code = 1;
      rec.restart = 1'b0;
      for (int b = 0; b < BINS; b++) rec.tracked[b] = 0;
      rec.optional_trk = 1'b0;
      rec.optional_rpt = 1'b0;
      rec.trk_seen = 1'b0;
      rec.last_edge = 0;
      windows[key] = rec;
    end
    return windows[key];
  endfunction

  // restart every lane after a reset or a BIST run
  function automatic void ref_restart_lanes(input bit from_reset);
    foreach (trk_expect[i]) trk_expect[i].optional_trk = 1'b1;
    foreach (rpt_expect[i]) rpt_expect[i].optional_rpt = 1'b1;
    ref_epoch++;
    for (int l = 0; l < LANES; l++) begin
      ref_count[l] = 0;
      ref_electrode[l] = 0;
      ref_before[l] = 0;
      ref_held[l] = 1'b0;
      ref_bad[l] = 1'b0;
      ref_bursts[l] = 0;
      ref_window[l] = 0;
      ref_fill[l] = 0;
      ref_last_known[l] = 1'b0;
      ref_run[l] = 0;
      ref_prior_long[l] = 1'b0;
      ref_hard[l] = 1'b1;
      ref_tentative[l] = 1'b0;
      ref_given[l] = 1'b0;
      ref_over[l] = 0;
      ref_full[l] = 1'b1;
      ref_pending[l] = 1'b0;
      ref_pending_split[l] = 1'b0;
      ref_slots[l] = 0;
      ref_due[l] = 1'b0;
      ref_exact[l] = 1'b1;
      for (int k = 0; k < LANE_SLOTS; k++) begin
        for (int j = 0; j < 8; j++) ref_total[l][k][j] = 0;
      end
      if (from_reset) begin
        drop_edges[l].delete();
        bist_samples[l] = 0;
      end
    end
    if (from_reset) begin
      code_written = 1;
      code_writes.delete();
    end
    latest_known = 1'b1;
    for (int b = 0; b < BINS; b++) latest_rank0[b] = 0;

    // first window of the epoch
    begin
      window_rec first;
      first = get_window(ref_epoch, 0);
      first.code = code_written;
      first.restart = 1'b1;
      for (int b = 0; b < BINS; b++) first.tracked[b] = 0;
      first.tracked_known = 1'b1;
      for (int l = 0; l < LANES; l++) ref_code[l] = code_written;
    end
  endfunction

  // latest write held at an edge, from the writes taken one edge earlier or before
  function automatic int write_at(input longint at_edge);
    int latest;
    latest = -1;
    foreach (code_writes[i]) begin
      if (code_writes[i].at_edge <= at_edge) latest = i;
    end
    return latest;
  endfunction

  // close the window of one lane
  function automatic void ref_close(input int lane, input longint capture_edge, input bit exact);
    window_rec rec;
    window_rec next;
    bit first_close;
    rec = get_window(ref_epoch, ref_window[lane]);
    first_close = 1'b1;
    for (int l = 0; l < LANES; l++) if (rec.closed[l]) first_close = 1'b0;
    rec.closed[lane] = 1'b1;
    rec.close_edge[lane] = capture_edge;
    if (capture_edge > rec.last_edge) rec.last_edge = capture_edge;
    if (!exact || !ref_exact[lane]) rec.exact_timing = 1'b0;
    for (int k = 0; k < LANE_SLOTS; k++) begin
      for (int j = 0; j < 8; j++) rec.total[lane * LANE_ELECTRODES + k][j] = ref_total[lane][k][j];
    end

    // the first lane to close fixes the next window's length and tracked electrodes
    next = get_window(ref_epoch, ref_window[lane] + 1);
    if (first_close) begin
      int latest;
      latest = write_at(capture_edge + 1);
      next.code = rec.code;
      if (latest >= 0 && code_writes[latest].tag == rec.index % 4) next.code = code_writes[latest].code;
      next.restart = (next.code != rec.code);
      for (int b = 0; b < BINS; b++) next.tracked[b] = latest_rank0[b];
      next.tracked_known = latest_known;
    end

    // next window of the lane
    ref_window[lane]++;
    ref_bursts[lane] = 0;
    ref_exact[lane] = 1'b1;
    ref_code[lane] = next.code;
    for (int k = 0; k < LANE_SLOTS; k++) begin
      for (int j = 0; j < 8; j++) ref_total[lane][k][j] = 0;
    end

    // both lanes closed
    begin
      bit all_closed;
      all_closed = 1'b1;
      for (int l = 0; l < LANES; l++) all_closed &= rec.closed[l];
      if (all_closed) begin
        trk_expect.push_back(rec);
        rpt_expect.push_back(rec);
      end
    end
  endfunction

  // An ended burst closes the window once its last slot has ended.
  function automatic void ref_count_burst(input int lane, input longint capture_edge, input bit exact);
    ref_bursts[lane]++;
    if (ref_due[lane]) begin
      ref_due[lane] = 1'b0;
      ref_close(lane, capture_edge, exact);
    end
  endfunction

  // One sample into the lane's slots of eight samples (Specification, "Lanes
  // and bursts"). A slot ends at its eighth counted sample and at the eighth
  // and sixteenth sample of a run; samples 9 to 15 of a run are not counted.
  // A split ends the slot where a new burst may have begun (the second sample
  // of a run of another index than the slot's electrode, or a third index
  // after a run of two or more of it and one other sample), and is taken back
  // where the electrode before it returns within three samples. Where the
  // slot before the split began at a whole burst's end and both hold eight
  // samples together, they were one burst, whose end is not given again.
  function automatic void ref_slot_end(input int lane, input bit hard);
    ref_given[lane] = 1'b0;
    ref_full[lane] = ref_fill[lane] >= BURST_LEN;
    ref_fill[lane] = 0;
    ref_over[lane] = 0;
    ref_tentative[lane] = 1'b0;
    ref_hard[lane] = hard;
  endfunction

  function automatic int ref_slot_split(input int lane, input int electrode, input int head);
    int given;
    given = ref_given[lane] ? 0 : 1;
    ref_given[lane] = 1'b0;
    if (ref_tentative[lane] && ref_before_hard[lane] && ref_before_total[lane] + head == BURST_LEN) begin
      ref_tentative[lane] = 1'b0;
      ref_fill[lane] = 2;
      ref_slot_electrode[lane] = electrode;
      ref_hard[lane] = 1'b0;
      return 0;
    end
    ref_before_fill[lane] = head;
    ref_before_total[lane] = head + ref_over[lane];
    ref_over[lane] = 0;
    ref_before_slot[lane] = ref_slot_electrode[lane];
    ref_before_hard[lane] = ref_hard[lane];
    ref_tentative[lane] = 1'b1;
    ref_pair[lane] = 1'b1;
    ref_fill[lane] = 2;
    ref_slot_electrode[lane] = electrode;
    ref_hard[lane] = 1'b0;
    if (ref_before_hard[lane] && ref_before_total[lane] + 2 == BURST_LEN) begin
      ref_pending[lane] = 1'b1;
      ref_pending_split[lane] = 1'b1;
    end
    return given;
  endfunction

  function automatic int ref_slot_take(input int lane, input int electrode);
    bit same;
    bit whole;
    bit back;
    bit ended;
    bit pending_split;
    bit prior_long;
    int run;
    int last;
    int last_run;
    int prior;
    int given;
    same = ref_last_known[lane] && electrode == ref_last_electrode[lane];
    run = same ? ((ref_run[lane] == 16) ? 9 : ref_run[lane] + 1) : 1;
    last = ref_last_known[lane] ? ref_last_electrode[lane] : -1;
    last_run = ref_run[lane];
    prior_long = ref_prior_long[lane];
    prior = ref_prior[lane];
    if (!same) begin
      ref_prior_long[lane] = ref_last_known[lane] && ref_run[lane] >= 2;
      ref_prior[lane] = last;
    end
    ref_last_known[lane] = 1'b1;
    ref_last_electrode[lane] = electrode;
    ref_run[lane] = run;
    if (run >= 9 && run <= 15) begin
      if (ref_fill[lane] == 0 && ref_full[lane] && ref_over[lane] < 7) ref_over[lane]++;
      return 0;
    end
    whole = run == BURST_LEN || run == 2 * BURST_LEN;
    back = ref_tentative[lane] && !same && electrode == ref_before_slot[lane] && ref_fill[lane] <= 3;
    if (ref_pending[lane]) begin
      ref_pending[lane] = 1'b0;
      pending_split = ref_pending_split[lane];
      ref_pending_split[lane] = 1'b0;
      if (!back && (!same || ref_before_total[lane] == 1 || pending_split)) begin
        // the sample before was the wrong last sample of the burst
        ref_slot_end(lane, 1'b0);
        if (same) begin
          ref_fill[lane] = 1;
          ref_slot_electrode[lane] = electrode;
        end
      end
    end
    back = ref_tentative[lane] && !same && electrode == ref_before_slot[lane] && ref_fill[lane] <= 3;
    if (back) begin
      ref_fill[lane] = ref_before_fill[lane] + ref_fill[lane] + 1;
      ref_slot_electrode[lane] = ref_before_slot[lane];
      ref_given[lane] = 1'b1;
      ref_tentative[lane] = 1'b0;
      ref_hard[lane] = ref_before_hard[lane];
      if (ref_fill[lane] >= BURST_LEN || whole) ref_slot_end(lane, 1'b1);
      return 0;
    end
    if (same && run == 2 && ref_fill[lane] >= 2 && electrode != ref_slot_electrode[lane]) begin
      return ref_slot_split(lane, electrode, ref_fill[lane] - 1);
    end
    if (!same && last >= 0 && ref_fill[lane] >= 3 && last != ref_slot_electrode[lane] &&
        electrode != ref_slot_electrode[lane] && last_run == 1 && prior_long && prior == ref_slot_electrode[lane]) begin
      given = ref_slot_split(lane, last, ref_fill[lane] - 1);
      ref_pair[lane] = 1'b0;
      return given;
    end
    if (ref_fill[lane] == 0) ref_slot_electrode[lane] = electrode;
    ref_fill[lane]++;
    ended = 1'b0;
    if (ref_tentative[lane] && ref_before_hard[lane] && ref_before_total[lane] + ref_fill[lane] == BURST_LEN) begin
      if (ref_pair[lane] ? (electrode == ref_slot_electrode[lane]) : (ref_fill[lane] <= 3)) begin
        ended = 1'b1;
        ref_given[lane] = 1'b1;
      end else if (ref_pair[lane] && !whole) begin
        ref_pending[lane] = 1'b1;
      end
    end
    if (ended || ref_fill[lane] >= BURST_LEN || whole) begin
      given = ref_given[lane] ? 0 : 1;
      ref_slot_end(lane, !ended);
      return given;
    end
    return 0;
  endfunction

  function automatic void ref_drop(input int lane, input longint capture_edge);
    drop_edges[lane].push_back(capture_edge);
  endfunction

  // start a burst with its first sample
  function automatic void ref_start_burst(input int lane, input int electrode, input longint products [8]);
    ref_before[lane] = ref_electrode[lane];
    ref_electrode[lane] = electrode;
    for (int j = 0; j < 8; j++) ref_sum[lane][j] = products[j];
    ref_count[lane] = 1;
    ref_bad[lane] = 1'b0;
  endfunction

  // end the burst, adding it to its total when it is good and owned
  function automatic void ref_end_burst(input int lane, input longint capture_edge, input bit good, input bit exact);
    int owned_lane;
    owned_lane = (LANES == 1) ? 0 : ref_electrode[lane] / LANE_ELECTRODES;
    if (good && owned_lane == lane) begin
      int slot;
      slot = ref_electrode[lane] % LANE_ELECTRODES;
      for (int j = 0; j < 8; j++) begin
        ref_total[lane][slot][j] = sat24(ref_total[lane][slot][j] + (ref_sum[lane][j] >>> BURST_SHIFT));
      end
    end else begin
      ref_drop(lane, capture_edge);
    end
    ref_count[lane] = 0;
    ref_bad[lane] = 1'b0;
    ref_count_burst(lane, capture_edge, exact);
  endfunction

  // take one accepted lane sample
  function automatic void ref_sample(input int lane, input int electrode, input logic [11:0] value,
                                     input longint capture_edge);
    longint products [8];
    longint joined [8];
    int s;
    s = int'(signed'(value));
    for (int b = 0; b < BINS; b++) begin
      logic [9:0] p;
      p = theta[b][31:22];
      products[2 * b] = longint'(s) * longint'(lo_cosine(p));
      products[2 * b + 1] = longint'(s) * longint'(lo_sine(p));
    end

    // the window's slots
    if (ref_slot_take(lane, electrode) > 0) begin
      ref_slots[lane]++;
      if (ref_slots[lane] == (LANE_SLOTS << ref_code[lane])) begin
        ref_slots[lane] = 0;
        ref_due[lane] = 1'b1;
      end
    end

    // first sample of a burst
    if (ref_count[lane] == 0) begin
      ref_start_burst(lane, electrode, products);
      return;
    end

    // no sample held
    if (!ref_held[lane]) begin
      if (electrode == ref_electrode[lane]) begin
        for (int j = 0; j < 8; j++) ref_sum[lane][j] += products[j];
        ref_count[lane]++;
        if (ref_count[lane] == BURST_LEN) ref_end_burst(lane, capture_edge, !ref_bad[lane], 1'b1);
      end else begin
        ref_held[lane] = 1'b1;
        ref_held_electrode[lane] = electrode;
        for (int j = 0; j < 8; j++) ref_held_sum[lane][j] = products[j];
      end
      return;
    end

    // the held sample is decided by this one
    ref_held[lane] = 1'b0;
    for (int j = 0; j < 8; j++) joined[j] = ref_held_sum[lane][j] + products[j];
    if (electrode == ref_electrode[lane] && ref_count[lane] == 2 && ref_held_electrode[lane] == ref_before[lane]) begin
      // the pair that began this burst and the held sample closed the burst
      // before: this sample starts its burst again
      ref_end_burst(lane, capture_edge, 1'b0, 1'b0);
      ref_start_burst(lane, electrode, products);
    end else if (electrode == ref_electrode[lane]) begin
      ref_bad[lane] = 1'b1;
      if (ref_count[lane] == BURST_LEN - 1) begin
        ref_end_burst(lane, capture_edge, 1'b0, 1'b0);
        ref_start_burst(lane, electrode, products);
      end else begin
        ref_count[lane] += 2;
        if (ref_count[lane] == BURST_LEN) ref_end_burst(lane, capture_edge, 1'b0, 1'b0);
      end
    end else if (electrode == ref_held_electrode[lane]) begin
      ref_end_burst(lane, capture_edge, 1'b0, 1'b0);
      ref_start_burst(lane, electrode, joined);
      ref_count[lane] = 2;
    end else if (ref_count[lane] == BURST_LEN - 1) begin
      ref_end_burst(lane, capture_edge, 1'b0, 1'b0);
      ref_start_burst(lane, electrode, products);
    end else if (ref_count[lane] >= BURST_LEN - 4) begin
      // two wrong samples of other indices late in the burst
      ref_bad[lane] = 1'b1;
      ref_count[lane] += 2;
      if (ref_count[lane] == BURST_LEN) ref_end_burst(lane, capture_edge, 1'b0, 1'b0);
    end else begin
      ref_end_burst(lane, capture_edge, 1'b0, 1'b0);
      ref_start_burst(lane, ref_held_electrode[lane], ref_held_sum[lane]);
      ref_held[lane] = 1'b1;
      ref_held_electrode[lane] = electrode;
      for (int j = 0; j < 8; j++) ref_held_sum[lane][j] = products[j];
    end
  endfunction

  // scratch for baseline choices and ranking
  int cand_count;
  longint cand_values [4][8];
  longint rank_base [ELECTRODES][8];
  logic [29:0] rank_beats [16];

  // baselines in force for one electrode's dump
  function automatic void base_candidates(input int electrode, input longint earliest, input longint latest);
    longint current [8];
    bit have_current;
    have_current = 1'b0;
    cand_count = 0;
    for (int j = 0; j < 8; j++) current[j] = 0;
    foreach (base_history[electrode][h]) begin
      if (base_history[electrode][h].at_edge + BASELINE_SETTLE <= earliest) begin
        for (int j = 0; j < 8; j++) current[j] = base_history[electrode][h].value[j];
        have_current = 1'b1;
      end
    end
    if (have_current) begin
      for (int j = 0; j < 8; j++) cand_values[0][j] = current[j];
      cand_count = 1;
    end
    foreach (base_history[electrode][h]) begin
      longint at;
      at = base_history[electrode][h].at_edge;
      if (at + BASELINE_SETTLE > earliest && at <= latest && cand_count < 4) begin
        for (int j = 0; j < 8; j++) cand_values[cand_count][j] = base_history[electrode][h].value[j];
        cand_count++;
      end
    end
  endfunction

  // top four of every bin for one choice of baselines
  function automatic void rank_report(input window_rec rec);
    for (int b = 0; b < BINS; b++) begin
      longint best_mag [RANKS];
      int best_e [RANKS];
      for (int r = 0; r < RANKS; r++) begin
        best_mag[r] = -1;
        best_e[r] = 0;
      end
      for (int e = 0; e < ELECTRODES; e++) begin
        longint d_i;
        longint d_q;
        longint mag;
        d_i = sat24(rec.total[e][2 * b] - (rank_base[e][2 * b] <<< BASE_SHIFT));
        d_q = sat24(rec.total[e][2 * b + 1] - (rank_base[e][2 * b + 1] <<< BASE_SHIFT));
        mag = magnitude(d_i, d_q);
        for (int r = 0; r < RANKS; r++) begin
          if (mag > best_mag[r]) begin
            for (int s = RANKS - 1; s > r; s--) begin
              best_mag[s] = best_mag[s - 1];
              best_e[s] = best_e[s - 1];
            end
            best_mag[r] = mag;
            best_e[r] = e;
            break;
          end
        end
      end
      for (int r = 0; r < RANKS; r++) begin
        rank_beats[b * RANKS + r] = {best_e[r][5:0], best_mag[r][23:0]};
      end
    end
  endfunction

  // compare the received report with one expected window, over every baseline choice
  int choice_count [ELECTRODES];
  longint choices [ELECTRODES][4][8];

  function automatic bit report_matches(input window_rec rec, input longint seen_edge);
    int ambiguous [$];
    int combos;
    for (int e = 0; e < ELECTRODES; e++) begin
      int lane;
      lane = (LANES == 1) ? 0 : e / LANE_ELECTRODES;
      base_candidates(e, rec.close_edge[lane] - 4, seen_edge);
      choice_count[e] = cand_count;
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 8; j++) choices[e][c][j] = cand_values[c][j];
      end
      if (cand_count == 0) begin
        if (!rec.optional_rpt) fail($sformatf("bench: no baseline known for electrode %0d", e));
        return 1'b0;
      end
      for (int j = 0; j < 8; j++) rank_base[e][j] = choices[e][0][j];
      if (cand_count > 1) ambiguous.push_back(e);
    end
    if (ambiguous.size() > 6) begin
      if (!rec.optional_rpt) fail("bench: too many baseline loads meet one dump");
      return 1'b0;
    end
    combos = 1;
    foreach (ambiguous[a]) combos *= choice_count[ambiguous[a]];
    for (int c = 0; c < combos; c++) begin
      bit same;
      int rest;
      rest = c;
      foreach (ambiguous[a]) begin
        int e;
        int pick;
        e = ambiguous[a];
        pick = rest % choice_count[e];
        rest = rest / choice_count[e];
        for (int j = 0; j < 8; j++) rank_base[e][j] = choices[e][pick][j];
      end
      rank_report(rec);
      same = 1'b1;
      for (int j = 0; j < 16; j++) same &= (rank_beats[j] == rpt_seen[j]);
      if (same) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void print_report_diff(input window_rec rec);
    for (int e = 0; e < ELECTRODES; e++) begin
      base_candidates(e, rec.close_edge[(LANES == 1) ? 0 : e / LANE_ELECTRODES] - 4, smp_edges);
      for (int j = 0; j < 8; j++) rank_base[e][j] = (cand_count > 0) ? cand_values[0][j] : 0;
    end
    rank_report(rec);
    for (int j = 0; j < 16; j++) begin
      $display("  beat %2d expected e%0d mag %0d, seen e%0d mag %0d%s", j, rank_beats[j][29:24],
               rank_beats[j][23:0], rpt_seen[j][29:24], rpt_seen[j][23:0], (rank_beats[j] == rpt_seen[j]) ? "" : "  <<");
    end
  endfunction

  // Drivers and monitors, all evaluated at the falling edge

  typedef enum int {READ_NONE, READ_EXACT, READ_DROP, READ_CASE, READ_STATUS_IDLE} read_kind_t;

  typedef struct {
    bit write;
    logic [7:0] addr;
    logic [31:0] wdata;
    read_kind_t kind;
    logic [31:0] wanted;
    longint taken_edge;
    bit behind_commit;
  } cfg_request_t;

  cfg_request_t cfg_pending [$];
  cfg_request_t cfg_reads [$];
  bit cfg_presented;
  longint last_commit_edge;
  bit cfg_ready_last;
  int cfg_gap;

  // one-shot pin requests from the run
  int reset_request;
  bit bist_request;
  bit frame_request;
  logic [31:0] frame_freq [BINS];
  logic [31:0] frame_phase [BINS];
  logic [3:0] freq_request;
  logic [31:0] freq_word [BINS];

  // report assembly
  int rpt_count;
  int reports_seen;
  int trk_seen_count;

  // BIST observation
  bit bist_busy_last;
  longint bist_start_edge;
  longint bist_end_edge;
  int bist_runs;
  longint bist_lengths [$];
  bit bist_started_pending;
  bit bist_align;
  bit lane0_burst_start;
  longint bist_taken_edge;

  function automatic void check_trk();
    window_rec rec;
    trk_seen_count++;
    forever begin
      if (trk_expect.size() == 0) begin
        fail("trk_valid with no window closed by both lanes");
        return;
      end
      rec = trk_expect[0];
      if (rec.optional_trk && (smp_edges != rec.last_edge + TRK_DELAY)) begin
        void'(trk_expect.pop_front());
        continue;
      end
      break;
    end
    void'(trk_expect.pop_front());
    rec.trk_seen = 1'b1;

    // earlier window's report must be complete
    foreach (rpt_expect[i]) begin
      if (rpt_expect[i] != rec && !rpt_expect[i].optional_rpt && rpt_expect[i].epoch == rec.epoch &&
          rpt_expect[i].index < rec.index) begin
        fail($sformatf("window %0d closed before the report of window %0d", rec.index, rpt_expect[i].index));
        rpt_expect[i].optional_rpt = 1'b1;
      end
    end

    if (rec.exact_timing) begin
      expect_equal($sformatf("trk_valid cycle of window %0d", rec.index), smp_edges, rec.last_edge + TRK_DELAY);
    end else begin
      checks++;
      if (smp_edges < rec.last_edge || smp_edges > rec.last_edge + TRK_DELAY + 16) begin
        fail($sformatf("trk_valid of window %0d at %0d, last burst at %0d", rec.index, smp_edges, rec.last_edge));
      end
    end
    expect_equal($sformatf("trk_restart of window %0d", rec.index), trk_restart, rec.restart);
    expect_equal($sformatf("trk_window of window %0d", rec.index), trk_window, rec.code);
    for (int b = 0; b < BINS; b++) begin
      int e;
      e = trk_electrode[6 * b +: 6];
      if (rec.tracked_known) begin
        expect_equal($sformatf("trk_electrode bin %0d window %0d", b, rec.index), e, rec.tracked[b]);
      end
      expect_equal($sformatf("trk_i bin %0d electrode %0d window %0d", b, e, rec.index),
                   sext24(trk_i[24 * b +: 24]), rec.total[e][2 * b]);
      expect_equal($sformatf("trk_q bin %0d electrode %0d window %0d", b, e, rec.index),
                   sext24(trk_q[24 * b +: 24]), rec.total[e][2 * b + 1]);
      expect_equal($sformatf("trk_magnitude bin %0d window %0d", b, rec.index), trk_magnitude[24 * b +: 24],
                   magnitude(sext24(trk_i[24 * b +: 24]), sext24(trk_q[24 * b +: 24])));
    end
    $display("[%0d] window %0d: trk e%0d/%0d/%0d/%0d restart %0d code %0d", smp_edges, rec.index,
             trk_electrode[5:0], trk_electrode[11:6], trk_electrode[17:12], trk_electrode[23:18],
             trk_restart, trk_window);
  endfunction

  function automatic void check_report();
    window_rec rec;
    reports_seen++;
    forever begin
      if (rpt_expect.size() == 0) begin
        fail("report with no window pending");
        return;
      end
      rec = rpt_expect[0];
      if (!rec.trk_seen && !rec.optional_trk) begin
        fail($sformatf("report of window %0d before its trk_valid", rec.index));
      end
      if (report_matches(rec, smp_edges)) begin
        void'(rpt_expect.pop_front());
        break;
      end
      if (rec.optional_rpt) begin
        void'(rpt_expect.pop_front());
        continue;
      end
      fail($sformatf("report of window %0d differs from the reference", rec.index));
      print_report_diff(rec);
      void'(rpt_expect.pop_front());
      return;
    end
    checks++;
    if (rec.epoch == ref_epoch || latest_known) begin
      for (int b = 0; b < BINS; b++) latest_rank0[b] = rpt_seen[b * RANKS][29:24];
    end
    if (rec.epoch == ref_epoch) latest_known = 1'b1;
    $display("[%0d] window %0d: report ok, rank 0 e%0d/%0d/%0d/%0d", smp_edges, rec.index,
             rpt_seen[0][29:24], rpt_seen[4][29:24], rpt_seen[8][29:24], rpt_seen[12][29:24]);
  endfunction

  function automatic int drops_before(input int lane, input longint edge_limit);
    int count;
    count = 0;
    foreach (drop_edges[lane][i]) begin
      if (drop_edges[lane][i] <= edge_limit) count++;
    end
    return (count > 16'hFFFF) ? 16'hFFFF : count;
  endfunction

  function automatic void check_read(input cfg_request_t request, input logic [31:0] seen);
    checks++;
    case (request.kind)
      READ_EXACT: begin
        if (seen != request.wanted) begin
          fail($sformatf("read 0x%02h: expected 0x%08h, seen 0x%08h", request.addr, request.wanted, seen));
        end
      end
      READ_DROP: begin
        int lane;
        int low;
        int high;
        lane = request.addr - CFG_DROP_LANE0;
        low = drops_before(lane, request.taken_edge - 12);
        high = drops_before(lane, request.taken_edge);
        if (seen[15:0] < low || seen[15:0] > high) begin
          fail($sformatf("DROP_LANE%0d bursts: expected %0d to %0d, seen %0d", lane, low, high, seen[15:0]));
        end
        if (seen[31:16] != request.wanted[31:16]) begin
          fail($sformatf("DROP_LANE%0d BIST samples: expected %0d, seen %0d", lane, request.wanted[31:16],
                         seen[31:16]));
        end
      end
      READ_CASE: begin
        if ((seen & request.wdata) != (request.wanted & request.wdata)) begin
          fail($sformatf("case %s: read 0x%02h gives 0x%08h, model gives 0x%08h in mask 0x%08h", case_name,
                         request.addr, seen, request.wanted, request.wdata));
        end
      end
      READ_STATUS_IDLE: begin
        if (seen[1:0] != request.wanted[1:0] || seen[6:2] != 5'b0 || seen[31:8] != 24'b0) begin
          fail($sformatf("STATUS: expected busy %0d done %0d and no fail bits, seen 0x%08h", request.wanted[0],
                         request.wanted[1], seen));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void monitor_outputs();
    // reset behaviour of the ports
    if (!partition_active(smp_edges + 1)) begin
      checks++;
      if (cfg_ready === 1'b1) fail("cfg_ready high while the partition is in reset");
      if (rpt_valid === 1'b1) fail("rpt_valid high while the partition is in reset");
      if (trk_valid === 1'b1 && in_reset) fail("trk_valid high while the partition is in reset");
    end

    // unknowns on control outputs once out of reset
    if (partition_active(smp_edges)) begin
      if ($isunknown({cfg_ready, cfg_rvalid, trk_valid, rpt_valid, bist_busy, bist_done, trk_osc_ack})) begin
        fail("unknown value on a control output");
      end
    end

    // trk_osc_ack timing
    for (int b = 0; b < BINS && release_edge >= 0; b++) begin
      bit wanted;
      wanted = 1'b0;
      while (ack_expect[b].size() > 0 && ack_expect[b][0] < smp_edges) begin
        fail($sformatf("trk_osc_ack[%0d] missing for the load taken at edge %0d", b, ack_expect[b][0] - ACK_DELAY));
        void'(ack_expect[b].pop_front());
      end
      if (ack_expect[b].size() > 0 && ack_expect[b][0] == smp_edges) begin
        wanted = 1'b1;
        void'(ack_expect[b].pop_front());
      end
      if (trk_osc_ack[b] !== wanted) begin
        fail($sformatf("trk_osc_ack[%0d] is %b, expected %b", b, trk_osc_ack[b], wanted));
      end
      checks++;
    end

    // tracked vectors
    if (case_active) case_monitor();
    if (trk_valid === 1'b1) begin
      if (own_checks) own_trk();
      else check_trk();
    end

    // report beats
    if (rpt_valid === 1'b1) begin
      if (rpt_beat != rpt_count[3:0]) begin
        fail($sformatf("report beat %0d where beat %0d was due", rpt_beat, rpt_count));
      end
      rpt_seen[rpt_count] = rpt_data;
      rpt_count++;
      if (rpt_count == 16) begin
        rpt_count = 0;
        if (case_active) case_report();
        if (own_checks) own_report();
        else check_report();
      end
    end else if (rpt_count != 0) begin
      fail($sformatf("report broken off after %0d beats", rpt_count));
      rpt_count = 0;
    end

    // read data
    if (cfg_reads.size() > 0 && cfg_reads[0].taken_edge + READ_LIMIT < smp_edges) begin
      fail($sformatf("no read data %0d cycles after the read of 0x%02h", READ_LIMIT, cfg_reads[0].addr));
      void'(cfg_reads.pop_front());
    end
    if (cfg_rvalid === 1'b1) begin
      if (cfg_reads.size() == 0) begin
        fail("cfg_rvalid with no read outstanding");
      end else begin
        cfg_request_t request;
        request = cfg_reads.pop_front();
        if (!request.behind_commit) expect_equal($sformatf("cycle of the read data of 0x%02h", request.addr),
                                                 smp_edges, request.taken_edge + 1);
        check_read(request, cfg_rdata);
      end
    end

    // BIST status
    if (partition_active(smp_edges)) begin
      if (bist_busy && !bist_busy_last) begin
        bist_start_edge = smp_edges;
        if (!bist_started_pending) fail("bist_busy rose without a bist_start");
        else expect_equal("cycle of bist_busy after bist_start", smp_edges, bist_taken_edge + 1);
        bist_started_pending = 1'b0;
        $display("[%0d] BIST busy", smp_edges);
      end
      if (!bist_busy && bist_busy_last) begin
        bist_end_edge = smp_edges;
        bist_runs++;
        bist_lengths.push_back(bist_end_edge - bist_start_edge);
        $display("[%0d] BIST done after %0d cycles, fail bits %b", smp_edges, bist_end_edge - bist_start_edge,
                 bist_fail);
        checks++;
        if (bist_done !== 1'b1) fail("bist_done low at the end of the run");
        if (bist_fail !== 5'b0) fail($sformatf("bist_fail %b on good macros", bist_fail));
        // March C+ ends on a read of zeros, so every baseline is zero now
        for (int e = 0; e < ELECTRODES; e++) begin
          base_entry_t entry;
          entry.at_edge = smp_edges;
          for (int j = 0; j < 8; j++) entry.value[j] = 0;
          base_history[e].push_back(entry);
        end
        ref_restart_lanes(1'b0);
      end
      if (bist_busy && bist_done) fail("bist_done and bist_busy both high");
      bist_busy_last = bist_busy;
    end else begin
      bist_busy_last = 1'b0;
    end
  endfunction

  // oscillator reference for the value held after the next edge
  function automatic void step_oscillators(input longint next_edge);
    if (!partition_active(next_edge)) begin
      for (int b = 0; b < BINS; b++) begin
        theta[b] = '0;
        freq[b] = '0;
      end
      return;
    end
    for (int b = 0; b < BINS; b++) begin
      if (strobe_frame_last) begin
        theta[b] = strobe_phase_word[b];
        freq[b] = strobe_freq_word[b];
      end else begin
        theta[b] = theta[b] + freq[b];
        if (strobe_freq_last[b]) freq[b] = strobe_freq_word[b];
      end
    end
  endfunction

  function automatic void drive_inputs();
    longint capture;
    bit active;
    capture = smp_edges + 1;
    if (case_active) case_apply();

    // reset pin
    if (reset_request > 0) begin
      if (smp_rst_n) begin
        $display("[%0d] smp_rst_n low for %0d cycles", smp_edges, reset_request);
        foreach (trk_expect[i]) trk_expect[i].optional_trk = 1'b1;
        foreach (rpt_expect[i]) rpt_expect[i].optional_rpt = 1'b1;
      end
      smp_rst_n = 1'b0;
      in_reset = 1'b1;
      reset_request--;
      rpt_count = 0;
      bist_busy_last = 1'b0;
      bist_started_pending = 1'b0;
      cfg_reads.delete();
      for (int b = 0; b < BINS; b++) ack_expect[b].delete();
    end else if (!smp_rst_n) begin
      smp_rst_n = 1'b1;
      in_reset = 1'b0;
      release_edge = capture;
      ref_restart_lanes(1'b1);
      if (case_armed) begin
        case_armed = 1'b0;
        case_active = 1'b1;
        case_base = capture;
        case_apply();
      end
    end
    active = partition_active(capture);

    // oscillator strobes taken at the previous edge act at the next one
    step_oscillators(capture);
    strobe_frame_last = 1'b0;
    strobe_freq_last = '0;
    osc_load_frame = 1'b0;
    osc_load_freq = '0;

    // Words without a strobe must not reach the oscillators, so they change every cycle.
    if (!osc_hold) begin
      for (int b = 0; b < BINS; b++) begin
        osc_freq[32 * b +: 32] = $urandom;
        osc_phase[32 * b +: 32] = $urandom;
      end
    end
    if (frame_request) begin
      for (int b = 0; b < BINS; b++) begin
        osc_freq[32 * b +: 32] = frame_freq[b];
        osc_phase[32 * b +: 32] = frame_phase[b];
        strobe_freq_word[b] = frame_freq[b];
        strobe_phase_word[b] = frame_phase[b];
      end
      osc_load_frame = 1'b1;
      strobe_frame_last = active;
      frame_request = 1'b0;
    end else if (freq_request != 0) begin
      for (int b = 0; b < BINS; b++) begin
        if (freq_request[b]) begin
          osc_freq[32 * b +: 32] = freq_word[b];
          strobe_freq_word[b] = freq_word[b];
          if (active) ack_expect[b].push_back(capture + ACK_DELAY);
        end
      end
      osc_load_freq = freq_request;
      strobe_freq_last = active ? freq_request : 4'b0;
      freq_request = '0;
    end

    // lanes
    begin
    slot_t slots [LANES];
    lane0_burst_start = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_queue[l].size() == 0 && lane_stream[l]) push_sweep(l, lane_shuffle[l]);
      if (case_active) begin
        longint line;
        logic [23:0] word;
        line = case_cycle();
        word = (line >= 0 && line < CASE_LINES) ? case_lanes[line][24 * l +: 24] : 24'h0;
        slots[l].valid = word[20];
        slots[l].electrode = word[17:12];
        slots[l].fixed = 1'b1;
        slots[l].held = 1'b0;
        slots[l].value = word[11:0];
      end else if (lane_queue[l].size() > 0) begin
        slots[l] = lane_queue[l].pop_front();
        if (l == 0 && own_checks) lane0_slot_taken(capture);
      end else begin
        slots[l] = '0;
      end
      if (slots[l].valid && !slots[l].fixed) slots[l].value = sample_value(slots[l].electrode, capture);
      if (l == 0) lane0_burst_start = slots[l].valid && (lane_queue[0].size() % BURST_LEN == BURST_LEN - 1);
      afe_valid[l] = slots[l].valid;
      afe_electrode[6 * l +: 6] = (slots[l].valid || slots[l].held) ? slots[l].electrode : 6'($urandom);
      afe_sample[12 * l +: 12] = (slots[l].valid || slots[l].held) ? slots[l].value : 12'($urandom);
    end

    // BIST start, at the first sample of a lane 0 burst when aligned
    bist_start = 1'b0;
    if (bist_request && (!bist_align || lane0_burst_start)) begin
      bist_start = 1'b1;
      bist_request = 1'b0;
      if (active && bist_busy !== 1'b1 && !bist_started_pending) begin
        bist_started_pending = 1'b1;
        bist_taken_edge = capture;
        // bursts that end two edges before the start or later are abandoned without a count
        for (int l = 0; l < LANES; l++) begin
          while (drop_edges[l].size() > 0 && drop_edges[l][$] >= capture - 2) void'(drop_edges[l].pop_back());
        end
      end
    end

    // samples go to the reference unless BIST drops them
    for (int l = 0; l < LANES; l++) begin
      if (slots[l].valid && active) begin
        if (bist_busy === 1'b1 || bist_started_pending) begin
          if (bist_samples[l] < 16'hFFFF) bist_samples[l]++;
        end else begin
          ref_sample(l, slots[l].electrode, slots[l].value, capture);
        end
      end
    end
    end

    // configuration requests
    if (cfg_presented && cfg_ready_last) begin
      cfg_request_t request;
      request = cfg_pending.pop_front();
      request.taken_edge = smp_edges;
      request.behind_commit = (last_commit_edge == smp_edges - 1);
      if (request.write && request.addr == CFG_BASE_COMMIT) last_commit_edge = smp_edges;
      if (trace) $display("[%0d] cfg %s 0x%02h 0x%08h taken", smp_edges, request.write ? "write" : "read",
                          request.addr, request.wdata);
      if (!request.write) begin
        cfg_reads.push_back(request);
      end else begin
        if (request.addr == CFG_WINDOW && request.wdata[2:0] >= 1 && request.wdata[2:0] <= 4) begin
          code_write_t entry;
          entry.at_edge = smp_edges;
          entry.code = request.wdata[2:0];
          entry.tag = request.wdata[9:8];
          code_writes.push_back(entry);
          code_written = entry.code;
        end
        if (request.addr >= CFG_BASE_DATA0 && request.addr <= CFG_BASE_DATA3) begin
          int k;
          k = request.addr - CFG_BASE_DATA0;
          base_stage[2 * k] = longint'(signed'(request.wdata[15:0]));
          base_stage[2 * k + 1] = longint'(signed'(request.wdata[31:16]));
        end
        if (request.addr == CFG_BASE_COMMIT) begin
          base_entry_t entry;
          entry.at_edge = smp_edges;
          for (int j = 0; j < 8; j++) entry.value[j] = base_stage[j];
          base_history[request.wdata[5:0]].push_back(entry);
        end
      end
      cfg_presented = 1'b0;
    end
    if (!cfg_presented && cfg_pending.size() > 0) begin
      if (cfg_gap > 0 && ($urandom_range(cfg_gap) != 0)) begin
        cfg_valid = 1'b0;
      end else begin
        cfg_presented = 1'b1;
      end
    end
    if (cfg_presented) begin
      cfg_valid = 1'b1;
      cfg_write = cfg_pending[0].write;
      cfg_addr = cfg_pending[0].addr;
      cfg_wdata = cfg_pending[0].wdata;
    end else begin
      cfg_valid = 1'b0;
      cfg_write = 1'($urandom);
      cfg_addr = 8'($urandom);
      cfg_wdata = $urandom;
    end
    cfg_ready_last = (cfg_ready === 1'b1) && !in_reset;
  endfunction

  always @(negedge clk_smp) begin
    if (reset_acted && !monitor_paused) monitor_outputs();
    drive_inputs();
    if (trace && smp_edges % 1000 == 0) begin
      $display("[%0d] cfg %0d/%0d/%0d ready %b lanes %b queue %0d bursts %0d window %0d expected trk %0d rpt %0d",
               smp_edges, cfg_pending.size(), cfg_presented, cfg_reads.size(), cfg_ready, afe_valid,
               lane_queue[0].size(), ref_bursts[0], ref_window[0], trk_expect.size(), rpt_expect.size());
    end
    check_watchdog();
  end


  // Case playback: lane inputs, actions and the model's expected results

  localparam int CASE_LINES = 1 << 17;
  localparam int CASE_BIST_BOUND = 2500;

  class case_trk;
    int window;
    longint cycle;
    int restart;
    int code;
    int electrode [BINS];
    logic [23:0] sum_i [BINS];
    logic [23:0] sum_q [BINS];
  endclass

  class case_rpt;
    int window;
    logic [29:0] beat [16];
    logic [29:0] alt [16];
    int beats;
    int alts;
  endclass

  logic [47:0] case_lanes [CASE_LINES];

  `include "case_files.svh"

  case_action case_actions [$];
  case_trk case_trks [$];
  case_rpt case_rpts [$];
  logic [3:0] case_acks [longint];
  int case_trk_count;
  int case_rpt_count;
  longint case_bist_deadline;
  int case_bist_runs;

  function automatic longint case_cycle();
    return smp_edges + 1 - case_base;
  endfunction

  function automatic bit load_case(input string name);
    int fd;
    string line;
    string word;
    fd = open_case(name);
    if (fd == 0) return 1'b0;
    while (next_case_line(fd, line, word)) begin
      int count;
      if (word == "note") begin
        case_action action;
        action = new_note(line);
        action.cycle = (case_actions.size() > 0) ? case_actions[$].cycle : 0;
        case_actions.push_back(action);
      end else if (word == "at") begin
        case_action action;
        longint cycle;
        action = new_action(line);
        case (action.kind)
          "reset": begin
            string domain;
            count = $sscanf(line, "at %d reset %s %d", cycle, domain, action.arg[0]);
            if (count != 3 || domain != "smp") fail($sformatf("case line not understood: %s", line));
          end
          "cfg_write": count = $sscanf(line, "at %d cfg_write %h %h", cycle, action.arg[0], action.arg[1]);
          "cfg_read": count = $sscanf(line, "at %d cfg_read %h %h %h", cycle, action.arg[0], action.arg[1],
                                      action.arg[2]);
          "osc_frame": count = $sscanf(line, "at %d osc_frame %h %h %h %h %h %h %h %h", cycle, action.arg[0],
                                       action.arg[1], action.arg[2], action.arg[3], action.arg[4], action.arg[5],
                                       action.arg[6], action.arg[7]);
          "osc_freq": count = $sscanf(line, "at %d osc_freq %h %h %h %h %h", cycle, action.arg[0], action.arg[1],
                                      action.arg[2], action.arg[3], action.arg[4]);
          "bist_start": ;
          default: fail($sformatf("case action not understood: %s", line));
        endcase
        case_actions.push_back(action);
      end else if (word == "trk") begin
        case_trk record;
        record = new();
        count = $sscanf(line, "trk %d %d %d %d %h %h %h %h %h %h %h %h %h %h %h %h", record.window, record.cycle,
                        record.restart, record.code, record.electrode[0], record.sum_i[0], record.sum_q[0],
                        record.electrode[1], record.sum_i[1], record.sum_q[1], record.electrode[2], record.sum_i[2],
                        record.sum_q[2], record.electrode[3], record.sum_i[3], record.sum_q[3]);
        if (count != 16) fail($sformatf("case line not understood: %s", line));
        case_trks.push_back(record);
      end else if (word == "rpt" || word == "rptalt") begin
        int window;
        int beat;
        logic [29:0] data;
        count = $sscanf(line, "%s %d %d %h", word, window, beat, data);
        if (count != 4) fail($sformatf("case line not understood: %s", line));
        if (word == "rpt" && beat == 0) begin
          case_rpt record;
          record = new();
          record.window = window;
          record.beats = 0;
          record.alts = 0;
          case_rpts.push_back(record);
        end
        if (case_rpts.size() == 0 || case_rpts[$].window != window) begin
          fail($sformatf("case report line out of order: %s", line));
        end else if (word == "rpt") begin
          case_rpts[$].beat[beat] = data;
          case_rpts[$].beats++;
        end else begin
          case_rpts[$].alt[beat] = data;
          case_rpts[$].alts++;
        end
      end else if (word == "ack") begin
        longint cycle;
        logic [3:0] mask;
        count = $sscanf(line, "ack %d %h", cycle, mask);
        if (count != 2) fail($sformatf("case line not understood: %s", line));
        case_acks[cycle] = mask;
      end else begin
        fail($sformatf("case line not understood: %s", line));
      end
    end
    if (!close_case(fd)) return 1'b0;
    $display("case %s: %0d cycles, %0d actions, %0d windows, %0d reports, %0d acks", name, case_cycles,
             case_actions.size(), case_trks.size(), case_rpts.size(), case_acks.size());
    return 1'b1;
  endfunction

  // apply the actions due in this cycle
  function automatic void case_apply();
    longint cycle;
    cycle = case_cycle();
    while (case_actions.size() > 0 && case_actions[0].cycle <= cycle) begin
      case_action action;
      action = case_actions.pop_front();
      if (action.cycle < cycle) fail($sformatf("case action %s at %0d applied late", action.kind, action.cycle));
      case (action.kind)
        "note": $display("[%0d] %s", cycle, action.text);
        "reset": reset_request = action.arg[0];
        "cfg_write": cfg_write_word(action.arg[0][7:0], action.arg[1]);
        "cfg_read": begin
          cfg_request_t request;
          request.write = 1'b0;
          request.addr = action.arg[0][7:0];
          request.wdata = action.arg[2];
          request.kind = READ_CASE;
          request.wanted = action.arg[1];
          request.taken_edge = 0;
          request.behind_commit = 1'b0;
          cfg_pending.push_back(request);
        end
        "osc_frame": begin
          for (int b = 0; b < BINS; b++) begin
            frame_freq[b] = action.arg[b];
            frame_phase[b] = action.arg[4 + b];
          end
          frame_request = 1'b1;
        end
        "osc_freq": begin
          for (int b = 0; b < BINS; b++) freq_word[b] = action.arg[1 + b];
          freq_request = action.arg[0][3:0];
        end
        "bist_start": begin
          bist_align = 1'b0;
          bist_request = 1'b1;
          if (case_bist_deadline < 0) begin
            case_bist_deadline = cycle + CASE_BIST_BOUND;
            case_bist_runs = bist_runs;
          end
        end
        default: ;
      endcase
    end
  endfunction

  // compare this cycle's outputs with the case
  function automatic void case_monitor();
    longint cycle;
    logic [3:0] ack_wanted;
    cycle = case_cycle();

    while (case_trks.size() > 0 && case_trks[0].cycle < cycle) begin
      fail($sformatf("case %s: trk_valid of window %0d due in cycle %0d never came", case_name, case_trks[0].window,
                     case_trks[0].cycle));
      void'(case_trks.pop_front());
    end
    if (trk_valid === 1'b1) begin
      if (case_trks.size() == 0 || case_trks[0].cycle != cycle) begin
        fail($sformatf("case %s: trk_valid in cycle %0d that the model does not give", case_name, cycle));
      end else begin
        case_trk record;
        record = case_trks.pop_front();
        case_trk_count++;
        expect_equal($sformatf("model trk_restart, window %0d", record.window), trk_restart, record.restart);
        expect_equal($sformatf("model trk_window, window %0d", record.window), trk_window, record.code);
        for (int b = 0; b < BINS; b++) begin
          expect_equal($sformatf("model trk_electrode bin %0d, window %0d", b, record.window),
                       trk_electrode[6 * b +: 6], record.electrode[b]);
          expect_equal($sformatf("model trk_i bin %0d, window %0d", b, record.window), sext24(trk_i[24 * b +: 24]),
                       sext24(record.sum_i[b]));
          expect_equal($sformatf("model trk_q bin %0d, window %0d", b, record.window), sext24(trk_q[24 * b +: 24]),
                       sext24(record.sum_q[b]));
        end
      end
    end

    // the case resumes traffic at a fixed cycle and expects BIST done by then
    if (case_bist_deadline >= 0 && cycle == case_bist_deadline) begin
      checks++;
      if (bist_runs == case_bist_runs || bist_done !== 1'b1) begin
        fail($sformatf("case %s: BIST not done %0d cycles after its start", case_name, CASE_BIST_BOUND));
      end
      case_bist_deadline = -1;
    end

    ack_wanted = case_acks.exists(cycle) ? case_acks[cycle] : 4'b0;
    checks++;
    if (trk_osc_ack !== ack_wanted) begin
      fail($sformatf("case %s: trk_osc_ack %b in cycle %0d, model gives %b", case_name, trk_osc_ack, cycle,
                     ack_wanted));
    end
  endfunction

  // compare a completed report with the case
  function automatic void case_report();
    case_rpt record;
    bit same;
    bit same_alt;
    if (case_rpts.size() == 0) begin
      fail($sformatf("case %s: report that the model does not give", case_name));
      return;
    end
    record = case_rpts.pop_front();
    case_rpt_count++;
    same = 1'b1;
    same_alt = (record.alts == 16);
    for (int j = 0; j < 16; j++) begin
      same &= (rpt_seen[j] == record.beat[j]);
      if (record.alts == 16) same_alt &= (rpt_seen[j] == record.alt[j]);
    end
    checks++;
    if (!same && !same_alt) begin
      fail($sformatf("case %s: report of window %0d differs from the model", case_name, record.window));
      for (int j = 0; j < 16; j++) begin
        $display("  beat %2d model e%0d mag %0d, seen e%0d mag %0d%s", j, record.beat[j][29:24], record.beat[j][23:0],
                 rpt_seen[j][29:24], rpt_seen[j][23:0], (record.beat[j] == rpt_seen[j]) ? "" : "  <<");
      end
    end
  endfunction

  function automatic void case_finish();
    if (case_trks.size() > 0) fail($sformatf("case %s: %0d trk_valid never came", case_name, case_trks.size()));
    if (case_rpts.size() > 0) fail($sformatf("case %s: %0d reports never came", case_name, case_rpts.size()));
    if (case_actions.size() > 0) fail($sformatf("case %s: %0d actions never applied", case_name, case_actions.size()));
    $display("case %s: %0d windows and %0d reports as the model gives", case_name, case_trk_count, case_rpt_count);
    if (case_trk_count == 0 && case_rpt_count == 0) fail($sformatf("case %s checked no window", case_name));
  endfunction

  // Run helpers

  function automatic void cfg_write_word(input logic [7:0] addr, input logic [31:0] data);
    cfg_request_t request;
    request.write = 1'b1;
    request.addr = addr;
    request.wdata = data;
    request.kind = READ_NONE;
    request.wanted = '0;
    request.taken_edge = 0;
    request.behind_commit = 1'b0;
    cfg_pending.push_back(request);
  endfunction

  function automatic void cfg_read_word(input logic [7:0] addr, input read_kind_t kind, input logic [31:0] wanted);
    cfg_request_t request;
    request.write = 1'b0;
    request.addr = addr;
    request.wdata = '0;
    request.kind = kind;
    request.wanted = wanted;
    request.taken_edge = 0;
    request.behind_commit = 1'b0;
    cfg_pending.push_back(request);
  endfunction

  task automatic cfg_drain();
    while (cfg_pending.size() > 0 || cfg_presented || cfg_reads.size() > 0) @(negedge clk_smp);
  endtask

  // load one electrode's baselines
  task automatic load_baseline(input int electrode, input longint values [8]);
    for (int k = 0; k < 4; k++) begin
      cfg_write_word(CFG_BASE_DATA0 + k[7:0], {values[2 * k + 1][15:0], values[2 * k][15:0]});
    end
    cfg_write_word(CFG_BASE_COMMIT, {26'b0, electrode[5:0]});
  endtask

  task automatic load_all_baselines(input int span);
    for (int e = 0; e < ELECTRODES; e++) begin
      longint values [8];
      for (int j = 0; j < 8; j++) values[j] = longint'($urandom_range(2 * span)) - span;
      load_baseline(e, values);
    end
  endtask

  task automatic apply_reset(input int cycles);
    reset_request = cycles;
    wait_smp(cycles + 3);
  endtask

  task automatic load_frame(input logic [31:0] words [BINS], input logic [31:0] phases [BINS]);
    for (int b = 0; b < BINS; b++) begin
      frame_freq[b] = words[b];
      frame_phase[b] = phases[b];
    end
    frame_request = 1'b1;
    wait_smp(1);
  endtask

  task automatic load_freq(input logic [3:0] bin_mask, input logic [31:0] words [BINS]);
    for (int b = 0; b < BINS; b++) freq_word[b] = words[b];
    freq_request = bin_mask;
    wait_smp(1);
  endtask

  task automatic start_bist(input bit align);
    bist_align = align;
    bist_request = 1'b1;
    while (bist_request) @(negedge clk_smp);
  endtask

  // lanes start streaming at a burst boundary, lane 1 some cycles later
  task automatic start_lanes(input int skew, input bit shuffle);
    string order;
    order = shuffle ? "random" : "sweep";
    $display("[%0d] lanes stream in %s order, lane 1 %0d cycles behind", smp_edges, order, skew);
    for (int l = 0; l < LANES; l++) begin
      lane_queue[l].delete();
      lane_shuffle[l] = shuffle;
      if (l > 0) push_idle(l, skew);
      lane_stream[l] = 1'b1;
    end
  endtask

  task automatic stop_lanes();
    for (int l = 0; l < LANES; l++) lane_stream[l] = 1'b0;
  endtask

  task automatic wait_windows(input int count);
    int target;
    target = trk_seen_count + count;
    while (trk_seen_count < target) @(negedge clk_smp);
  endtask

  task automatic wait_lanes_empty();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int l = 0; l < LANES; l++) if (lane_queue[l].size() > 0) busy = 1'b1;
      @(negedge clk_smp);
    end
  endtask

  // default oscillator words: tip and ring of two pens near 250 to 500 kHz
  logic [31:0] pen_words [BINS];
  logic [31:0] pen_phases [BINS];

  // LO held still, one bin in each quadrant, so that I and Q saturate both ways
  logic [31:0] still_words [BINS] = '{32'h0, 32'h0, 32'h0, 32'h0};
  logic [31:0] still_phases [BINS] = '{32'hE000_0000, 32'h6000_0000, 32'h2000_0000, 32'hA000_0000};

  task automatic setup_pens(input real offset_hz);
    real fs;
    real tone_hz [BINS];
    fs = 1.0e9 / 6.5104;
    tone_hz[0] = 250.0e3;
    tone_hz[1] = 330.0e3;
    tone_hz[2] = 410.0e3;
    tone_hz[3] = 490.0e3;
    for (int b = 0; b < BINS; b++) begin
      pen_words[b] = 32'(longint'(tone_hz[b] / fs * 4294967296.0));
      pen_phases[b] = 32'(b * 32'h1234_5678);
      tone_step[b] = (tone_hz[b] + offset_hz) / fs;
    end
  endtask

  // play one case from its initial reset to its last cycle
  task automatic play_case(input string name);
    if (!load_case(name)) return;
    case_trk_count = 0;
    case_rpt_count = 0;
    case_bist_deadline = -1;
    case_armed = 1'b1;
    reset_request = 16;
    while (!case_active) @(negedge clk_smp);
    bist_runs = 0;
    bist_lengths.delete();
    while (case_cycle() <= case_cycles) @(negedge clk_smp);
    case_active = 1'b0;
    case_finish();
    for (int l = 0; l < LANES; l++) lane_queue[l].delete();
  endtask

  // settle from power-up
  task automatic bring_up();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apply_reset(RESET_CYCLES);
    wait_smp(4);
    cfg_read_word(CFG_STATUS, READ_NONE, '0);
    load_all_baselines(300);
    cfg_drain();
    load_frame(pen_words, pen_phases);
  endtask

  task automatic check_drops();
    for (int l = 0; l < LANES; l++) begin
      cfg_read_word(CFG_DROP_LANE0 + l[7:0], READ_DROP, {16'(bist_samples[l]), 16'h0});
    end
    cfg_drain();
  endtask

  task automatic finish_run();
    stop_lanes();
    wait_lanes_empty();
    wait_smp(SWEEP_CYCLES * 2 + 64);
    foreach (rpt_expect[i]) begin
      if (!rpt_expect[i].optional_rpt && !own_checks) fail($sformatf("report of window %0d never came", rpt_expect[i].index));
    end
    foreach (trk_expect[i]) begin
      if (!trk_expect[i].optional_trk && !own_checks) fail($sformatf("trk_valid of window %0d never came", trk_expect[i].index));
    end
    for (int b = 0; b < BINS; b++) begin
      if (ack_expect[b].size() > 0) fail($sformatf("trk_osc_ack[%0d] outstanding", b));
    end
    if (cfg_reads.size() > 0) fail("read replies outstanding");
    $display("%0d checks, %0d reports, %0d windows, %0d errors", checks, reports_seen, trk_seen_count, errors);
    if (reports_seen == 0 || trk_seen_count == 0) fail("run saw no report or no window");
    finish_verdict();
  endtask

  // Runs

  // peak workload: full-scale pens, both lanes at full rate, W = 2
  task automatic run_workload();
    setup_pens(150.0);
    set_pens(1.0, 0);
    bring_up();
    start_lanes(0, 1'b0);
    wait_windows(8);
    check_drops();
  endtask

  // lane skew 0 to 7 cycles and random electrode order per sweep
  task automatic run_skew();
    setup_pens(-400.0);
    set_pens(1.0, 1);
    noise_span = 6;
    bring_up();
    for (int skew = 0; skew < 8; skew++) begin
      int target;
      for (int l = 0; l < LANES; l++) lane_queue[l].delete();
      stop_lanes();
      wait_smp(40);
      $display("[%0d] lane 1 skew %0d cycles", smp_edges, skew);
      start_lanes(skew, 1'b1);
      target = trk_seen_count + 2;
      while (trk_seen_count < target) @(negedge clk_smp);
    end
    check_drops();
  endtask

  // broken bursts against the framing and window-close rules
  task automatic run_bursts();
    setup_pens(0.0);
    set_pens(0.8, 1);
    bring_up();
    stop_lanes();

    // lane starting mid-burst, then one clean sweep
    $display("[%0d] lane 0 starts mid-burst", smp_edges);
    push_burst(0, 5, 3, 0);
    for (int l = 0; l < LANES; l++) push_sweep(l, 1'b0);
    wait_lanes_empty();
    check_drops();

    // After a reset, lane 0 starts with one sample of electrode 0, the index
    // that the lane's record of the sample before holds from the reset, and
    // goes on with electrode 1: that sample pairs with nothing, so the
    // windows keep their slots.
    $display("[%0d] after a reset, lane 0 starts with one sample of electrode 0", smp_edges);
    bring_up();
    stop_lanes();
    push_burst(0, 0, 1, 0);
    for (int l = 0; l < LANES; l++) begin
      for (int k = 1; k < LANE_SLOTS; k++) push_burst(l, l * LANE_ELECTRODES + k, BURST_LEN, 0);
      push_sweep(l, 1'b0);
      push_sweep(l, 1'b0);
    end
    wait_lanes_empty();
    check_drops();

    // changed index, foreign electrode, lost valid and valid gaps
    $display("[%0d] changed, foreign and short bursts, and wrong eighth samples", smp_edges);
    for (int k = 0; k < LANE_SLOTS; k++) begin
      case (k % 8)
        1: begin
          push_burst(0, k, 4, 0);
          push_burst(0, (k + 1) % LANE_SLOTS, 4, 0);
        end
        3: push_burst(0, LANE_ELECTRODES + k, BURST_LEN, 0);
        5: push_burst(0, k, BURST_LEN - 1, 0);
        6: push_burst(0, k, BURST_LEN, 3);

        // a wrong eighth sample, then a burst of the same electrode
        7: begin
          push_burst(0, k, BURST_LEN - 1, 0);
          push_burst(0, (k + 9) % LANE_SLOTS, 1, 0);
          push_burst(0, k, BURST_LEN, 0);
        end
        default: push_burst(0, k, BURST_LEN, 0);
      endcase
      if (k % 5 == 2) push_burst(1, k, BURST_LEN, 0);
      else push_burst(1, LANE_ELECTRODES + k, BURST_LEN, (k % 7 == 0) ? 2 : 0);
    end
    wait_lanes_empty();
    wait_smp(32);
    check_drops();

    // Break bursts of the pens' centre electrodes, which lead the reports, so
    // that a partial burst taken as kept changes a report.
    $display("[%0d] broken bursts on the strongest electrodes", smp_edges);
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANE_SLOTS; k++) begin
        int e;
        e = l * LANE_ELECTRODES + k;
        push_burst(l, e, BURST_LEN, 0);
        if (e == 21 || e == 44) push_burst(l, e, BURST_LEN - 3, 0);
      end
    end
    wait_lanes_empty();
    wait_smp(32);
    check_drops();

    // dropped last burst of a window: foreign on lane 0, changed index on lane 1
    $display("[%0d] last burst of a window dropped", smp_edges);
    begin
      int remaining [LANES];
      for (int l = 0; l < LANES; l++) begin
        remaining[l] = (LANE_SLOTS << ref_code[l]) - ref_slots[l] - ((ref_fill[l] != 0) ? 1 : 0);
      end
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < remaining[l] - 1; k++) push_burst(l, l * LANE_ELECTRODES + (k % LANE_SLOTS), BURST_LEN, 0);
      end
      push_burst(0, LANE_ELECTRODES + 9, BURST_LEN, 0);
      push_burst(1, LANE_ELECTRODES + 3, 5, 0);
      push_burst(1, LANE_ELECTRODES + 4, BURST_LEN, 0);
      push_sweep(0, 1'b0);
      for (int k = 1; k < LANE_SLOTS; k++) push_burst(1, LANE_ELECTRODES + k, BURST_LEN, 0);
    end
    wait_lanes_empty();
    for (int l = 0; l < LANES; l++) push_sweep(l, 1'b0);
    wait_lanes_empty();
    wait_smp(32);
    check_drops();
    start_lanes(3, 1'b0);
    wait_windows(3);
    check_drops();

    // full-scale bursts on electrode 0 with the LO held still saturate its sums
    $display("[%0d] a window of full-scale bursts on one electrode", smp_edges);
    stop_lanes();
    for (int l = 0; l < LANES; l++) lane_queue[l].delete();
    apply_reset(RESET_CYCLES);
    wait_smp(4);
    load_frame(still_words, still_phases);
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < (LANE_SLOTS << 1) * BURST_LEN; k++) push_value(l, 1'b1, l * LANE_ELECTRODES, 2047);
    end
    wait_windows(1);
    expect_equal("saturated trk_i of bin 0", sext24(trk_i[23:0]), 64'sd8388607);
    expect_equal("saturated trk_q of bin 0", sext24(trk_q[23:0]), -64'sd8388608);
    expect_equal("saturated trk_i of bin 1", sext24(trk_i[47:24]), -64'sd8388608);
    expect_equal("saturated trk_q of bin 1", sext24(trk_q[47:24]), 64'sd8388607);
    load_frame(pen_words, pen_phases);
    start_lanes(0, 1'b0);
    wait_windows(2);
    check_drops();
  endtask

  // baseline loads during traffic and around window closes
  task automatic run_baseline();
    setup_pens(0.0);
    set_pens(1.0, 1);
    bring_up();
    start_lanes(2, 1'b0);
    wait_windows(1);
    for (int round = 0; round < 6; round++) begin
      int electrode;
      int offset;
      longint values [8];
      // steer the commit to land before, at and after a window close
      offset = (round % 3 == 0) ? 40 : ((round % 3 == 1) ? 500 : 300);
      wait_windows(1);
      wait_smp(offset);
      electrode = (round % 2 == 0) ? 21 : 44;
      for (int j = 0; j < 8; j++) begin
        values[j] = (round == 2) ? -32768 : ((round == 5) ? 32767 : longint'($urandom_range(4000)) - 2000);
      end
      $display("[%0d] baseline load of electrode %0d", smp_edges, electrode);
      load_baseline(electrode, values);
      cfg_read_word(CFG_WINDOW, READ_EXACT, 32'd1);
      cfg_drain();
    end
    wait_windows(2);
    check_drops();
  endtask

  // BIST started during traffic, with a second start while it runs
  task automatic run_bist();
    setup_pens(0.0);
    set_pens(1.0, 0);
    bring_up();
    bist_runs = 0;
    bist_lengths.delete();
    start_lanes(0, 1'b0);
    wait_windows(2);
    for (int pass = 0; pass < 2; pass++) begin
      $display("[%0d] BIST start %0d", smp_edges, pass);
      start_bist(1'b1);
      if (pass == 1) begin
        wait_smp(100);
        $display("[%0d] BIST start while busy", smp_edges);
        start_bist(1'b0);
      end
      while (bist_runs <= pass) @(negedge clk_smp);
      cfg_read_word(CFG_STATUS, READ_STATUS_IDLE, 32'h2);
      check_drops();
      wait_windows(3);
    end
    expect_equal("BIST length with a second start", bist_lengths[1], bist_lengths[0]);
  endtask

  // smp_rst_n alone in mid-traffic at its minimum length
  task automatic run_resets();
    setup_pens(200.0);
    set_pens(1.0, 1);
    bring_up();
    start_lanes(5, 1'b0);
    wait_windows(2);
    for (int pass = 0; pass < 3; pass++) begin
      int delay;
      delay = $urandom_range(SWEEP_CYCLES * 2);
      wait_smp(delay);
      $display("[%0d] reset %0d after %0d cycles", smp_edges, pass, delay);
      // requests wait at the ports through the reset, so the first is offered in its first cycle
      reset_request = RESET_CYCLES;
      cfg_write_word(CFG_WINDOW, 32'd2);
      cfg_read_word(CFG_WINDOW, READ_EXACT, 32'd2);
      cfg_read_word(CFG_STATUS, READ_NONE, '0);
      cfg_write_word(CFG_WINDOW, 32'd1);
      wait_smp(RESET_CYCLES + 2);
      load_frame(pen_words, pen_phases);
      cfg_drain();
      wait_windows(3);
      check_drops();
    end
  endtask

  // window length codes 1 to 4 during traffic
  task automatic run_window();
    int codes [6] = '{2, 3, 4, 1, 3, 1};
    setup_pens(0.0);
    set_pens(1.0, 1);
    bring_up();
    start_lanes(4, 1'b0);
    wait_windows(1);
    foreach (codes[i]) begin
      int ahead;
      int tag;
      wait_smp(100);

      // tag the window in progress or the one after it
      ahead = i % 2;
      tag = (ref_window[0] + ahead) % 4;
      $display("[%0d] WINDOW code %0d for the close of window %0d, tag %0d", smp_edges, codes[i],
               ref_window[0] + ahead, tag);
      cfg_write_word(CFG_WINDOW, 32'(codes[i]) | 32'(tag << 8));

      // write an invalid code with another tag, which must leave both alone
      cfg_write_word(CFG_WINDOW, 32'd6 | 32'(((tag + 2) % 4) << 8));
      cfg_read_word(CFG_WINDOW, READ_EXACT, codes[i]);
      cfg_drain();
      wait_windows(2 + ahead);
    end
    check_drops();
  endtask

  // oscillator loads in mid-window
  task automatic run_osc();
    logic [31:0] words [BINS];
    logic [31:0] phases [BINS];
    setup_pens(0.0);
    set_pens(1.0, 1);
    bring_up();
    start_lanes(6, 1'b0);
    wait_windows(1);
    for (int pass = 0; pass < 6; pass++) begin
      wait_smp(97 + pass * 61);
      for (int b = 0; b < BINS; b++) begin
        words[b] = pen_words[b] + 32'($urandom_range(4000)) - 32'd2000;
        phases[b] = $urandom;
      end
      if (pass % 2 == 0) begin
        $display("[%0d] osc_load_frame", smp_edges);
        load_frame(words, phases);
      end else begin
        $display("[%0d] osc_load_freq", smp_edges);
        load_freq(4'($urandom_range(1, 15)), words);
        wait_smp(3);
        load_freq(4'b1000 >> pass % 4, words);
      end
      wait_windows(1);
    end
    wait_windows(1);
    check_drops();
  endtask

  // Test mode: with every clock gate open, the lane's burst sums take in the
  // samples of cycles without valid, which functional mode ignores. Two passes
  // that differ only in those samples must match in functional mode and differ
  // in test mode, at the trk_ ports, which the open output gate updates every cycle.
  localparam int TEST_SPAN = 2800;

  logic [2*BINS*ACC_W:0] test_record [$];

  function automatic int gap_value(input int sweep, input int electrode, input int k);
    return ((sweep * 389 + electrode * 131 + k * 577) % 3001) - 1500;
  endfunction

  function automatic int lane_value(input int sweep, input int electrode, input int k);
    return ((sweep * 211 + electrode * 97 + k * 733) % 3801) - 1900;
  endfunction

  task automatic test_mode_pass(input bit scan_mode, input bit gap_noise, input bit compare, output int differences,
                                output int windows, output bit nonzero);
    if (gap_noise) $display("[%0d] pass with test_mode %0d and changing samples without valid", smp_edges, scan_mode);
    else $display("[%0d] pass with test_mode %0d and zero samples without valid", smp_edges, scan_mode);
    @(negedge clk_smp);
    test_mode = scan_mode;
    for (int b = 0; b < BINS; b++) begin
      osc_freq[32 * b +: 32] = pen_words[b];
      osc_phase[32 * b +: 32] = pen_phases[b];
    end

    // zero samples through two resets, with one burst start between them to clear the burst sums
    for (int l = 0; l < LANES; l++) begin
      lane_queue[l].delete();
      for (int k = 0; k < 12; k++) push_value(l, 1'b0, 0, 0);
      push_value(l, 1'b1, l * LANE_ELECTRODES, 0);
      for (int k = 0; k < 30; k++) push_value(l, 1'b0, 0, 0);
      for (int sweep = 0; sweep < 4; sweep++) begin
        for (int e = l * LANE_ELECTRODES; e < (l + 1) * LANE_ELECTRODES; e++) begin
          for (int k = 0; k < BURST_LEN; k++) begin
            push_value(l, 1'b1, e, lane_value(sweep, e, k));
            if (k % 3 == 2) push_value(l, 1'b0, e, gap_noise ? gap_value(sweep, e, k) : 0);
          end
        end
      end
    end
    reset_request = RESET_CYCLES;
    wait_smp(16);
    reset_request = RESET_CYCLES;
    wait_smp(RESET_CYCLES + 6);
    load_frame(pen_words, pen_phases);

    // record or compare the tracked outputs in every cycle
    differences = 0;
    windows = 0;
    nonzero = 1'b0;
    for (int n = 0; n < TEST_SPAN; n++) begin
      logic [2*BINS*ACC_W:0] seen;
      @(negedge clk_smp);
      seen = {trk_valid, trk_i, trk_q};
      if (trk_valid === 1'b1) windows++;
      if (trk_i != '0 || trk_q != '0) nonzero = 1'b1;
      if (!compare) test_record.push_back(seen);
      else if (n < test_record.size() && test_record[n] !== seen) differences++;
    end
    for (int l = 0; l < LANES; l++) lane_queue[l].delete();
  endtask

  task automatic run_testmode();
    int differences;
    int windows;
    bit nonzero;
    setup_pens(0.0);
    set_pens(1.0, 1);
    monitor_paused = 1'b1;
    osc_hold = 1'b1;
    stop_lanes();
    scan_en = 1'b0;

    // functional mode ignores the samples without valid
    test_record.delete();
    test_mode_pass(1'b0, 1'b0, 1'b0, differences, windows, nonzero);
    test_mode_pass(1'b0, 1'b1, 1'b1, differences, windows, nonzero);
    checks++;
    $display("[%0d] functional mode: %0d windows, %0d cycles differ", smp_edges, windows, differences);
    if (differences != 0) fail($sformatf("samples without valid change the trk_ outputs in %0d cycles", differences));
    if (windows < 2) fail($sformatf("functional passes gave %0d windows, not 2", windows));
    if (!nonzero) fail("functional passes gave no tracked sum");

    // test mode takes them in
    test_record.delete();
    test_mode_pass(1'b1, 1'b0, 1'b0, differences, windows, nonzero);
    test_mode_pass(1'b1, 1'b1, 1'b1, differences, windows, nonzero);
    checks++;
    $display("[%0d] test mode: %0d cycles differ", smp_edges, differences);
    if (differences == 0) fail("in test mode the burst sums ignore the samples without valid, so a clock gate is shut");
    if (!nonzero) fail("test mode passes gave no tracked sum");

    // back to functional mode through a reset
    test_mode = 1'b0;
    osc_hold = 1'b0;
    reset_request = RESET_CYCLES;
    wait_smp(2);
    monitor_paused = 1'b0;
    wait_smp(RESET_CYCLES + 1);
    wait_smp(4);
    load_all_baselines(300);
    cfg_drain();
    load_frame(pen_words, pen_phases);
    start_lanes(0, 1'b0);
    wait_windows(3);
    check_drops();
  endtask

  // Own checks of marked traffic

  // These runs judge the ports by their own rules instead of the reference.
  // Lane 0 sends one marker electrode, the sweep's (37 s + 5) mod
  // LANE_ELECTRODES, at full scale in each sweep, and zero in every other
  // burst. With the oscillators held still and zero baselines, the strong
  // entries of bin 0 of a report name the sweeps of the window that it holds.
  localparam int MARK_LEVEL = 200000;

  typedef struct {
    longint slot;
    int window;
    logic [LANE_ELECTRODES-1:0] markers;
    longint end_edge;
  } window_end_t;

  bit own_checks;
  longint lane0_pushed;
  longint lane0_taken;
  window_end_t ends_due [$];
  window_end_t ends_done [$];
  longint trk_edges [$];
  int first_judged;
  int judged_reports [int];
  int next_reported;
  bit joins_allowed;
  int latency_worst;
  logic [LANE_ELECTRODES-1:0] sweep_markers;
  int broken [int];

  // Loop bounds that the compiler cannot see through, so that it does not
  // unroll the stimulus loops into every caller.
  int burst_length;
  int lane_count;
  int lane_electrodes;

  function automatic int marker_of(input int sweep);
    return (sweep * 37 + 5) % LANE_ELECTRODES;
  endfunction

  // a burst of zeros, with one sample of another electrode at position wrong
  // (none when negative), or with the pattern that a WRONG_ value names: the
  // eighth sample with the next index; samples 4 and 5 with two other
  // indices, or with one; one sample arriving alone (sample electrode mod 8,
  // the other seven lost); two samples of one other index as samples 1-2,
  // 2-3 or 7-8 (electrode mod 3); two of the next index as samples 6-7, or
  // the next index and another as samples 7-8 (electrode mod 2); samples 5 to
  // 7 with two other indices and the next; one sample, 3 to 7 (electrode mod
  // 5), with the index of the burst before; five samples arriving, the last
  // three lost
  localparam int WRONG_EIGHTH = 100;
  localparam int WRONG_PAIR = 101;
  localparam int WRONG_SAME = 102;
  localparam int WRONG_LONE = 103;
  localparam int WRONG_EDGE = 104;
  localparam int WRONG_NEXT = 105;
  localparam int WRONG_THREE = 106;
  localparam int WRONG_BEFORE = 107;
  localparam int WRONG_SHORT = 108;

  function automatic int lane_index(input int lane, input int electrode, input int step);
    return lane * LANE_ELECTRODES + (electrode % LANE_ELECTRODES + step) % LANE_ELECTRODES;
  endfunction

  function automatic void push_plain_burst(input int lane, input int electrode, input int wrong, input int value);
    for (int k = 0; k < burst_length; k++) begin
      int index;
      bit valid;
      int first;
      index = electrode;
      valid = 1'b1;
      first = (electrode % 3 == 0) ? 0 : (electrode % 3 == 1) ? 1 : BURST_LEN - 2;
      if (wrong == WRONG_EIGHTH) begin
        if (k == BURST_LEN - 1) index = lane_index(lane, electrode, 1);
      end else if (wrong == WRONG_PAIR || wrong == WRONG_SAME) begin
        if (k == 3) index = lane_index(lane, electrode, 20);
        if (k == 4) index = lane_index(lane, electrode, (wrong == WRONG_SAME) ? 20 : 40);
      end else if (wrong == WRONG_LONE) begin
        valid = (k == electrode % BURST_LEN);
      end else if (wrong == WRONG_EDGE) begin
        if (k == first || k == first + 1) index = lane_index(lane, electrode, 20);
      end else if (wrong == WRONG_NEXT) begin
        if (electrode % 2 == 0 && (k == 5 || k == 6)) index = lane_index(lane, electrode, 1);
        if (electrode % 2 == 1 && k == 6) index = lane_index(lane, electrode, 1);
        if (electrode % 2 == 1 && k == 7) index = lane_index(lane, electrode, 40);
      end else if (wrong == WRONG_THREE) begin
        if (k == 4) index = lane_index(lane, electrode, 20);
        if (k == 5) index = lane_index(lane, electrode, 40);
        if (k == 6) index = lane_index(lane, electrode, 1);
      end else if (wrong == WRONG_BEFORE) begin
        if (k == 2 + electrode % 5) index = lane_index(lane, electrode, LANE_ELECTRODES - 1);
      end else if (wrong == WRONG_SHORT) begin
        valid = (k < BURST_LEN - 3);
      end else if (k == wrong) begin
        index = lane_index(lane, electrode, LANE_ELECTRODES / 2);
      end
      push_value(lane, valid, index, value);
    end
    if (lane == 0) lane0_pushed += BURST_LEN;
  endfunction

  // a burst whose electrode or either of the two after it is its sweep's marker
  function automatic bit marked_near(input int burst);
    for (int k = 0; k < 3; k++) begin
      if ((burst + k) % LANE_ELECTRODES == marker_of((burst + k) / LANE_ELECTRODES)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // one sweep on every lane, lane 0 with its marker, and bursts of lane 0 broken where listed
  function automatic void push_marked_sweep(input int sweep);
    for (int l = 0; l < lane_count; l++) begin
      for (int k = 0; k < lane_electrodes; k++) begin
        bit marker;
        int wrong;
        marker = (l == 0 && k == marker_of(sweep));
        wrong = (l == 0 && broken.exists(sweep * LANE_ELECTRODES + k)) ? broken[sweep * LANE_ELECTRODES + k] : -1;
        push_plain_burst(l, l * LANE_ELECTRODES + k, wrong, marker ? 2047 : 0);
      end
    end
    sweep_markers[marker_of(sweep)] = 1'b1;
  endfunction

  // the window that lane 0 has pushed so far ends at its last slot
  function automatic void mark_window_end(input int window);
    window_end_t entry;
    entry.slot = lane0_pushed;
    entry.window = window;
    entry.markers = sweep_markers;
    entry.end_edge = -1;
    ends_due.push_back(entry);
    sweep_markers = '0;
  endfunction

  // lane 0 takes a slot at edge capture
  function automatic void lane0_slot_taken(input longint capture);
    lane0_taken++;
    if (ends_due.size() > 0 && ends_due[0].slot == lane0_taken) begin
      window_end_t entry;
      entry = ends_due.pop_front();
      entry.end_edge = capture;
      ends_done.push_back(entry);
    end
  endfunction

  function automatic void own_trk();
    trk_seen_count++;
    trk_edges.push_back(smp_edges);
  endfunction

  // A report must hold the markers of the next window not yet reported, or,
  // where closes join, of that window and the ones after it. Each window is
  // reported within REPORT_BOUND cycles of its last sample.
  localparam int REPORT_BOUND = SWEEP_CYCLES + SWEEP_CYCLES / 2;

  function automatic void own_report();
    logic [LANE_ELECTRODES-1:0] seen;
    logic [LANE_ELECTRODES-1:0] held;
    int first;
    int last;
    reports_seen++;
    seen = '0;
    for (int r = 0; r < RANKS; r++) begin
      if (rpt_seen[r][23:0] >= MARK_LEVEL && rpt_seen[r][29:24] < LANE_ELECTRODES) seen[rpt_seen[r][29:24]] = 1'b1;
    end
    if (ends_done.size() == 0) begin
      fail("report before the end of the first window");
      return;
    end

    // find the windows that the report holds
    first = -1;
    last = -1;
    held = '0;
    foreach (ends_done[i]) begin
      if (ends_done[i].window < next_reported || last >= 0) continue;
      if (first >= 0 && !joins_allowed) break;
      if (first < 0) first = i;
      held |= ends_done[i].markers;
      if (held == seen) last = i;
    end
    checks++;
    if (last < 0) begin
      if (ends_done[$].window >= first_judged) begin
        fail($sformatf("report holds markers %h, window %0d ended with %h", seen, next_reported,
                       (first >= 0) ? ends_done[first].markers : '0));
      end
      next_reported = ends_done[$].window + 1;
      return;
    end

    // count and time each window held
    for (int i = first; i <= last; i++) begin
      int window;
      longint latency;
      window = ends_done[i].window;
      latency = smp_edges - ends_done[i].end_edge;
      if (window < first_judged) continue;
      if (judged_reports.exists(window)) judged_reports[window]++;
      else judged_reports[window] = 1;
      if (latency > latency_worst) latency_worst = int'(latency);
      if (latency > REPORT_BOUND) begin
        fail($sformatf("window %0d reported %0d cycles after its last sample, bound %0d", window, latency,
                       REPORT_BOUND));
      end
    end
    next_reported = ends_done[last].window + 1;
    if (first == last) begin
      $display("[%0d] window %0d: report holds its own markers %h", smp_edges, ends_done[first].window, seen);
    end else begin
      $display("[%0d] windows %0d to %0d: report holds their markers %h", smp_edges, ends_done[first].window,
               ends_done[last].window, seen);
    end
  endfunction

  // zero baselines and a still oscillator, then the own checks take over
  task automatic start_own_checks();
    bring_up();
    load_all_baselines(0);
    cfg_drain();
    load_frame(still_words, still_phases);
    wait_smp(8);
    own_checks = 1'b1;
    burst_length = BURST_LEN;
    lane_count = LANES;
    lane_electrodes = LANE_ELECTRODES;
    broken.delete();
    lane0_pushed = 0;
    lane0_taken = 0;
    sweep_markers = '0;
    ends_due.delete();
    ends_done.delete();
    trk_edges.delete();
    judged_reports.delete();
    next_reported = 0;
    joins_allowed = 1'b0;
    latency_worst = 0;
  endtask

  // every judged window reported exactly once
  task automatic finish_own_checks(input int last_window);
    wait_lanes_empty();
    wait_smp(SWEEP_CYCLES * 2 + 64);
    for (int w = first_judged; w <= last_window; w++) begin
      checks++;
      if (!judged_reports.exists(w)) fail($sformatf("no report after window %0d", w));
      else if (judged_reports[w] != 1) fail($sformatf("%0d reports after window %0d", judged_reports[w], w));
    end
    $display("[%0d] every window reported at most %0d cycles after its last sample", smp_edges, latency_worst);
  endtask

  // A storm of one-sample bursts

  // Window 0 is two clean sweeps. Then every sample carries the next
  // electrode, so each ends the one-sample burst before it. The window counts
  // slots of eight samples, not burst ends, so a storm window is as long as a
  // clean one: 1,016 one-sample bursts and a whole marker burst, which starts
  // on a slot boundary. Every storm window must close on time and report its
  // own marker alone: a window lasts far longer than its dumps and report, so
  // no close waits and none joins another. The lanes rest after each of the
  // two storms, and whole bursts follow each rest.
  localparam int STORM_WINDOWS = 20;
  localparam int AFTER_WINDOWS = 3;
  localparam int REST_CYCLES = 2 * SWEEP_CYCLES;

  int storm_sweep;
  int storm_window;

  // a storm window whose last burst is lane 0's marker
  function automatic void push_storm_window();
    int marker;
    marker = marker_of(storm_sweep++);
    for (int n = 0; n < ((lane_electrodes << 1) - 1) * burst_length; n++) begin
      for (int l = 0; l < lane_count; l++) push_value(l, 1'b1, l * LANE_ELECTRODES + (marker + 1 + n) % lane_electrodes, 0);
      lane0_pushed++;
    end
    for (int l = 0; l < lane_count; l++) push_plain_burst(l, l * LANE_ELECTRODES + marker % lane_electrodes, -1,
                                                           (l == 0) ? 2047 : 0);
    sweep_markers[marker] = 1'b1;
    mark_window_end(storm_window++);
  endfunction

  // whole bursts for some windows
  function automatic void push_whole_windows(input int count);
    for (int w = 0; w < count; w++) begin
      push_marked_sweep(storm_sweep++);
      push_marked_sweep(storm_sweep++);
      mark_window_end(storm_window++);
    end
  endfunction

  function automatic void push_rest();
    for (int l = 0; l < lane_count; l++) push_idle(l, REST_CYCLES);
    lane0_pushed += REST_CYCLES;
  endfunction

  task automatic run_storm();
    start_own_checks();
    first_judged = 0;
    storm_sweep = 0;
    storm_window = 0;
    $display("[%0d] two clean sweeps, then twice %0d and %0d storm windows, a rest of %0d cycles and %0d windows of whole bursts",
             smp_edges, STORM_WINDOWS, STORM_WINDOWS + 1, REST_CYCLES, AFTER_WINDOWS);
    push_whole_windows(1);
    for (int storm = 0; storm < 2; storm++) begin
      for (int w = 0; w < STORM_WINDOWS + storm; w++) push_storm_window();
      push_rest();
      push_whole_windows(AFTER_WINDOWS);
    end
    finish_own_checks(storm_window - 1);
  endtask

  // Every judged window's trk_valid against a clean lane's: the largest
  // distance, failing any beyond the LANE_ELECTRODES - 2 cycles that the
  // tracking loop allows between partitions
  function automatic int check_close_spread(input int early_limit = LANE_ELECTRODES - 2,
                                            input int late_limit = LANE_ELECTRODES - 2);
    int worst;
    worst = 0;
    foreach (ends_done[w]) begin
      longint clean_edge;
      clean_edge = ends_done[w].end_edge + TRK_DELAY;
      checks++;
      if (w >= trk_edges.size()) begin
        fail($sformatf("no trk_valid for window %0d", w));
      end else begin
        longint offset;
        offset = trk_edges[w] - clean_edge;
        if (offset < 0 && -offset > worst) worst = int'(-offset);
        if (offset > worst) worst = int'(offset);
        if (offset > late_limit || offset < -early_limit) begin
          fail($sformatf("window %0d closed %0d cycles from a clean lane's close (trk_valid at %0d, clean at %0d)", w,
                         offset, trk_edges[w], clean_edge));
        end
      end
    end
    return worst;
  endfunction

  // Single wrong indices on the lane

  // One sample in the middle of about 20 bursts, 300 to 800 cycles apart,
  // carries another electrode's index. Markers stay whole. Every window must
  // close within LANE_ELECTRODES - 2 cycles of a clean lane's close, the
  // spread that the tracking loop allows between partitions, and report its
  // own markers.
  localparam int INDEX_SWEEPS = 26;
  localparam int INDEX_ERRORS = 20;

  task automatic run_wrong_index();
    int errors;
    int cycle;
    int worst;
    start_own_checks();
    first_judged = 0;

    // choose the broken bursts
    errors = 0;
    cycle = 600;
    while (errors < INDEX_ERRORS && cycle < (INDEX_SWEEPS - 2) * SWEEP_CYCLES) begin
      int burst;
      burst = cycle / BURST_LEN;
      if (burst % LANE_ELECTRODES != marker_of(burst / LANE_ELECTRODES)) begin
        broken[burst] = 2 + int'($urandom_range(3));
        errors++;
      end
      cycle += 300 + int'($urandom_range(500));
    end
    $display("[%0d] %0d sweeps, %0d bursts with one sample of another electrode", smp_edges, INDEX_SWEEPS, errors);
    for (int s = 0; s < INDEX_SWEEPS; s++) begin
      push_marked_sweep(s);
      if (s % 2 == 1) mark_window_end(s / 2);
    end
    finish_own_checks(INDEX_SWEEPS / 2 - 1);

    worst = check_close_spread();
    $display("[%0d] %0d windows, trk_valid at most %0d cycles from a clean lane's", smp_edges, ends_done.size(), worst);
  endtask

  // Index errors and lost samples on the lane

  localparam int PATTERN_SWEEPS = 92;
  localparam int PATTERN_KINDS = 8;
  localparam int PATTERN_WRONG [PATTERN_KINDS] = '{WRONG_EIGHTH, WRONG_PAIR, WRONG_SAME, WRONG_LONE, WRONG_EDGE,
                                                  WRONG_NEXT, WRONG_THREE, WRONG_BEFORE};
  localparam int PATTERN_ERRORS [PATTERN_KINDS] = '{27, 9, 6, 8, 9, 6, 3, 6};
  localparam int PATTERN_END_WINDOWS [3] = '{6, 17, 29};

  // Bursts 300 to 800 cycles apart, clear of the markers, carry in turn 27
  // wrong eighth samples with the next index, 9 pairs of two other indices
  // and 6 of one as samples 4 and 5, 8 lone samples (seven of the burst
  // lost), 9 pairs of one other index at the burst's edges, 6 wrong samples
  // with the next index as samples 6-7 or 7-8, 3 runs of three wrong samples
  // ending with the next index, and 6 single wrong samples with the index of
  // the burst before. The last bursts of windows 6 and 29 are lone samples
  // and that of window 17 loses its last three samples. Every burst still
  // counts as one slot: the windows report their own markers, each close
  // comes at most 3 cycles after a clean lane's or 5 before it
  // (specification, "Lanes and bursts"), and the drop counter counts the
  // reference's dropped bursts.
  task automatic run_wrong_pattern();
    int errors [PATTERN_KINDS];
    int kind;
    int cycle;
    int worst;
    bit short;
    start_own_checks();
    first_judged = 0;

    // choose the broken bursts, each clear of the markers of its sweep and the next
    foreach (errors[i]) errors[i] = 0;
    kind = 0;
    cycle = 600;
    while (kind < PATTERN_KINDS && cycle < (PATTERN_SWEEPS - 2) * SWEEP_CYCLES) begin
      int burst;
      burst = cycle / BURST_LEN;
      if (!marked_near(burst)) begin
        broken[burst] = PATTERN_WRONG[kind];
        errors[kind]++;
        if (errors[kind] == PATTERN_ERRORS[kind]) kind++;
      end
      cycle += 300 + int'($urandom_range(500));
    end
    foreach (PATTERN_END_WINDOWS[i]) begin
      int burst;
      burst = (PATTERN_END_WINDOWS[i] + 1) * 2 * LANE_ELECTRODES - 1;
      for (int b = burst - 2; b <= burst + 2; b++) broken.delete(b);
      if (marked_near(burst)) fail($sformatf("the last burst of window %0d is near a marker", PATTERN_END_WINDOWS[i]));
      broken[burst] = (i == 1) ? WRONG_SHORT : WRONG_LONE;
    end
    $display("[%0d] %0d sweeps, broken bursts by kind (eighth, pair, same, lone, edge, next, three, before): %0d %0d %0d %0d %0d %0d %0d %0d, and three window ends",
             smp_edges, PATTERN_SWEEPS, errors[0], errors[1], errors[2], errors[3], errors[4], errors[5], errors[6],
             errors[7]);
    short = 1'b0;
    foreach (errors[i]) if (errors[i] != PATTERN_ERRORS[i]) short = 1'b1;
    if (short) fail("the sweeps hold too few broken bursts");
    for (int s = 0; s < PATTERN_SWEEPS; s++) begin
      push_marked_sweep(s);
      if (s % 2 == 1) mark_window_end(s / 2);
    end
    finish_own_checks(PATTERN_SWEEPS / 2 - 1);
    worst = check_close_spread(5, 3);
    $display("[%0d] %0d windows, trk_valid at most %0d cycles from a clean lane's", smp_edges, ends_done.size(), worst);
    check_drops();
  endtask

  // Run dispatch

  initial begin
    smp_edges = 0;
    reset_acted = 1'b0;
    smp_rst_n = 1'b1;
    in_reset = 1'b1;
    release_edge = -100;
    test_mode = 1'b1;
    scan_en = 1'b0;
    cfg_presented = 1'b0;
    last_commit_edge = -10;
    cfg_ready_last = 1'b0;
    cfg_gap = 0;
    reset_request = 0;
    bist_request = 1'b0;
    frame_request = 1'b0;
    freq_request = '0;
    rpt_count = 0;
    reports_seen = 0;
    trk_seen_count = 0;
    bist_busy_last = 1'b0;
    bist_runs = 0;
    bist_started_pending = 1'b0;
    bist_align = 1'b0;
    lane0_burst_start = 1'b0;
    bist_taken_edge = 0;
    strobe_frame_last = 1'b0;
    strobe_freq_last = '0;
    noise_span = 0;
    pen_down = 1'b1;
    ref_epoch = 0;
    code_written = 1;
    latest_known = 1'b1;
    for (int b = 0; b < BINS; b++) begin
      theta[b] = '0;
      freq[b] = '0;
      latest_rank0[b] = 0;
      frame_freq[b] = '0;
      frame_phase[b] = '0;
      freq_word[b] = '0;
      strobe_freq_word[b] = '0;
      strobe_phase_word[b] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_stream[l] = 1'b0;
      lane_shuffle[l] = 1'b0;
      bist_samples[l] = 0;
      ref_code[l] = 1;
    end
    for (int j = 0; j < 8; j++) base_stage[j] = 0;
    build_table();

    // drop the reset pin in test mode
    // A reset that starts low gives no falling edge in two-state simulation,
    // and a flop on a gated clock sees no clock edge in reset, so it would keep
    // its start value. Test mode takes the pin straight to every flop, and ends
    // before the first clock edge.
    #0.01;
    smp_rst_n = 1'b0;
    #0.01;
    test_mode = 1'b0;

    read_run_options();
    case_armed = 1'b0;
    case_active = 1'b0;
    case_base = 0;
    monitor_paused = 1'b0;
    own_checks = 1'b0;

    // The workload holds the words between strobes, as the top's repeater does,
    // because its activity gives the partition's power.
    osc_hold = (test_name == "workload");
    $display("prx_part_tb: run %s, seed %0d, clk_smp %.4f ns", test_name, seed, smp_period);

    case (test_name)
      "workload", "skew", "bursts", "baseline", "bist", "resets", "window", "osc": begin
        play_case({"part_", test_name});
        cycle_limit = smp_edges + 60000;
      end
      default: ;
    endcase
    case (test_name)
      "workload": run_workload();
      "skew": run_skew();
      "bursts": run_bursts();
      "baseline": run_baseline();
      "bist": run_bist();
      "resets": run_resets();
      "window": begin
        cycle_limit = smp_edges + 90000;
        run_window();
      end
      "osc": run_osc();
      "testmode": run_testmode();
      "storm": run_storm();
      "wrong_index": run_wrong_index();
      "wrong_pattern": run_wrong_pattern();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_verdict();
      end
    endcase
    finish_run();
  end

endmodule
