// Sorted top four of one bin

module prx_top_four
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic insert,
  input  logic [MAG_W-1:0] magnitude,
  input  logic [INDEX_W-1:0] electrode,
  output logic [RANKS-1:0][MAG_W-1:0] rank_magnitude,
  output logic [RANKS-1:0][INDEX_W-1:0] rank_electrode
);

  logic [RANKS-1:0] filled;
  logic [RANKS-1:0] above;

  // compare against every rank
  // The inverted index in the low bits of the key sends a tie to the lower
  // electrode. Ranks are sorted, so the above bits form a thermometer.
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      above[r] = ~filled[r] | ({magnitude, ~electrode} > {rank_magnitude[r], ~rank_electrode[r]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (clear) begin
      filled <= '0;
    end else if (insert) begin
      filled <= {filled[RANKS-2:0], 1'b1};
    end
  end

  // shift the lower ranks down
  always_ff @(posedge clk) begin
    if (insert) begin
      if (above[0]) begin
        rank_magnitude[0] <= magnitude;
        rank_electrode[0] <= electrode;
      end
      for (int r = 1; r < RANKS; r++) begin
        if (above[r-1]) begin
          rank_magnitude[r] <= rank_magnitude[r-1];
          rank_electrode[r] <= rank_electrode[r-1];
        end else if (above[r]) begin
          rank_magnitude[r] <= magnitude;
          rank_electrode[r] <= electrode;
        end
      end
    end
  end

endmodule
