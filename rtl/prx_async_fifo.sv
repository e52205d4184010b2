// Asynchronous FIFO

module prx_async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_W = 3,
  parameter int SYNC_STAGES = 3
) (
  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_feeder_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_up,
  output logic [ADDR_W:0]  wr_count,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_up
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR_W:0] wr_binary;
  logic [ADDR_W:0] wr_gray;
  logic [ADDR_W:0] wr_binary_next;
  logic [ADDR_W:0] rd_gray_seen;
  logic [ADDR_W:0] rd_binary_seen;
  logic            wr_alive;
  logic            wr_enable;
  logic            wr_full;
  logic            push;

  logic [ADDR_W:0] rd_binary;
  logic [ADDR_W:0] rd_gray;
  logic [ADDR_W:0] rd_binary_next;
  logic [ADDR_W:0] wr_gray_seen;
  logic            rd_alive;
  logic            rd_empty;
  logic            pop;

  // convert Gray to binary
  function automatic logic [ADDR_W:0] gray_to_binary(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] binary;
    binary[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Pointers cross in one stage more than the other domain's reset, so a pointer that this
  // reset clears is never seen on the other side before that side is held as well.
  for (genvar i = 0; i <= ADDR_W; i++) begin : gen_pointer_sync
    prx_sync #(.STAGES(SYNC_STAGES)) u_rd_gray_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray[i]),
      .q(rd_gray_seen[i])
    );

    prx_sync #(.STAGES(SYNC_STAGES)) u_wr_gray_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray[i]),
      .q(wr_gray_seen[i])
    );
  end

  prx_sync u_rd_alive_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_alive),
    .q(wr_up)
  );

  prx_sync u_wr_alive_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_alive),
    .q(rd_up)
  );

  // The memory write and the pointer step need this flop, which the reset of
  // the logic that feeds the FIFO clears directly. The write side's pointers
  // are cleared by that reset only through a synchronizer stage, one flop
  // later, so the enable is low before any pointer bit changes. The feeder,
  // cleared at the same time, cannot raise it again before the clock after
  // its reset ends, and no word is written at a pointer that is partly cleared.
  always_ff @(posedge wr_clk or negedge wr_feeder_rst_n) begin
    if (!wr_feeder_rst_n) begin
      wr_enable <= 1'b0;
    end else begin
      wr_enable <= 1'b1;
    end
  end

  // advance the write pointer and flag full
  assign wr_full = wr_gray == {~rd_gray_seen[ADDR_W:ADDR_W-1], rd_gray_seen[ADDR_W-2:0]};
  assign wr_ready = wr_up & ~wr_full & wr_enable;
  assign push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + (ADDR_W + 1)'(push);
  assign rd_binary_seen = gray_to_binary(rd_gray_seen);
  assign wr_count = wr_binary - rd_binary_seen;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_alive <= 1'b0;
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_alive <= 1'b1;
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Words are read in the other domain only after the pointer that covers them has crossed.
  always_ff @(posedge wr_clk) begin
    if (push) begin
      memory[wr_binary[ADDR_W-1:0]] <= wr_data;
    end
  end

  // advance the read pointer and flag empty
  assign rd_empty = rd_gray == wr_gray_seen;
  assign rd_valid = rd_up & ~rd_empty;
  assign pop = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + (ADDR_W + 1)'(pop);
  assign rd_data = memory[rd_binary[ADDR_W-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_alive <= 1'b0;
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_alive <= 1'b1;
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
