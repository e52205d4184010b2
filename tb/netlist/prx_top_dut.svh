// Top level under test

  localparam int LANE_COUNT = PARTS * LANES;

  // The bench declares the clocks, the resets, test_mode and scan_en ahead
  // of this file. Every other input starts idle until the bench drives it.
  logic [LANE_COUNT-1:0] afe_valid = '0;
  logic [INDEX_W*LANE_COUNT-1:0] afe_electrode = '0;
  logic [SAMPLE_W*LANE_COUNT-1:0] afe_sample = '0;
  logic [192:0] ftb_in = '0;
  logic mcu_rx_valid = 1'b0;
  logic [31:0] mcu_rx_data = '0;
  logic mcu_tx_ready = 1'b1;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;

  // outputs
  logic [192:0] ftb_out;
  logic mcu_rx_ready;
  logic mcu_tx_valid;
  logic [31:0] mcu_tx_data;
  logic tap_tdo;
  logic [TOP_CHAINS-1:0] scan_out;

  prx_top dut (
    .clk_smp(clk_smp),
    .clk_sys(clk_sys),
    .tck(tck),
    .smp_rst_n(smp_rst_n),
    .sys_rst_n(sys_rst_n),
    .tap_trst_n(tap_trst_n),
    .afe_valid(afe_valid),
    .afe_electrode(afe_electrode),
    .afe_sample(afe_sample),
    .ftb_in(ftb_in),
    .ftb_out(ftb_out),
    .mcu_rx_valid(mcu_rx_valid),
    .mcu_rx_data(mcu_rx_data),
    .mcu_rx_ready(mcu_rx_ready),
    .mcu_tx_valid(mcu_tx_valid),
    .mcu_tx_data(mcu_tx_data),
    .mcu_tx_ready(mcu_tx_ready),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
