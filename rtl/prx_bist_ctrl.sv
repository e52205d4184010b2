// Memory BIST control

module prx_bist_ctrl
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // start requests
  input  logic packet_start,
  input  logic tap_request,
  output logic tap_acknowledge,

  // engines
  output logic                          bist_start,
  input  logic [PARTS-1:0]              part_busy,
  input  logic [PARTS-1:0]              part_done,
  input  logic [PARTS-1:0][PART_MACROS-1:0] part_fail,
  input  logic                          core_busy,
  input  logic                          core_done,
  input  logic [TOP_MACROS-1:0]         core_fail,

  // status
  output logic                 busy,
  output logic                 done,
  output logic                 passed,
  output logic [ALL_MACROS-1:0] fail
);

  localparam int UNITS = PARTS + 1;

  logic                  request_seen;
  logic                  request_held;
  logic                  tap_start;
  logic                  start;
  logic [UNITS-1:0]      unit_busy;
  logic [UNITS-1:0]      unit_done;
  logic [ALL_MACROS-1:0] unit_fail;
  logic [UNITS-1:0]      busy_seen;
  logic [UNITS-1:0]      finished;

  // The TAP request is a level that the TAP holds until it sees the acknowledge. Both
  // reset to one, so a request that meets a clk_smp reset is dropped, not started twice.
  prx_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tap_request),
    .q(request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b1;
    end else begin
      request_held <= request_seen;
    end
  end

  assign tap_acknowledge = request_seen;
  assign tap_start = request_seen & ~request_held;
  assign start = (packet_start | tap_start) & ~busy;

  // register the engines' status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy <= '0;
      unit_done <= '0;
      unit_fail <= '0;
    end else begin
      unit_busy <= {core_busy, part_busy};
      unit_done <= {core_done, part_done};
      unit_fail <= {core_fail, part_fail};
    end
  end

  // An engine has finished once it has been seen busy and then done, so the done of the
  // previous run, still on its port for a few cycles after the start, is not taken.
  assign finished = busy_seen & unit_done & ~unit_busy;

  // run every engine at once and wait for all
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      passed <= 1'b0;
      fail <= '0;
      busy_seen <= '0;
    end else begin
      bist_start <= start;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        busy_seen <= '0;
      end else if (busy && (&finished)) begin
        busy <= 1'b0;
        done <= 1'b1;
        passed <= ~|unit_fail;
        fail <= unit_fail;
      end else if (busy) begin
        busy_seen <= busy_seen | unit_busy;
      end
    end
  end

endmodule
