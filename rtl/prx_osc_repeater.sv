// Oscillator repeater of one partition

module prx_osc_repeater
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic                         frame_launch,
  input  logic [BINS-1:0]              correction,
  input  logic [BINS-1:0][FREQ_W-1:0]  nco_freq,
  input  logic [BINS-1:0][PHASE_W-1:0] nco_phase,

  output logic [BINS*FREQ_W-1:0]  osc_freq,
  output logic [BINS*PHASE_W-1:0] osc_phase,
  output logic                    osc_load_frame,
  output logic [BINS-1:0]         osc_load_freq
);

  logic phase_clk;

  // strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      osc_load_frame <= 1'b0;
      osc_load_freq <= '0;
    end else begin
      osc_load_frame <= frame_launch;
      osc_load_freq <= correction;
    end
  end

  // words, clocked only with their strobes
  prx_clock_gate u_phase_gate (
    .clk(clk),
    .enable(frame_launch),
    .test_enable(test_enable),
    .gclk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    osc_phase <= nco_phase;
  end

  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic              freq_clk;
    logic [FREQ_W-1:0] freq_reg;

    prx_clock_gate u_freq_gate (
      .clk(clk),
      .enable(frame_launch | correction[bin]),
      .test_enable(test_enable),
      .gclk(freq_clk)
    );

    always_ff @(posedge freq_clk) begin
      freq_reg <= nco_freq[bin];
    end

    assign osc_freq[FREQ_W*bin +: FREQ_W] = freq_reg;
  end

endmodule
