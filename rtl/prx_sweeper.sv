// Fresh electrode sweeper

module prx_sweeper
  import prx_pkg::*;
#(
  parameter int BUSY = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [ELECTRODES-1:0] fresh,
  input  logic [BUSY-1:0] busy_valid,
  input  logic [BUSY-1:0][INDEX_W-1:0] busy_electrode,
  output logic ready,
  output logic [INDEX_W-1:0] electrode
);

  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = ELECTRODES / GROUPS;
  localparam int GROUP_W = $clog2(GROUP_SIZE);
  localparam int SELECT_W = $clog2(GROUPS);

  logic [ELECTRODES-1:0] busy_mask;
  logic [ELECTRODES-1:0] candidate_mask;
  logic [ELECTRODES-1:0] eligible;
  logic [ELECTRODES-1:0] search;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][GROUP_W-1:0] group_first;
  logic [SELECT_W-1:0] group_select;
  logic search_any;
  logic [INDEX_W-1:0] search_first;
  logic candidate_valid;

  // mark busy electrodes
  always_comb begin
    busy_mask = '0;
    for (int i = 0; i < BUSY; i++) begin
      if (busy_valid[i]) begin
        busy_mask[busy_electrode[i]] = 1'b1;
      end
    end
  end

  always_comb begin
    candidate_mask = '0;
    candidate_mask[electrode] = candidate_valid;
  end

  // The candidate is chosen two cycles ahead, and the two latest candidates
  // are left out, so consecutive cycles offer different electrodes and a
  // swept electrode is never offered again before its fresh bit is clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= fresh & ~busy_mask & ~candidate_mask;
    end
  end

  assign search = eligible & ~candidate_mask;

  // find the lowest candidate in two levels
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |search[g*GROUP_SIZE +: GROUP_SIZE];
      group_first[g] = '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (search[g*GROUP_SIZE + i]) begin
          group_first[g] = GROUP_W'(i);
        end
      end
    end
    group_select = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_select = SELECT_W'(g);
      end
    end
    search_any = |group_any;
    search_first = {group_select, group_first[group_select]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      electrode <= '0;
    end else begin
      candidate_valid <= search_any;
      electrode <= search_first;
    end
  end

  assign ready = candidate_valid;

endmodule
