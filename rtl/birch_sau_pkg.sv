package birch_sau_pkg;

  // sizing
  localparam int LANES_PER_PART = 2;
  localparam int PARTS = 4;
  localparam int BANKS = 4;
  localparam int LANES = PARTS * LANES_PER_PART;

  // lane operation fields
  localparam int OP_BITS = 16;
  localparam int PIXEL_BITS = 10;
  localparam int OP_WINDOW_BIT = 10;
  localparam int OP_ACTIVE_BIT = 11;
  localparam int OP_LAST_USE_BIT = 12;

  // arithmetic widths
  localparam int SAMPLE_BITS = 16;
  localparam int CONTRIB_BITS = 17;
  localparam int MERGED_BITS = 20;
  localparam int ACC_BITS = 32;
  localparam int COORD_BITS = 22;
  localparam int RANGE_START_BITS = 24;
  localparam int PHASE_RATE_BITS = 16;
  localparam int PITCH_BITS = 12;
  localparam int TILE_ORIGIN_BITS = 24;

  // memories
  localparam int WORD_ADDR_BITS = 7;
  localparam int BANK_ADDR_BITS = 8;
  localparam int QUEUE_DEPTH = 8;

  // pipeline, in clk edges
  localparam int LATENCY = 38;
  localparam int LANE_STAGES = 24;
  localparam int LANE_SRAM_READ_STAGE = 18;
  localparam int ADMIT_TO_LANE_INPUT = 3;

  // scan
  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_CLK_SCAN_CHAINS = 4;
  localparam int TOP_AXI_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTS * PART_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_AXI_SCAN_CHAINS;

  // partition load kinds
  localparam logic [1:0] LOAD_SAMPLES = 2'd0;
  localparam logic [1:0] LOAD_GEOMETRY0 = 2'd1;
  localparam logic [1:0] LOAD_GEOMETRY1 = 2'd2;
  localparam logic [1:0] LOAD_RANGE = 2'd3;

endpackage
