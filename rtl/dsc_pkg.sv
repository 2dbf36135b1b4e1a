package dsc_pkg;

  // history depth per slice, a power of two from 8 to 32
  localparam int HISTORY_ENTRIES = 8;
  localparam int HISTORY_INDEX_BITS = $clog2(HISTORY_ENTRIES);

  // frame limits
  localparam int MAX_WIDTH = 1344;
  localparam int MAX_HEIGHT = 2992;
  localparam int MAX_SLICE_WIDTH = MAX_WIDTH / 2;
  localparam int WIDTH_UNIT = 192;
  localparam int MAX_GROUPS_PER_LINE = MAX_SLICE_WIDTH / 3;

  // rate model
  localparam int MODEL_GROUPS = 128;
  localparam int MODEL_BITS_MAX = MODEL_GROUPS * 36;
  localparam int FULLNESS_BITS = 13;
  localparam int MAX_GROUP_BITS = 112;
  localparam int QP_THRESHOLDS = 7;

  // link
  localparam int HEADER_BYTES = 6;
  localparam int CRC_BYTES = 2;
  localparam logic [7:0] SYNC_BYTE = 8'hA5;
  localparam int LONGEST_PACKET_WORDS = 254;
  localparam int LANES = 4;

  // active configuration, copied from the ring snapshot at frame start
  typedef struct packed {
    logic [2:0] width_units;
    logic [10:0] tile_rows;
    logic [3:0] bpp;
    logic [QP_THRESHOLDS*FULLNESS_BITS-1:0] thresholds;
  } config_t;

endpackage
