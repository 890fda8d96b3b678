package cfr_pkg;

  // array size
  localparam int PARTITIONS = 8;
  localparam int ANTENNAS_PER_PARTITION = 8;
  localparam int ANTENNAS = PARTITIONS * ANTENNAS_PER_PARTITION;

  // pulse generators per partition, 2 to 4
  localparam int GENERATORS = 3;
  localparam int MAX_BUDGET = PARTITIONS * GENERATORS;
  localparam int RELEASE_WIDTH = $clog2(GENERATORS + 1);
  localparam int GENERATOR_INDEX_WIDTH = (GENERATORS > 2) ? 2 : 1;

  // sample format
  localparam int SAMPLE_WIDTH = 16;
  localparam int WORD_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int MAG_WIDTH = 16;
  localparam int INDEX_WIDTH = 7;

  // kernel
  localparam int TAPS = 64;
  localparam int TAP_WIDTH = 6;
  localparam int KERNEL_WIDTH = 12;
  localparam int CARRIER_WIDTH = 2;
  localparam int KERNEL_ADDR_WIDTH = CARRIER_WIDTH + TAP_WIDTH;

  // factors and products
  localparam int FACTOR_WIDTH = 10;
  localparam int RECIP_WIDTH = 12;
  localparam int PRODUCT_WIDTH = 18;
  localparam int SUM_WIDTH = 20;

  // pipeline positions, in cycles from the top input pins
  localparam int READ_PORT_STAGE = 56;
  localparam int LATENCY = 72;
  localparam int PULSE_TIMEOUT = 96;

  // configuration bus
  localparam int CTL_ADDR_WIDTH = 12;
  localparam int CTL_DATA_WIDTH = 32;

  // scan chains
  localparam int PARTITION_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 20;

  // register reset values
  localparam logic [15:0] THRESHOLD_RESET = 16'hffff;
  localparam logic [3:0] HOLDOFF_RESET = 4'd4;

endpackage
