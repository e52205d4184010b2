// Oscillator repeater of one partition

module prx_osc_repeater
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic                         frame_launch,
  input  logic [BINS-1:0]              correction,
  input  logic [BINS-1:0][FREQ_W-1:0]  nco_freq,
  input  logic [BINS-1:0][PHASE_W-1:0] nco_phase,

  output logic [BINS*FREQ_W-1:0]  osc_freq,
  output logic [BINS*PHASE_W-1:0] osc_phase,
  output logic                    osc_load_frame,
  output logic [BINS-1:0]         osc_load_freq
);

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

  // words, qualified by the strobes
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    always_ff @(posedge clk) begin
      if (frame_launch || correction[bin]) begin
        osc_freq[FREQ_W*bin +: FREQ_W] <= nco_freq[bin];
      end
      if (frame_launch) begin
        osc_phase[PHASE_W*bin +: PHASE_W] <= nco_phase[bin];
      end
    end
  end

endmodule
