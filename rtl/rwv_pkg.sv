package rwv_pkg;

  // sizes
  localparam int TRACKS = 32;
  localparam int PARTS = 4;
  localparam int PART_TRACKS = 8;
  localparam int BANKS = 8;
  localparam int BANK_TRACKS = 4;

  // LMS channel
  localparam int IN_TAPS = 3;
  localparam int WINDOW = 7;
  localparam int COEF_W = 14;

  // indices
  localparam int INDEX_W = 16;
  localparam int DELAY_W = 12;
  localparam int DELAY_MIN = 96;
  localparam int DELAY_MAX = 4000;
  localparam int GAP_PLACES = 4;

  // records
  localparam int REC_W = 64;

  // scan chains
  localparam int PART_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 16;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTS * PART_CHAINS + TOP_CORE_CHAINS + TOP_RING_CHAINS;

  // ring response codes
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

endpackage
