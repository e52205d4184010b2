// Tracking loop filter of one bin

module prx_loop_filter
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // loop pipeline strobes
  input  logic window_event,
  input  logic threshold_load,
  input  logic error_load,
  input  logic filter_load,

  // selected vector of the window
  input  logic [ANGLE_W-1:0] angle,
  input  logic [1:0]         selected_part,
  input  logic [INDEX_W-1:0] selected_electrode,
  input  logic [2:0]         window_code,
  input  logic [MAG_W-1:0]   selected_magnitude,
  input  logic               window_restart,
  input  logic               window_dropped,

  // settings
  input  logic        enable,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [23:0] threshold,

  // oscillator write applied at this frame start
  input  logic              osc_written,
  input  logic [FREQ_W-1:0] osc_written_freq,

  // corrected word towards the NCO bank
  output logic [FREQ_W-1:0] freq_next,
  output logic              freq_load,
  output logic              correction,

  // window result for the result buffer
  output logic [31:0]       status_word,
  output logic [FREQ_W-1:0] integrator
);

  localparam int ERROR_SHIFT = (LANES == 2) ? 8 : 7;

  // The error is the 16-bit advance shifted left by at most ERROR_SHIFT, so
  // both filter terms fit this width and are sign-extended to 32 bits.
  localparam int ERROR_W = ANGLE_W + ERROR_SHIFT;

  logic                      record_clk;
  logic                      integrator_clk;
  logic                      window_osc_write;
  logic                      osc_write_next;
  logic                      above;
  logic                      window_valid;
  logic [ANGLE_W-1:0]        last_angle;
  logic [1:0]                last_part;
  logic [INDEX_W-1:0]        last_electrode;
  logic                      last_above;
  logic                      last_valid;
  logic                      record_linked;
  logic                      record_in_flight;
  logic                      unlink_record;
  logic                      conditions_met;
  logic                      applied;
  logic [ANGLE_W-1:0]        advance;
  logic signed [ERROR_W-1:0] advance_high;
  logic [4:0]                integral_shift;
  logic [4:0]                proportional_shift;
  logic signed [ERROR_W-1:0] error_integral;
  logic signed [ERROR_W-1:0] error_proportional;
  logic [FREQ_W-1:0]         integrator_next;
  logic                      update_met;

  // mark the window that a frame-start write lands in, and the one after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_osc_write <= 1'b0;
      osc_write_next <= 1'b0;
    end else if (window_event) begin
      window_osc_write <= osc_written | osc_write_next;
      osc_write_next <= osc_written;
    end
  end

  // compare the selected magnitude with the threshold
  always_ff @(posedge clk) begin
    if (threshold_load) begin
      above <= selected_magnitude > threshold;
    end
  end

  // Shifting the advance up by ERROR_SHIFT and down by w + ki gives the
  // specification's (d << (ERROR_SHIFT - w)) >>> ki exactly, with one shifter
  // for each filter term.
  assign window_valid = !window_restart && !window_osc_write;
  assign advance = last_angle - angle;
  assign advance_high = {advance, ERROR_SHIFT'(0)};
  assign integral_shift = {2'b00, window_code} + {1'b0, ki};
  assign proportional_shift = {2'b00, window_code} + {1'b0, kp};

  assign update_met = last_valid && record_linked && window_valid && last_above && above
                      && (last_part == selected_part) && (last_electrode == selected_electrode);

  // A window that a BIST start or end drops breaks the chain of windows, so
  // the window after it is not compared with the one before it. That record
  // may still be on its way through the loop, and is then unlinked as it is
  // kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_linked <= 1'b0;
      record_in_flight <= 1'b0;
      unlink_record <= 1'b0;
    end else begin
      if (window_event) begin
        record_in_flight <= 1'b1;
      end else if (error_load) begin
        record_in_flight <= 1'b0;
      end
      if (error_load) begin
        record_linked <= !(unlink_record || window_dropped);
        unlink_record <= 1'b0;
      end else if (window_dropped) begin
        if (record_in_flight || window_event) begin
          unlink_record <= 1'b1;
        end else begin
          record_linked <= 1'b0;
        end
      end
    end
  end

  // keep this window as the record for the next update
  prx_clock_gate u_record_gate (
    .clk(clk),
    .enable(error_load),
    .test_enable(test_enable),
    .gclk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      conditions_met <= 1'b0;
      applied <= 1'b0;
    end else begin
      last_valid <= window_valid;
      conditions_met <= update_met;
      applied <= update_met && enable;
    end
  end

  always_ff @(posedge record_clk) begin
    last_angle <= angle;
    last_part <= selected_part;
    last_electrode <= selected_electrode;
    last_above <= above;
    error_integral <= advance_high >>> integral_shift;
    error_proportional <= advance_high >>> proportional_shift;
  end

  // PI filter: the word adds the proportional term to the updated integrator
  assign integrator_next = integrator + FREQ_W'(error_integral);
  assign freq_next = integrator_next + FREQ_W'(error_proportional);
  assign freq_load = filter_load && applied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= 1'b0;
    end else begin
      correction <= freq_load;
    end
  end

  prx_clock_gate u_integrator_gate (
    .clk(clk),
    .enable(osc_written | freq_load),
    .test_enable(test_enable),
    .gclk(integrator_clk)
  );

  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else if (osc_written) begin
      integrator <= osc_written_freq;
    end else begin
      integrator <= integrator_next;
    end
  end

  assign status_word = {5'b0, !last_valid, last_electrode, last_part, conditions_met, applied, last_angle};

endmodule
