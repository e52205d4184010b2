// Window report

module prx_report
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic mag_valid,
  input  logic [INDEX_W-1:0] mag_electrode,
  input  logic [BINS-1:0][MAG_W-1:0] magnitude,
  output logic report_done,
  output logic [BINS-1:0][INDEX_W-1:0] report_rank0,
  output logic rpt_valid,
  output logic [3:0] rpt_beat,
  output logic [29:0] rpt_data,
  output logic discard_pending,
  output logic window_end
);

  localparam int BEATS = BINS * RANKS;
  localparam int COUNT_W = $clog2(ELECTRODES);

  logic [COUNT_W-1:0] dump_count;
  logic last_dump;
  logic insert;
  logic clear;
  logic sending;
  logic [3:0] beat;
  logic final_beat;
  logic [BINS-1:0][RANKS-1:0][MAG_W-1:0] rank_magnitude;
  logic [BINS-1:0][RANKS-1:0][INDEX_W-1:0] rank_electrode;

  // count the dumps of the window
  assign last_dump = mag_valid & (dump_count == COUNT_W'(ELECTRODES - 1));
  assign insert = mag_valid & ~discard_pending;
  assign final_beat = sending & (beat == 4'(BEATS - 1));
  assign clear = final_beat | restart;
  assign window_end = final_beat | (last_dump & discard_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_count <= '0;
      discard_pending <= 1'b1;
    end else if (restart) begin
      dump_count <= '0;
      discard_pending <= 1'b1;
    end else begin
      if (mag_valid) begin
        dump_count <= dump_count + 1'b1;
      end
      if (last_dump) begin
        discard_pending <= 1'b0;
      end
    end
  end

  // rank each bin
  for (genvar b = 0; b < BINS; b++) begin : g_bin
    prx_top_four u_top_four (
      .clk(clk),
      .rst_n(rst_n),
      .clear(clear),
      .insert(insert),
      .magnitude(magnitude[b]),
      .electrode(mag_electrode),
      .rank_magnitude(rank_magnitude[b]),
      .rank_electrode(rank_electrode[b])
    );
  end

  // send the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= '0;
    end else if (restart) begin
      sending <= 1'b0;
      beat <= '0;
    end else if (last_dump && !discard_pending) begin
      sending <= 1'b1;
      beat <= '0;
    end else if (sending) begin
      sending <= ~final_beat;
      beat <= beat + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_beat <= '0;
      rpt_data <= '0;
      report_done <= 1'b0;
      report_rank0 <= '0;
    end else begin
      rpt_valid <= sending;
      report_done <= final_beat;
      if (sending) begin
        rpt_beat <= beat;
        rpt_data <= {rank_electrode[beat[3:2]][beat[1:0]], rank_magnitude[beat[3:2]][beat[1:0]]};
      end
      if (final_beat) begin
        for (int b = 0; b < BINS; b++) begin
          report_rank0[b] <= rank_electrode[b][0];
        end
      end
    end
  end

  // check the spacing of window closes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sending && mag_valid))
        else $error("dump of the next window arrived while the report is sent");
    end
  end

endmodule
