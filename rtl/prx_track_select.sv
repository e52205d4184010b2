// Strongest tracked vector per bin

module prx_track_select
  import prx_pkg::*;
(
  input  logic clk,
  input  logic test_enable,

  // held partition vectors, stable in the cycle after the window event
  input  logic [PARTS-1:0][BINS*ACC_W-1:0]   held_i,
  input  logic [PARTS-1:0][BINS*ACC_W-1:0]   held_q,
  input  logic [PARTS-1:0][BINS*INDEX_W-1:0] held_electrode,
  input  logic [PARTS-1:0][BINS*MAG_W-1:0]   held_magnitude,
  input  logic [PARTS-1:0][2:0]              held_window,
  input  logic [PARTS-1:0]                   held_restart,

  input  logic select_load,

  // Selected vector, pre-rotated into the right half-plane, for the CORDIC
  // load. I is then 0 to 2^23 and Q -2^23 to 2^23.
  output logic [BINS-1:0][ACC_W-1:0]   cordic_i,
  output logic [BINS-1:0][ACC_W:0]     cordic_q,
  output logic [BINS-1:0][ANGLE_W-1:0] cordic_z,

  // window record of the selected partition
  output logic [BINS-1:0][1:0]         selected_part,
  output logic [BINS-1:0][INDEX_W-1:0] selected_electrode,
  output logic [BINS-1:0][MAG_W-1:0]   selected_magnitude,
  output logic [2:0]                   window_code,
  output logic                         window_restart
);

  logic                         record_clk;
  logic [BINS-1:0][1:0]         winner_index;
  logic [BINS-1:0][INDEX_W-1:0] winner_electrode;
  logic [BINS-1:0][MAG_W-1:0]   winner_magnitude;
  logic                         codes_differ;

  // pick the strongest partition, ties to the lower one
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic [PARTS-1:0][MAG_W-1:0] magnitude;
    logic [PARTS-1:0][PARTS-1:0] beats;
    logic [PARTS-1:0]            winner;
    logic [ACC_W-1:0]            chosen_i;
    logic [ACC_W-1:0]            chosen_q;
    logic                        negate;

    for (genvar part = 0; part < PARTS; part++) begin : g_part
      assign magnitude[part] = held_magnitude[part][MAG_W*bin +: MAG_W];
    end

    // One comparator per pair: the lower partition wins when it is not smaller.
    always_comb begin
      beats = '0;
      for (int low = 0; low < PARTS; low++) begin
        for (int high = low + 1; high < PARTS; high++) begin
          beats[low][high] = magnitude[low] >= magnitude[high];
          beats[high][low] = !beats[low][high];
        end
      end
      for (int part = 0; part < PARTS; part++) begin
        winner[part] = 1'b1;
        for (int other = 0; other < PARTS; other++) begin
          if (other != part) begin
            winner[part] &= beats[part][other];
          end
        end
      end
    end

    always_comb begin
      winner_index[bin] = '0;
      winner_electrode[bin] = '0;
      winner_magnitude[bin] = '0;
      chosen_i = '0;
      chosen_q = '0;
      for (int part = 0; part < PARTS; part++) begin
        if (winner[part]) begin
          winner_index[bin] |= 2'(part);
          winner_electrode[bin] |= held_electrode[part][INDEX_W*bin +: INDEX_W];
          winner_magnitude[bin] |= magnitude[part];
          chosen_i |= held_i[part][ACC_W*bin +: ACC_W];
          chosen_q |= held_q[part][ACC_W*bin +: ACC_W];
        end
      end
    end

    // rotate by half a turn when I < 0
    assign negate = chosen_i[ACC_W-1];
    assign cordic_i[bin] = negate ? -chosen_i : chosen_i;
    assign cordic_q[bin] = negate ? -(ACC_W+1)'($signed(chosen_q)) : (ACC_W+1)'($signed(chosen_q));
    assign cordic_z[bin] = negate ? 16'h8000 : 16'h0000;
  end

  // Every partition takes a new length at the same window, so partition 0
  // gives the code. A window marked restart by any partition, or whose codes
  // disagree, is marked.
  always_comb begin
    codes_differ = 1'b0;
    for (int part = 1; part < PARTS; part++) begin
      codes_differ |= held_window[part] != held_window[0];
    end
  end

  // record of the window, held until the next window event
  prx_clock_gate u_record_gate (
    .clk(clk),
    .enable(select_load),
    .test_enable(test_enable),
    .gclk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    selected_part <= winner_index;
    selected_electrode <= winner_electrode;
    selected_magnitude <= winner_magnitude;
    window_code <= held_window[0];
    window_restart <= (|held_restart) || codes_differ;
  end

endmodule
