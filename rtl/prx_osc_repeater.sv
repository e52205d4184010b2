// Oscillator repeater of one partition

module prx_osc_repeater
  import prx_pkg::*;
#(
  parameter int GROUP_BINS = 2
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // first and second cycle of a frame launch, and the corrections
  input  logic [1:0]                           frame_launch,
  input  logic [BINS-1:0]                      correction,
  input  logic [GROUP_BINS-1:0][FREQ_W-1:0]    send_freq,
  input  logic [GROUP_BINS-1:0][PHASE_W-1:0]   send_phase,

  output logic [BINS*FREQ_W-1:0]  osc_freq,
  output logic [BINS*PHASE_W-1:0] osc_phase,
  output logic                    osc_load_frame,
  output logic [BINS-1:0]         osc_load_freq
);

  // strobes, the frame load once both groups are in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      osc_load_frame <= 1'b0;
      osc_load_freq <= '0;
    end else begin
      osc_load_frame <= frame_launch[1];
      osc_load_freq <= correction;
    end
  end

  // words, clocked only with their strobes
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    localparam int GROUP = bin / GROUP_BINS;
    localparam int SLOT = bin % GROUP_BINS;

    logic               phase_clk;
    logic               freq_clk;
    logic [PHASE_W-1:0] phase_reg;
    logic [FREQ_W-1:0]  freq_reg;

    prx_clock_gate u_phase_gate (
      .clk(clk),
      .enable(frame_launch[GROUP]),
      .test_enable(test_enable),
      .gclk(phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      phase_reg <= send_phase[SLOT];
    end

    prx_clock_gate u_freq_gate (
      .clk(clk),
      .enable(frame_launch[GROUP] | correction[bin]),
      .test_enable(test_enable),
      .gclk(freq_clk)
    );

    always_ff @(posedge freq_clk) begin
      freq_reg <= send_freq[SLOT];
    end

    assign osc_phase[PHASE_W*bin +: PHASE_W] = phase_reg;
    assign osc_freq[FREQ_W*bin +: FREQ_W] = freq_reg;
  end

endmodule
