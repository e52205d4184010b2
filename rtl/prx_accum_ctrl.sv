// Accumulator control

module prx_accum_ctrl
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic bist_start,
  input  logic restart,
  input  logic window_end,

  // burst events
  input  logic [LANES-1:0] burst_valid,
  input  logic [LANES-1:0] burst_keep,
  input  logic [LANES-1:0] burst_last,
  input  logic [LANES-1:0][INDEX_W-1:0] burst_electrode,
  input  logic [LANES-1:0][2*BINS-1:0][BURST_W-1:0] burst_sum,
  input  logic [LANES-1:0] lane_active,
  input  logic [LANES-1:0][INDEX_W-1:0] lane_electrode,

  // baseline commit
  input  logic base_commit_valid,
  output logic base_commit_ready,
  input  logic [INDEX_W-1:0] base_commit_electrode,
  input  logic [2*BINS*BASE_W-1:0] base_commit_data,

  // accumulator macros
  output logic acc_men,
  output logic acc_wen,
  output logic [INDEX_W-1:0] acc_addr,
  output logic [2*BINS*ACC_W-1:0] acc_wdata,
  input  logic [2*BINS*ACC_W-1:0] acc_rdata,

  // baseline macros
  output logic base_men,
  output logic base_wen,
  output logic [INDEX_W-1:0] base_addr,
  output logic [2*BINS*BASE_W-1:0] base_wdata,

  // dumps to the close pipeline
  output logic dump_valid,
  output logic [INDEX_W-1:0] dump_electrode,
  output logic idle
);

  localparam int VALUES = 2 * BINS;
  localparam int CONTRIB_W = BURST_W - BURST_SHIFT;
  localparam int SUM_W = ACC_W + 1;

  function automatic logic [ELECTRODES-1:0] owned_mask(input int lane);
    logic [ELECTRODES-1:0] mask;
    mask = '0;
    for (int e = 0; e < ELECTRODES; e++) begin
      if (e / LANE_ELECTRODES == lane) begin
        mask[e] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [ACC_W-1:0] saturate(input logic [SUM_W-1:0] value);
    if (value[SUM_W-1] != value[SUM_W-2]) begin
      return {value[SUM_W-1], {(ACC_W-1){~value[SUM_W-1]}}};
    end
    return value[ACC_W-1:0];
  endfunction

  logic [LANES-1:0] take;
  logic [LANES-1:0] pend_valid;
  logic [LANES-1:0] pend_keep;
  logic [LANES-1:0] pend_last;
  logic [LANES-1:0][INDEX_W-1:0] pend_electrode;
  logic [LANES-1:0][VALUES-1:0][CONTRIB_W-1:0] pend_contrib;
  logic [LANES-1:0] request;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] issue;
  logic [LANES-1:0] lane_fresh;
  logic sweep_ready;
  logic [INDEX_W-1:0] sweep_electrode;
  logic sweep_grant;
  logic read;
  logic read_dump;
  logic [INDEX_W-1:0] read_addr;
  logic [ELECTRODES-1:0] fresh;
  logic [ELECTRODES-1:0] fresh_set;
  logic [ELECTRODES-1:0] fresh_clear;
  logic [ELECTRODES-1:0] fresh_next;
  logic [LANES-1:0] close_request;
  logic [LANES-1:0] close_wait_q;
  logic [LANES-1:0] close_apply;
  logic [LANES-1:0] report_owed_q;
  logic [LANES-1:0] settled_q;
  logic [2*LANES-1:0] busy_valid;
  logic [2*LANES-1:0][INDEX_W-1:0] busy_electrode;
  logic fetch_valid;
  logic fetch_dump;
  logic [LANES-1:0] fetch_grant;
  logic [INDEX_W-1:0] fetch_electrode;
  logic merge_valid;
  // One copy of the merge controls for each value, so that each copy drives
  // one adder and the merge stage is not held up by their fanout.
  logic [VALUES-1:0] merge_dump;
  logic [VALUES-1:0][LANES-1:0] merge_grant;
  logic [INDEX_W-1:0] merge_electrode;
  logic [VALUES-1:0][CONTRIB_W-1:0] merge_contrib;
  logic [VALUES-1:0][ACC_W-1:0] merge_total;
  logic [VALUES-1:0][SUM_W-1:0] merge_sum;
  logic store_valid;
  logic [INDEX_W-1:0] store_electrode;
  logic [VALUES-1:0][SUM_W-1:0] store_sum;
  logic commit;

  // take burst events
  // A dropped burst needs no access, but a dropped last burst still closes the window.
  assign take = burst_valid & (burst_keep | burst_last) & {LANES{~hold}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= '0;
    end else begin
      pend_valid <= (pend_valid & ~issue) | take;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (take[l]) begin
        pend_keep[l] <= burst_keep[l];
        pend_last[l] <= burst_last[l];
        pend_electrode[l] <= burst_electrode[l];
      end
      if (take[l] && burst_keep[l]) begin
        for (int k = 0; k < VALUES; k++) begin
          pend_contrib[l][k] <= burst_sum[l][k][BURST_W-1:BURST_SHIFT];
        end
      end
    end
  end

  // arbitrate the access slot
  // The write of an access three cycles back owns the slot, then the lanes in
  // fixed order, then the sweeper. This bounds a lane's wait to four cycles.
  assign request = pend_valid & pend_keep;

  always_comb begin
    logic taken;
    taken = store_valid;
    for (int l = 0; l < LANES; l++) begin
      grant[l] = request[l] & ~taken;
      taken = taken | request[l];
    end
    sweep_grant = sweep_ready & ~taken & ~hold;
  end

  assign issue = pend_valid & (~pend_keep | grant);

  // look up the fresh bits of waiting electrodes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_fresh[l] = fresh[pend_electrode[l]];
    end
  end

  // select the read address
  always_comb begin
    read_addr = {INDEX_W{sweep_grant}} & sweep_electrode;
    for (int l = 0; l < LANES; l++) begin
      read_addr = read_addr | ({INDEX_W{grant[l]}} & pend_electrode[l]);
    end
  end

  assign read = (|grant) | sweep_grant;
  assign read_dump = (|(grant & lane_fresh)) | sweep_grant;

  // hold a close until the lane's previous dumps and report are done
  // The report counts 64 dumps a window with no other tie to the closes, so
  // a close that came sooner would put its dumps into the report before. A
  // close that arrives while one waits joins it. The settled flag is one
  // cycle old, so it is cleared in the cycle after a close takes effect.
  assign close_request = issue & pend_last;
  assign close_apply = (close_request | close_wait_q) & settled_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_wait_q <= '0;
      report_owed_q <= '1;
      settled_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        close_wait_q[l] <= (close_request[l] | close_wait_q[l]) & ~settled_q[l] & ~restart;
        report_owed_q[l] <= restart | close_apply[l] | (report_owed_q[l] & ~window_end);
        settled_q[l] <= ~(|(fresh & owned_mask(l))) & ~report_owed_q[l] & ~close_apply[l] & ~restart;
      end
    end
  end

  // update fresh bits
  // A close and a clear of one electrode in the same cycle leave it fresh,
  // because the clearing access belongs to the window that is closing.
  always_comb begin
    fresh_set = '0;
    fresh_clear = '0;
    for (int l = 0; l < LANES; l++) begin
      if (close_apply[l]) begin
        fresh_set = fresh_set | owned_mask(l);
      end
      if (grant[l]) begin
        fresh_clear[pend_electrode[l]] = 1'b1;
      end
    end
    if (sweep_grant) begin
      fresh_clear[sweep_electrode] = 1'b1;
    end
    fresh_next = (fresh & ~fresh_clear) | fresh_set;
    if (restart) begin
      fresh_next = '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '1;
    end else begin
      fresh <= fresh_next;
    end
  end

  // list busy electrodes for the sweeper
  // The sweeper picks an electrode from this list two cycles before its read.
  // A lane lists a burst from its last sample until its read, which comes at
  // least four cycles after that sample, so any sweep read within two cycles
  // of a burst's read was picked while the burst was listed. A paused burst
  // is not listed, so its electrode's closed window can still be dumped.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      busy_valid[2*l] = lane_active[l];
      busy_electrode[2*l] = lane_electrode[l];
      busy_valid[2*l+1] = request[l];
      busy_electrode[2*l+1] = pend_electrode[l];
    end
  end

  prx_sweeper #(
    .BUSY(2 * LANES)
  ) u_sweeper (
    .clk(clk),
    .rst_n(rst_n),
    .fresh(fresh),
    .busy_valid(busy_valid),
    .busy_electrode(busy_electrode),
    .ready(sweep_ready),
    .electrode(sweep_electrode)
  );

  // track accesses in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      merge_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      fetch_valid <= read;
      merge_valid <= fetch_valid;
      store_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_dump <= read_dump;
    fetch_grant <= grant;
    fetch_electrode <= read_addr;
    merge_dump <= {VALUES{fetch_dump}};
    merge_grant <= {VALUES{fetch_grant}};
    merge_electrode <= fetch_electrode;
  end

  // add the contribution to the total
  // A dump starts the new total from zero, and a sweep adds nothing.
  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      merge_contrib[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        merge_contrib[k] = merge_contrib[k] | ({CONTRIB_W{merge_grant[k][l]}} & pend_contrib[l][k]);
      end
      merge_total[k] = {ACC_W{~merge_dump[k]}} & acc_rdata[k*ACC_W +: ACC_W];
      merge_sum[k] = {merge_total[k][ACC_W-1], merge_total[k]}
                   + {{(SUM_W-CONTRIB_W){merge_contrib[k][CONTRIB_W-1]}}, merge_contrib[k]};
    end
  end

  always_ff @(posedge clk) begin
    store_electrode <= merge_electrode;
    store_sum <= merge_sum;
  end

  // drive the accumulator macros
  assign acc_men = read | store_valid;
  assign acc_wen = store_valid;
  assign acc_addr = store_valid ? store_electrode : read_addr;

  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      acc_wdata[k*ACC_W +: ACC_W] = saturate(store_sum[k]);
    end
  end

  assign dump_valid = merge_valid & merge_dump[0];
  assign dump_electrode = merge_electrode;
  assign idle = ~(|pend_valid) & ~fetch_valid & ~merge_valid & ~store_valid;

  // drive the baseline macros
  // The commit is offered only in a cycle that follows one with no fresh
  // electrode and no close, waiting or not, so it never meets the baseline
  // read of a dump.
  assign commit = base_commit_valid & base_commit_ready;
  assign base_men = commit | read_dump;
  assign base_wen = commit;
  assign base_addr = commit ? base_commit_electrode : read_addr;
  assign base_wdata = base_commit_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_commit_ready <= 1'b0;
    end else begin
      base_commit_ready <= ~(|fresh) & ~(|close_request) & ~(|close_wait_q) & ~hold & ~bist_start;
    end
  end

  // check the access schedule
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read && store_valid))
        else $error("accumulator read in a write slot");
      assert (!(read && fetch_valid && read_addr == fetch_electrode))
        else $error("accumulator access to electrode %0d interleaves with the access one cycle earlier", read_addr);
      assert (!(read && merge_valid && read_addr == merge_electrode))
        else $error("accumulator access to electrode %0d interleaves with the access two cycles earlier", read_addr);
      assert (!(commit && read_dump))
        else $error("baseline commit meets a dump read");
      assert (!(sweep_grant && !fresh[sweep_electrode]))
        else $error("sweeper read of electrode %0d, which is not fresh", sweep_electrode);
      for (int l = 0; l < LANES; l++) begin
        if (take[l] && burst_keep[l]) begin
          assert (!(request[l] && !grant[l]))
            else $error("lane %0d burst arrived while the previous one still waits", l);
          assert (!grant[l] && !(fetch_valid && fetch_grant[l]))
            else $error("lane %0d burst arrived before the previous sums were added", l);
        end
      end
    end
  end

endmodule
