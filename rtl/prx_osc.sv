// Oscillator registers and LO generation

module prx_osc
  import prx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  // loads from the partition input registers
  input  logic [BINS-1:0][FREQ_W-1:0]    freq_word,
  input  logic [BINS-1:0][PHASE_W-1:0]   phase_word,
  input  logic                           load_frame,
  input  logic [BINS-1:0]                load_freq,
  output logic [BINS-1:0]                freq_ack,

  // LO values of the phase held in the next cycle
  output logic [BINS-1:0]                sine_sign,
  output logic [BINS-1:0][LO_W-2:0]      sine_magnitude,
  output logic [BINS-1:0]                cosine_sign,
  output logic [BINS-1:0][LO_W-2:0]      cosine_magnitude
);

  localparam int INDEX_LSB = PHASE_W - TABLE_BITS - 2;

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic                  freq_load;
    logic                  freq_clk;
    logic [FREQ_W-1:0]     freq_q;
    logic [PHASE_W-1:0]    ahead_q;
    logic [PHASE_W-1:0]    ahead_base;
    logic [FREQ_W-1:0]     ahead_step;
    logic [TABLE_BITS+1:0] phase_now;
    logic [1:0]            quadrant;
    logic [TABLE_BITS-1:0] position;
    logic [TABLE_BITS-1:0] sine_index;
    logic [TABLE_BITS-1:0] cosine_index;
    logic [LO_W-2:0]       sine_value;
    logic [LO_W-2:0]       cosine_value;

    assign freq_load = load_frame | load_freq[b];

    // gate the frequency register on its loads
    prx_clock_gate u_freq_gate (
      .clk(clk),
      .enable(freq_load),
      .test_enable(test_enable),
      .gclk(freq_clk)
    );

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_q <= '0;
      end else begin
        freq_q <= freq_word[b];
      end
    end

    // The accumulator runs one step ahead of the phase (it holds phase plus
    // frequency word), so the table lookup can finish a cycle before its sample.
    assign ahead_base = load_frame ? phase_word[b] : ahead_q;
    assign ahead_step = freq_load ? freq_word[b] : freq_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_q <= '0;
      end else begin
        ahead_q <= ahead_base + ahead_step;
      end
    end

    // acknowledge a loop correction with the load
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_ack[b] <= 1'b0;
      end else begin
        freq_ack[b] <= load_freq[b];
      end
    end

    // fold the phase into the quarter wave
    assign phase_now = load_frame ? phase_word[b][PHASE_W-1:INDEX_LSB] : ahead_q[PHASE_W-1:INDEX_LSB];
    assign quadrant = phase_now[TABLE_BITS+1:TABLE_BITS];
    assign position = phase_now[TABLE_BITS-1:0];
    assign sine_index = quadrant[0] ? ~position : position;
    assign cosine_index = quadrant[0] ? position : ~position;

    prx_lo_table u_sine_table (
      .index(sine_index),
      .magnitude(sine_value)
    );

    prx_lo_table u_cosine_table (
      .index(cosine_index),
      .magnitude(cosine_value)
    );

    // register the LO values
    always_ff @(posedge clk) begin
      sine_sign[b] <= quadrant[1];
      sine_magnitude[b] <= sine_value;
      cosine_sign[b] <= quadrant[1] ^ quadrant[0];
      cosine_magnitude[b] <= cosine_value;
    end
  end

endmodule
