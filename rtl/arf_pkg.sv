package arf_pkg;

  // array size
  localparam int ROWS = 12;
  localparam int ROW_BITS = 256;
  localparam int HALF_BITS = ROW_BITS / 2;
  localparam int ROWS_PER_TILE = 4;

  // derived sizes
  localparam int PARTITIONS = 8;
  localparam int LOCAL_TILES = ROWS / ROWS_PER_TILE;
  localparam int TILES = PARTITIONS * LOCAL_TILES;
  localparam int TB = (LOCAL_TILES > 1) ? $clog2(LOCAL_TILES) : 1;
  localparam int HALF_ROWS = 2 * ROWS;
  localparam int HB = $clog2(HALF_ROWS);
  localparam int TILE_BITS = 5;
  localparam int PB = $clog2(PARTITIONS);

  // scan chains at the top: one per column pair of partitions, one for the top logic
  localparam int SCAN_CHAINS = 5;

  // tile states
  typedef enum logic [1:0] {
    TILE_FREE = 2'd0,
    TILE_OWNED = 2'd1,
    TILE_DRAINING = 2'd2,
    TILE_LOADING = 2'd3
  } tile_state_t;

  // collector command operations
  localparam logic CMD_DRAIN = 1'b0;
  localparam logic CMD_LOAD = 1'b1;

  // identification register
  localparam logic [31:0] ARF_ID = {16'hA2F0, 8'h01, 8'(ROWS)};

endpackage
