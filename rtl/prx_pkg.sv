// Landfall-PRX package

package prx_pkg;

  // sizing
  localparam int LANES = 1;
  localparam int PARTS = 4;
  localparam int ELECTRODES = 64;
  localparam int BINS = 4;
  localparam int LANE_ELECTRODES = ELECTRODES / LANES;
  localparam int BURST_LEN = 8;

  // datapath widths
  localparam int SAMPLE_W = 12;
  localparam int INDEX_W = 6;
  localparam int LO_W = 12;
  localparam int PROD_W = 23;
  localparam int BURST_W = 27;
  localparam int BURST_SHIFT = 6;
  localparam int ACC_W = 24;
  localparam int BASE_W = 16;
  localparam int BASE_SHIFT = 8;
  localparam int MAG_W = 24;
  localparam int RANKS = 4;

  // oscillator and loop widths
  localparam int FREQ_W = 32;
  localparam int PHASE_W = 32;
  localparam int TABLE_BITS = 8;
  localparam int ANGLE_W = 16;
  localparam int CORDIC_ITER = 12;

  // clocked latencies between the levels
  localparam int OSC_LATENCY = 3;
  localparam int RESET_SYNC_STAGES = 2;

  // memory shapes
  localparam int ACC_MACROS = 3;
  localparam int BASE_MACROS = 2;
  localparam int PART_MACROS = ACC_MACROS + BASE_MACROS;
  localparam int TOP_MACROS = 4;
  localparam int ALL_MACROS = PARTS * PART_MACROS + TOP_MACROS;
  localparam int RESULT_DEPTH = 256;
  localparam int RESULT_HALF = RESULT_DEPTH / 2;
  localparam int WINDOW_WORDS = 32;

  // scan
  localparam int PART_CHAINS = 2;
  localparam int TOP_CHAINS = PARTS * PART_CHAINS;

  // partition configuration bus word addresses
  localparam logic [7:0] CFG_WINDOW = 8'h00;
  localparam logic [7:0] CFG_DROP_LANE0 = 8'h10;
  localparam logic [7:0] CFG_DROP_LANE1 = 8'h11;
  localparam logic [7:0] CFG_STATUS = 8'h12;
  localparam logic [7:0] CFG_BASE_DATA0 = 8'h40;
  localparam logic [7:0] CFG_BASE_DATA1 = 8'h41;
  localparam logic [7:0] CFG_BASE_DATA2 = 8'h42;
  localparam logic [7:0] CFG_BASE_DATA3 = 8'h43;
  localparam logic [7:0] CFG_BASE_COMMIT = 8'h44;

  // MCU packet opcodes
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_BASELINE = 4'h3;
  localparam logic [3:0] OP_BIST = 4'h4;
  localparam logic [3:0] OP_FRAME = 4'h8;
  localparam logic [3:0] OP_TRAILER = 4'hF;

  // top register byte addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_WINDOW = 16'h0004;
  localparam logic [15:0] REG_LOOP_CTRL = 16'h0008;
  localparam logic [15:0] REG_LOOP_THRESHOLD = 16'h000C;
  localparam logic [15:0] REG_OSC_FREQ0 = 16'h0010;
  localparam logic [15:0] REG_OSC_PHASE0 = 16'h0020;
  localparam logic [15:0] REG_STATUS = 16'h0030;
  localparam logic [15:0] REG_BIST_FAIL = 16'h0034;
  localparam logic [15:0] REG_DROP0 = 16'h0040;
  localparam logic [15:0] REG_OVERRUN = 16'h0050;
  localparam logic [15:0] REG_LINK_DROP = 16'h0054;
  localparam logic [15:0] REG_BIST_DISCARD = 16'h0058;
  localparam logic [15:0] REG_STAMP = 16'h005C;

  localparam logic [31:0] CHIP_ID = 32'h5052_5801;
  localparam logic [31:0] IDCODE = 32'h1505_8001;

endpackage
