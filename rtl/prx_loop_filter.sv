// Tracking loop filter of one bin

module prx_loop_filter
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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

  logic               window_osc_write;
  logic               osc_write_next;
  logic               above;
  logic               window_valid;
  logic [ANGLE_W-1:0] last_angle;
  logic [1:0]         last_part;
  logic [INDEX_W-1:0] last_electrode;
  logic               last_above;
  logic               last_valid;
  logic               last_flagged;
  logic               conditions_met;
  logic               applied;
  logic [ANGLE_W-1:0] advance;
  logic [3:0]         scale;
  logic signed [31:0] error;
  logic signed [31:0] error_integral;
  logic signed [31:0] error_proportional;
  logic [FREQ_W-1:0]  integrator_next;
  logic               update_met;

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

  // phase advance since the last window, scaled by the window length
  assign window_valid = !window_restart && !window_osc_write;
  assign advance = last_angle - angle;
  assign scale = 4'(ERROR_SHIFT) - {1'b0, window_code};
  assign error = 32'($signed(advance)) <<< scale;

  assign update_met = last_valid && window_valid && last_above && above
                      && (last_part == selected_part) && (last_electrode == selected_electrode);

  // keep this window as the record for the next update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      conditions_met <= 1'b0;
      applied <= 1'b0;
    end else if (error_load) begin
      last_valid <= window_valid;
      conditions_met <= update_met;
      applied <= update_met && enable;
    end
  end

  always_ff @(posedge clk) begin
    if (error_load) begin
      last_angle <= angle;
      last_part <= selected_part;
      last_electrode <= selected_electrode;
      last_above <= above;
      last_flagged <= !window_valid;
      error_integral <= error >>> ki;
      error_proportional <= error >>> kp;
    end
  end

  // PI filter: the word adds the proportional term to the updated integrator
  assign integrator_next = integrator + error_integral;
  assign freq_next = integrator + error_integral + error_proportional;
  assign freq_load = filter_load && applied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      correction <= 1'b0;
    end else begin
      correction <= freq_load;
      if (osc_written) begin
        integrator <= osc_written_freq;
      end else if (freq_load) begin
        integrator <= integrator_next;
      end
    end
  end

  assign status_word = {5'b0, last_flagged, last_electrode, last_part, conditions_met, applied, last_angle};

endmodule
