// Strongest tracked vector per bin

module prx_track_select
  import prx_pkg::*;
(
  input  logic clk,

  // held partition vectors, stable from the window event until the next window
  input  logic [PARTS-1:0][BINS*ACC_W-1:0]   held_i,
  input  logic [PARTS-1:0][BINS*ACC_W-1:0]   held_q,
  input  logic [PARTS-1:0][BINS*INDEX_W-1:0] held_electrode,
  input  logic [PARTS-1:0][2:0]              held_window,
  input  logic [PARTS-1:0]                   held_restart,

  input  logic magnitude_load,
  input  logic select_load,

  // selected vector, pre-rotated into the right half-plane
  output logic [BINS-1:0][ACC_W+2:0]   cordic_i,
  output logic [BINS-1:0][ACC_W+2:0]   cordic_q,
  output logic [BINS-1:0][ANGLE_W-1:0] cordic_z,

  // window record of the selected partition
  output logic [BINS-1:0][1:0]         selected_part,
  output logic [BINS-1:0][INDEX_W-1:0] selected_electrode,
  output logic [BINS-1:0][MAG_W-1:0]   selected_magnitude,
  output logic [2:0]                   window_code,
  output logic                         window_restart
);

  logic [BINS-1:0][PARTS-1:0][MAG_W-1:0] magnitude;

  // form max + 3/8 min per bin and partition
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin_magnitude
    for (genvar part = 0; part < PARTS; part++) begin : g_part
      logic signed [ACC_W-1:0] value_i;
      logic signed [ACC_W-1:0] value_q;
      logic [ACC_W-1:0]        abs_i;
      logic [ACC_W-1:0]        abs_q;
      logic [ACC_W-1:0]        larger;
      logic [ACC_W-1:0]        smaller;
      logic [MAG_W-1:0]        magnitude_next;

      assign value_i = held_i[part][ACC_W*bin +: ACC_W];
      assign value_q = held_q[part][ACC_W*bin +: ACC_W];
      assign abs_i = value_i[ACC_W-1] ? ACC_W'(-value_i) : ACC_W'(value_i);
      assign abs_q = value_q[ACC_W-1] ? ACC_W'(-value_q) : ACC_W'(value_q);
      assign larger = (abs_i >= abs_q) ? abs_i : abs_q;
      assign smaller = (abs_i >= abs_q) ? abs_q : abs_i;

      assign magnitude_next = MAG_W'(larger + (({1'b0, smaller, 1'b0} + {2'b00, smaller}) >> 3));

      always_ff @(posedge clk) begin
        if (magnitude_load) begin
          magnitude[bin][part] <= magnitude_next;
        end
      end
    end
  end

  // pick the strongest partition, ties to the lower one
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin_select
    logic [PARTS-1:0]        winner;
    logic [1:0]              winner_index;
    logic [ACC_W-1:0]        chosen_i;
    logic [ACC_W-1:0]        chosen_q;
    logic [INDEX_W-1:0]      chosen_electrode;
    logic                    negate;

    always_comb begin
      for (int part = 0; part < PARTS; part++) begin
        winner[part] = 1'b1;
        for (int other = 0; other < PARTS; other++) begin
          if (other < part) begin
            winner[part] &= magnitude[bin][part] > magnitude[bin][other];
          end else if (other > part) begin
            winner[part] &= magnitude[bin][part] >= magnitude[bin][other];
          end
        end
      end
    end

    always_comb begin
      winner_index = '0;
      chosen_i = '0;
      chosen_q = '0;
      chosen_electrode = '0;
      for (int part = 0; part < PARTS; part++) begin
        if (winner[part]) begin
          winner_index |= 2'(part);
          chosen_i |= held_i[part][ACC_W*bin +: ACC_W];
          chosen_q |= held_q[part][ACC_W*bin +: ACC_W];
          chosen_electrode |= held_electrode[part][INDEX_W*bin +: INDEX_W];
        end
      end
    end

    assign negate = chosen_i[ACC_W-1];

    always_ff @(posedge clk) begin
      if (select_load) begin
        cordic_i[bin] <= negate ? -(ACC_W+3)'($signed(chosen_i)) : (ACC_W+3)'($signed(chosen_i));
        cordic_q[bin] <= negate ? -(ACC_W+3)'($signed(chosen_q)) : (ACC_W+3)'($signed(chosen_q));
        cordic_z[bin] <= negate ? 16'h8000 : 16'h0000;
        selected_part[bin] <= winner_index;
        selected_electrode[bin] <= chosen_electrode;
      end
    end

    assign selected_magnitude[bin] = magnitude[bin][selected_part[bin]];
  end

  // Every partition takes a new length at the same window, so partition 0
  // gives the code. A window marked restart by any partition, or whose codes
  // disagree, is marked.
  logic codes_differ;

  always_comb begin
    codes_differ = 1'b0;
    for (int part = 1; part < PARTS; part++) begin
      codes_differ |= held_window[part] != held_window[0];
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      window_code <= held_window[0];
      window_restart <= (|held_restart) || codes_differ;
    end
  end

endmodule
