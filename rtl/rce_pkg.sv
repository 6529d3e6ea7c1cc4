// Nantokite-RCE shared sizes and formats

package rce_pkg;

  // block keys and hash entries
  localparam int COORD_W = 14;
  localparam int KEY_W = 3 * COORD_W;
  localparam int PTR_W = 20;
  localparam int ENTRY_W = KEY_W + PTR_W;
  localparam int BUCKET_W = 128;
  localparam int INDEX_W = 11;
  localparam int HASH_BANKS = 8;
  localparam int HASH_ROWS = 256;

  // hash multipliers
  localparam logic [31:0] HASH_MUL_X = 32'd73856093;
  localparam logic [31:0] HASH_MUL_Y = 32'd19349669;
  localparam logic [31:0] HASH_MUL_Z = 32'd83492791;

  // levels
  localparam int CLUSTERS = 4;
  localparam int PIPES = 2;
  localparam int RAY_SLOTS = 32;
  localparam int CACHE_SLOTS = 16;
  localparam int FREE_TAGS = 16;

  // probe port
  localparam int PROBE_TAG_W = 2;
  localparam int PROBE_QUEUE_DEPTH = 6;

  // fetch and fill
  localparam int SLOT_W = 4;
  localparam int FETCH_TAG_W = 1 + SLOT_W;
  localparam int FETCH_CREDITS = 4;
  localparam int FILL_BEATS = 32;
  localparam int BEAT_W = 5;
  localparam int FILL_W = 256;

  // voxels, rays and results
  localparam int VOXEL_W = 16;
  localparam int PIXEL_W = 11;
  localparam int DIR_W = 16;
  localparam int NORM_W = 16;
  localparam int POS_W = 26;
  localparam int DEPTH_W = 20;
  localparam int STEP_W = 12;
  localparam int RESULT_W = 64;
  localparam int RESULT_CREDITS = 8;

  // AXI4 masters
  localparam int AXI_ADDR_W = 32;
  localparam int AXI_ID_W = 4;
  localparam int OUT_DATA_W = 128;

  // scan chains
  localparam int CLUSTER_CHAINS = 20;
  localparam int HASH_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 14;
  localparam int TOP_FABRIC_CHAINS = 2;
  localparam int TOP_CHAINS = CLUSTERS * CLUSTER_CHAINS + HASH_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // AHB register offsets
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_FRAME_SIZE = 8'h08;
  localparam logic [7:0] REG_VOLUME_BASE = 8'h0C;
  localparam logic [7:0] REG_FRAME_BASE = 8'h10;
  localparam logic [7:0] REG_CX = 8'h14;
  localparam logic [7:0] REG_CY = 8'h18;
  localparam logic [7:0] REG_INV_FX = 8'h1C;
  localparam logic [7:0] REG_INV_FY = 8'h20;
  localparam logic [7:0] REG_ROT0 = 8'h24;
  localparam logic [7:0] REG_ORIGIN_X = 8'h48;
  localparam logic [7:0] REG_ORIGIN_Y = 8'h4C;
  localparam logic [7:0] REG_ORIGIN_Z = 8'h50;
  localparam logic [7:0] REG_T_NEAR = 8'h54;
  localparam logic [7:0] REG_T_FAR = 8'h58;
  localparam logic [7:0] REG_TRUNC_STEP = 8'h5C;
  localparam logic [7:0] REG_TRUNC_VALUE = 8'h60;
  localparam logic [7:0] REG_FRAMES_DONE = 8'h64;
  localparam logic [7:0] REG_PIXELS_DONE = 8'h68;
  localparam logic [7:0] REG_ID = 8'h6C;
  localparam logic [7:0] REG_INSERT_DROPS = 8'h70;
  localparam logic [7:0] REG_PERF0 = 8'h80;

endpackage
