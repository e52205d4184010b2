// Window close magnitudes

module prx_close
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic dump_valid,
  input  logic [INDEX_W-1:0] dump_electrode,
  input  logic [2*BINS*ACC_W-1:0] total,
  input  logic [2*BINS*BASE_W-1:0] baseline,
  output logic mag_valid,
  output logic [INDEX_W-1:0] mag_electrode,
  output logic [BINS-1:0][MAG_W-1:0] magnitude
);

  localparam int VALUES = 2 * BINS;
  localparam int HIGH_W = ACC_W - BASE_SHIFT + 1;
  localparam int TRIPLE_W = MAG_W + 2;

  logic [VALUES-1:0][HIGH_W-1:0] high;
  logic [VALUES-1:0][ACC_W-BASE_SHIFT-1:0] high_clamped;
  logic [VALUES-1:0][ACC_W-1:0] clamped;
  logic [VALUES-1:0][MAG_W-1:0] absolute;
  logic [VALUES-1:0][MAG_W-1:0] level;
  logic [BINS-1:0] in_phase_larger;
  logic [BINS-1:0][MAG_W-1:0] larger;
  logic [BINS-1:0][MAG_W-1:0] smaller;
  logic [BINS-1:0][MAG_W-1:0] larger_hold;
  logic [BINS-1:0][TRIPLE_W-1:0] triple;
  logic [5:1] valid;
  logic [5:1][INDEX_W-1:0] electrode;

  // subtract the baseline and saturate
  // The baseline is scaled by 2^8, so only the upper 16 bits of the total
  // take part in the subtraction, and a clamp sets the low 8 bits as well.
  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      high[k] = {total[k*ACC_W+ACC_W-1], total[k*ACC_W+BASE_SHIFT +: ACC_W-BASE_SHIFT]}
              - {baseline[k*BASE_W+BASE_W-1], baseline[k*BASE_W +: BASE_W]};
      high_clamped[k] = {high[k][HIGH_W-1], {(HIGH_W-2){~high[k][HIGH_W-1]}}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < VALUES; k++) begin
      if (high[k][HIGH_W-1] != high[k][HIGH_W-2]) begin
        clamped[k] <= {high_clamped[k], {BASE_SHIFT{~high[k][HIGH_W-1]}}};
      end else begin
        clamped[k] <= {high[k][HIGH_W-2:0], total[k*ACC_W +: BASE_SHIFT]};
      end
    end
  end

  // take the absolute value
  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      if (clamped[k][ACC_W-1]) begin
        absolute[k] = MAG_W'(-clamped[k]);
      end else begin
        absolute[k] = clamped[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    level <= absolute;
  end

  // order I and Q of each bin
  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      in_phase_larger[b] = level[2*b] >= level[2*b+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      larger[b] <= in_phase_larger[b] ? level[2*b] : level[2*b+1];
      smaller[b] <= in_phase_larger[b] ? level[2*b+1] : level[2*b];
    end
  end

  // form three times the smaller value
  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      triple[b] <= {smaller[b], 1'b0} + {2'b00, smaller[b]};
      larger_hold[b] <= larger[b];
    end
  end

  // add three eighths of the smaller value
  // The sum is below 1.375 * 2^23, so it fits 24 bits without a check.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      magnitude[b] <= larger_hold[b] + MAG_W'(triple[b][TRIPLE_W-1:3]);
    end
  end

  // carry the dump through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], dump_valid};
    end
  end

  always_ff @(posedge clk) begin
    electrode <= {electrode[4:1], dump_electrode};
  end

  assign mag_valid = valid[5];
  assign mag_electrode = electrode[5];

endmodule
