// Configuration and status registers

module prx_regs
  import prx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register access from the command executor
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        unknown_opcode,

  // configuration
  output logic [1:0]  frame_length_m1,
  output logic [3:0]  loop_enable,
  output logic [3:0]  loop_kp,
  output logic [3:0]  loop_ki,
  output logic [23:0] loop_threshold,
  output logic [3:0]  osc_freq_write,
  output logic [3:0]  osc_phase_write,
  output logic [31:0] osc_write_data,

  // status
  input  logic [BINS-1:0][31:0] nco_freq,
  input  logic [BINS-1:0][31:0] osc_phase_written,
  input  logic [15:0] overrun_count,
  input  logic [7:0]  bist_discard_count,
  input  logic [7:0]  frame_cut_count,
  input  logic [31:0] stamp,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_passed,
  input  logic [ALL_MACROS-1:0] bist_fail,
  input  logic        link_up,

  // commands dropped by a link reset, Gray coded on clk_sys
  input  logic [7:0]  rx_drop_gray
);

  logic [2:0]  window_code;
  logic [7:0]  unknown_count;
  logic [7:0]  rx_drop_seen;
  logic [7:0]  rx_drop_binary;
  logic [7:0]  rx_drop_count;
  logic [3:0]  freq_select;
  logic [3:0]  phase_select;

  // write the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_code <= 3'd1;
      frame_length_m1 <= 2'd0;
      loop_enable <= 4'h0;
      loop_kp <= 4'h1;
      loop_ki <= 4'h2;
      loop_threshold <= 24'h00_1000;
    end else if (reg_write) begin
      case (reg_address)
        REG_WINDOW: begin
          window_code <= reg_wdata[2:0];
          frame_length_m1 <= reg_wdata[5:4];
        end
        REG_LOOP_CTRL: begin
          loop_enable <= reg_wdata[3:0];
          loop_kp <= reg_wdata[11:8];
          loop_ki <= reg_wdata[15:12];
        end
        REG_LOOP_THRESHOLD: loop_threshold <= reg_wdata[23:0];
        default: ;
      endcase
    end
  end

  // strobe oscillator writes
  for (genvar b = 0; b < BINS; b++) begin : gen_osc_select
    assign freq_select[b] = reg_write & (reg_address == REG_OSC_FREQ0 + 16'(4 * b));
    assign phase_select[b] = reg_write & (reg_address == REG_OSC_PHASE0 + 16'(4 * b));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      osc_freq_write <= 4'h0;
      osc_phase_write <= 4'h0;
    end else begin
      osc_freq_write <= freq_select;
      osc_phase_write <= phase_select;
    end
  end

  always_ff @(posedge clk) begin
    if (|{freq_select, phase_select}) begin
      osc_write_data <= reg_wdata;
    end
  end

  // count packets with an unknown opcode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unknown_count <= 8'd0;
    end else if (unknown_opcode && unknown_count != 8'hFF) begin
      unknown_count <= unknown_count + 8'd1;
    end
  end

  // bring the receive drop count into clk_smp
  for (genvar i = 0; i < 8; i++) begin : gen_rx_drop_sync
    prx_sync u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(rx_drop_gray[i]),
      .q(rx_drop_seen[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : gen_rx_drop_binary
    assign rx_drop_binary[i] = ^rx_drop_seen[7:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_drop_count <= 8'd0;
    end else begin
      rx_drop_count <= rx_drop_binary;
    end
  end

  // select the read data
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_address)
      REG_ID: reg_rdata = CHIP_ID;
      REG_WINDOW: reg_rdata = {26'd0, frame_length_m1, 1'b0, window_code};
      REG_LOOP_CTRL: reg_rdata = {16'd0, loop_ki, loop_kp, 4'd0, loop_enable};
      REG_LOOP_THRESHOLD: reg_rdata = {8'd0, loop_threshold};
      REG_OSC_FREQ0 + 16'h0: reg_rdata = nco_freq[0];
      REG_OSC_FREQ0 + 16'h4: reg_rdata = nco_freq[1];
      REG_OSC_FREQ0 + 16'h8: reg_rdata = nco_freq[2];
      REG_OSC_FREQ0 + 16'hC: reg_rdata = nco_freq[3];
      REG_OSC_PHASE0 + 16'h0: reg_rdata = osc_phase_written[0];
      REG_OSC_PHASE0 + 16'h4: reg_rdata = osc_phase_written[1];
      REG_OSC_PHASE0 + 16'h8: reg_rdata = osc_phase_written[2];
      REG_OSC_PHASE0 + 16'hC: reg_rdata = osc_phase_written[3];
      REG_STATUS: reg_rdata = {28'd0, link_up, bist_done & bist_passed, bist_done, bist_busy};
      REG_BIST_FAIL: reg_rdata = {{(32 - ALL_MACROS){1'b0}}, bist_fail};
      REG_OVERRUN: reg_rdata = {16'd0, overrun_count};
      REG_LINK_DROP: reg_rdata = {unknown_count, bist_discard_count, frame_cut_count, rx_drop_count};
      REG_STAMP: reg_rdata = stamp;
      default: ;
    endcase
  end

endmodule
