// Partition configuration registers

module prx_part_cfg
  import prx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // request from the partition input registers
  input  logic                        request_valid,
  input  logic                        request_write,
  input  logic [7:0]                  request_addr,
  input  logic [31:0]                 request_wdata,
  output logic                        cfg_ready,
  output logic                        cfg_rvalid,
  output logic [31:0]                 cfg_rdata,

  // window length
  output logic [2:0]                  window_code,
  output logic [1:0]                  window_tag,

  // drop counter strobes
  input  logic [LANES-1:0]            burst_dropped,
  input  logic [LANES-1:0]            sample_dropped,

  // status
  input  logic                        bist_busy,
  input  logic                        bist_done,
  input  logic [PART_MACROS-1:0]      bist_fail,
  input  logic                        discard_pending,

  // baseline commit
  output logic                        base_commit_valid,
  input  logic                        base_commit_ready,
  output logic [INDEX_W-1:0]          base_commit_electrode,
  output logic [127:0]                base_commit_data
);

  localparam logic [2:0] WINDOW_RESET = 3'd1;
  localparam int TAG_LSB = 8;
  localparam int COUNTER_W = 16;
  localparam int STAGE_WORDS = 4;

  logic                               ready_seen_q;
  logic                               taken;
  logic                               skid_full_q;
  logic                               skid_clk;
  logic                               skid_write_q;
  logic [7:0]                         skid_addr_q;
  logic [31:0]                        skid_wdata_q;
  logic                               active;
  logic                               active_write;
  logic [7:0]                         active_addr;
  logic [31:0]                        active_wdata;
  logic                               serve;
  logic                               park;
  logic                               write;
  logic                               read;
  logic                               window_valid;
  logic                               commit_done;
  logic                               commit_next;
  logic                               skid_next;
  logic [LANES-1:0][COUNTER_W-1:0]    burst_count_q;
  logic [LANES-1:0][COUNTER_W-1:0]    sample_count_q;
  logic [1:0][31:0]                   drop_word;
  logic [31:0]                        read_data;
  logic                               read_clk;

  // A request transfers at the edge where cfg_valid and cfg_ready are both
  // high, so the ready level seen at that edge travels with the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= cfg_ready;
    end
  end

  assign taken = request_valid & ready_seen_q;

  // Hold a request taken while a commit waits. cfg_ready is a register and
  // falls one cycle late, so exactly one request can arrive in that cycle.
  assign active = skid_full_q | taken;
  assign active_write = skid_full_q ? skid_write_q : request_write;
  assign active_addr = skid_full_q ? skid_addr_q : request_addr;
  assign active_wdata = skid_full_q ? skid_wdata_q : request_wdata;
  assign serve = active & ~base_commit_valid;
  assign park = taken & base_commit_valid;
  assign write = serve & active_write;
  assign read = serve & ~active_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_full_q <= 1'b0;
    end else if (park) begin
      skid_full_q <= 1'b1;
    end else if (serve) begin
      skid_full_q <= 1'b0;
    end
  end

  prx_clock_gate u_skid_gate (
    .clk(clk),
    .enable(park),
    .test_enable(test_enable),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write_q <= 1'b0;
      skid_addr_q <= '0;
      skid_wdata_q <= '0;
    end else begin
      skid_write_q <= request_write;
      skid_addr_q <= request_addr;
      skid_wdata_q <= request_wdata;
    end
  end

  // drive ready low in reset and while a request waits
  assign commit_done = base_commit_valid & base_commit_ready;
  assign commit_next = (base_commit_valid & ~commit_done) | (write & (active_addr == CFG_BASE_COMMIT));
  assign skid_next = park | (skid_full_q & ~serve);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= ~(commit_next | skid_next);
    end
  end

  // keep the latest window length and its tag, ignoring invalid codes
  assign window_valid = (active_wdata[2:0] >= 3'd1) & (active_wdata[2:0] <= 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_code <= WINDOW_RESET;
      window_tag <= '0;
    end else if (write && (active_addr == CFG_WINDOW) && window_valid) begin
      window_code <= active_wdata[2:0];
      window_tag <= active_wdata[TAG_LSB +: 2];
    end
  end

  // stage the baselines, one gated word each
  for (genvar k = 0; k < STAGE_WORDS; k++) begin : g_stage
    logic        stage_clk;
    logic [31:0] word_q;

    prx_clock_gate u_stage_gate (
      .clk(clk),
      .enable(write & (active_addr == CFG_BASE_DATA0 + 8'(k))),
      .test_enable(test_enable),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= active_wdata;
      end
    end

    assign base_commit_data[32*k+31:32*k] = word_q;
  end

  // offer the commit until the close pipeline takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_commit_valid <= 1'b0;
      base_commit_electrode <= '0;
    end else begin
      base_commit_valid <= commit_next;
      if (write && (active_addr == CFG_BASE_COMMIT)) begin
        base_commit_electrode <= active_wdata[INDEX_W-1:0];
      end
    end
  end

  // count dropped bursts and samples, saturating
  for (genvar i = 0; i < LANES; i++) begin : g_counter
    logic                  burst_clk;
    logic                  sample_clk;
    logic [COUNTER_W-1:0]  bursts_q;
    logic [COUNTER_W-1:0]  samples_q;

    prx_clock_gate u_burst_gate (
      .clk(clk),
      .enable(burst_dropped[i] & ~&bursts_q),
      .test_enable(test_enable),
      .gclk(burst_clk)
    );

    always_ff @(posedge burst_clk or negedge rst_n) begin
      if (!rst_n) begin
        bursts_q <= '0;
      end else begin
        bursts_q <= bursts_q + 1'b1;
      end
    end

    prx_clock_gate u_sample_gate (
      .clk(clk),
      .enable(sample_dropped[i] & ~&samples_q),
      .test_enable(test_enable),
      .gclk(sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        samples_q <= '0;
      end else begin
        samples_q <= samples_q + 1'b1;
      end
    end

    assign burst_count_q[i] = bursts_q;
    assign sample_count_q[i] = samples_q;
  end

  always_comb begin
    drop_word = '0;
    for (int i = 0; i < LANES; i++) begin
      drop_word[i] = {sample_count_q[i], burst_count_q[i]};
    end
  end

  // return read data in request order
  always_comb begin
    case (active_addr)
      CFG_WINDOW: read_data = {29'h0, window_code};
      CFG_DROP_LANE0: read_data = drop_word[0];
      CFG_DROP_LANE1: read_data = drop_word[1];
      CFG_STATUS: read_data = {24'h0, discard_pending, bist_fail, bist_done, bist_busy};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= read;
    end
  end

  prx_clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .test_enable(test_enable),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

  // check that no request arrives while one is held
  assert property (@(posedge clk) !(taken && skid_full_q))
    else $error("configuration request taken while another is held");

endmodule
