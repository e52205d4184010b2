// NCO bank and frame count

module prx_nco_bank
  import prx_pkg::*;
#(
  parameter int GROUP_BINS = 2
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic       window_event,
  input  logic       frame_restart,
  input  logic [1:0] frame_length_m1,

  // oscillator writes from the registers
  input  logic [BINS-1:0] osc_freq_write,
  input  logic [BINS-1:0] osc_phase_write,
  input  logic [31:0]     osc_write_data,

  // loop corrections, and the repeaters' strobes of the corrected words
  input  logic [BINS-1:0]             loop_load,
  input  logic [BINS-1:0][FREQ_W-1:0] loop_freq,
  input  logic [BINS-1:0]             correction,

  // frame position of the window that this event closes
  output logic       frame_start,
  output logic [1:0] frame_slot,
  output logic [1:0] frame_windows_m1,
  output logic [1:0] frame_launch,

  // writes applied at this frame start, for the loop integrators
  output logic [BINS-1:0]             osc_written,
  output logic [BINS-1:0][FREQ_W-1:0] osc_written_freq,

  // master words, and the words of one group of bins towards the repeaters
  output logic [BINS-1:0][FREQ_W-1:0]        nco_freq,
  output logic [GROUP_BINS-1:0][FREQ_W-1:0]  send_freq,
  output logic [GROUP_BINS-1:0][PHASE_W-1:0] send_phase,
  output logic [BINS-1:0][31:0]              osc_phase_written
);

  logic       frame_boundary;
  logic [1:0] slot;
  logic [1:0] windows_m1;

  logic [BINS-1:0]              freq_pending;
  logic [BINS-1:0]              phase_pending;
  logic [BINS-1:0][FREQ_W-1:0]  freq_written;
  logic [BINS-1:0][PHASE_W-1:0] nco_phase;
  logic                         send_late;

  // count windows into frames of F, taking F for the next frame at each boundary
  assign frame_start = window_event && slot == 2'd0;
  assign frame_boundary = window_event && slot == windows_m1;
  assign frame_slot = slot;
  assign frame_windows_m1 = windows_m1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      windows_m1 <= '0;
      frame_launch <= '0;
    end else begin
      frame_launch <= {frame_launch[0], frame_boundary};
      if (frame_restart) begin
        slot <= '0;
        windows_m1 <= frame_length_m1;
      end else if (frame_boundary) begin
        slot <= '0;
        windows_m1 <= frame_length_m1;
      end else if (window_event) begin
        slot <= slot + 2'd1;
      end
    end
  end

  // hold writes until the next frame boundary, a later write replacing an earlier one
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic               freq_clk;
    logic               phase_clk;
    logic               word_clk;
    logic [FREQ_W-1:0]  written_freq_reg;
    logic [PHASE_W-1:0] written_phase_reg;
    logic [FREQ_W-1:0]  word_reg;
    logic               apply_freq;
    logic               apply_phase;
    logic [FREQ_W-1:0]  freq_next;
    logic [PHASE_W-1:0] phase_base;
    logic [PHASE_W-1:0] phase_less;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_pending[bin] <= 1'b0;
        phase_pending[bin] <= 1'b0;
      end else begin
        if (osc_freq_write[bin]) begin
          freq_pending[bin] <= 1'b1;
        end else if (frame_boundary) begin
          freq_pending[bin] <= 1'b0;
        end
        if (osc_phase_write[bin]) begin
          phase_pending[bin] <= 1'b1;
        end else if (frame_boundary) begin
          phase_pending[bin] <= 1'b0;
        end
      end
    end

    // written words, clocked only by their writes
    prx_clock_gate u_freq_gate (
      .clk(clk),
      .enable(osc_freq_write[bin]),
      .test_enable(test_enable),
      .gclk(freq_clk)
    );

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        written_freq_reg <= '0;
      end else begin
        written_freq_reg <= osc_write_data;
      end
    end

    assign freq_written[bin] = written_freq_reg;

    prx_clock_gate u_phase_gate (
      .clk(clk),
      .enable(osc_phase_write[bin]),
      .test_enable(test_enable),
      .gclk(phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        written_phase_reg <= '0;
      end else begin
        written_phase_reg <= osc_write_data;
      end
    end

    assign osc_phase_written[bin] = written_phase_reg;

    assign osc_written[bin] = frame_boundary && (freq_pending[bin] || phase_pending[bin]);
    assign osc_written_freq[bin] = freq_next;

    // The phase register runs OSC_LATENCY cycles ahead of the partitions and is
    // sent unchanged at a frame boundary. A write there moves it to the NCO
    // phase plus three new words: the written phase, or the running phase with
    // three cycles of the new word in place of the old. Without a write the sum
    // reduces to phase + word.
    assign apply_freq = frame_boundary && freq_pending[bin];
    assign apply_phase = frame_boundary && phase_pending[bin];
    assign freq_next = apply_freq ? freq_written[bin] : nco_freq[bin];
    assign phase_base = apply_phase ? osc_phase_written[bin] : nco_phase[bin];
    assign phase_less = apply_phase ? '0 : ~{nco_freq[bin][FREQ_W-2:0], 1'b0};

    // frequency word, loaded by a loop correction or a written word
    prx_clock_gate u_word_gate (
      .clk(clk),
      .enable(loop_load[bin] | apply_freq),
      .test_enable(test_enable),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_reg <= '0;
      end else if (loop_load[bin]) begin
        word_reg <= loop_freq[bin];
      end else begin
        word_reg <= freq_written[bin];
      end
    end

    assign nco_freq[bin] = word_reg;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        nco_phase[bin] <= '0;
      end else begin
        nco_phase[bin] <= phase_base + phase_less + freq_next + {freq_next[FREQ_W-2:0], 1'b0}
                          + PHASE_W'(!apply_phase);
      end
    end
  end

  // Send bins 0 and 1 in the first cycle of a frame launch and bins 2 and 3
  // in the second, and each corrected word in the cycle of its strobe, where
  // the two groups never meet. The repeaters take the second group one cycle
  // later, so the partitions load every word one cycle later than the phase
  // register is ahead, and the first group's phase carries one more word.
  assign send_late = frame_launch[1] || (|correction[BINS-1:GROUP_BINS]);

  for (genvar bin = 0; bin < GROUP_BINS; bin++) begin : g_send
    assign send_freq[bin] = send_late ? nco_freq[GROUP_BINS+bin] : nco_freq[bin];
    assign send_phase[bin] = send_late ? nco_phase[GROUP_BINS+bin] : nco_phase[bin] + nco_freq[bin];
  end

endmodule
