// Periclase-HIZ package

package hiz_pkg;

  // merge buffer entries in every bank
  localparam int MERGE_DEPTH = 5;

  // address fields
  localparam int QUAD_ADDR_W = 20;
  localparam int BANK_W = 2;
  localparam int SET_W = 8;
  localparam int TAG_W = 10;
  localparam int KEY_W = TAG_W + SET_W;
  localparam int WAYS = 4;
  localparam int SETS = 256;

  // summary formats
  localparam int TILES = 4;
  localparam int BOUND_W = 15;
  localparam int DEPTH_W = 16;
  localparam int TILE_W = 32;
  localparam int LINE_W = TILES * TILE_W;
  localparam int TEST_TAG_W = 8;
  localparam int VERDICT_W = 2 * TILES;

  // tile states
  localparam logic [1:0] STATE_UNKNOWN = 2'b00;
  localparam logic [1:0] STATE_VALID = 2'b01;

  // verdict codes
  localparam logic [1:0] VERDICT_AMBIGUOUS = 2'd0;
  localparam logic [1:0] VERDICT_CULL = 2'd1;
  localparam logic [1:0] VERDICT_ACCEPT = 2'd2;
  localparam logic [1:0] VERDICT_NOT_TESTED = 2'd3;

  // depth functions
  localparam logic [1:0] DEPTH_LESS = 2'd0;
  localparam logic [1:0] DEPTH_LESS_EQUAL = 2'd1;
  localparam logic [1:0] DEPTH_GREATER = 2'd2;
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [1:0] DEPTH_GREATER_EQUAL = 2'd3;
  /* verilator lint_on UNUSEDPARAM */

  // external request widths
  localparam int TEST_REQ_W = 64;
  localparam int TEST_RSP_W = 16;
  localparam int UPDATE_W = QUAD_ADDR_W + TILES + TILES * 2 * BOUND_W;

  // partition port widths
  localparam int BANK_REQ_W = 1 + TEST_TAG_W + 2 * DEPTH_W + TILES + KEY_W;
  localparam int BANK_RSP_W = 1 + 1 + VERDICT_W + TEST_TAG_W;
  localparam int BANK_UPD_W = TILES * 2 * BOUND_W + TILES + KEY_W;
  localparam int FILL_ID_W = 4;
  localparam int BANK_FILL_W = FILL_ID_W + LINE_W + KEY_W;
  localparam int BANK_EVICT_W = LINE_W + KEY_W;

  // partition queue depths, the top's credit counts
  localparam int BANK_REQ_DEPTH = 4;
  localparam int BANK_UPD_DEPTH = 3;
  localparam int BANK_FILL_DEPTH = 1;
  localparam int TOP_MISS_DEPTH = 2;
  localparam int TOP_EVICT_DEPTH = 1;

  // scan chains
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = 4 * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // memory side
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 128;
  localparam int AXI_ID_W = 4;
  localparam int MISS_ENTRIES = 16;

  // configuration commands
  localparam int CMD_INVALIDATE = 0;
  localparam int CMD_FLUSH = 1;

  // Each mapping reads only the address bits of its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [BANK_W-1:0] bank_of(input logic [QUAD_ADDR_W-1:0] addr);
    return {addr[10] ^ addr[1], addr[0] ^ addr[11]};
  endfunction

  function automatic logic [KEY_W-1:0] key_of(input logic [QUAD_ADDR_W-1:0] addr);
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
    tag = {addr[19:15], addr[9:5]};
    set = {addr[14:11], addr[4:1]} ^ {addr[18:15], addr[8:5]};
    return {tag, set};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [QUAD_ADDR_W-1:0] addr_of(input logic [BANK_W-1:0] bank, input logic [KEY_W-1:0] key);
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
    logic [9:0] qx;
    logic [9:0] qy;
    tag = key[KEY_W-1:SET_W];
    set = key[SET_W-1:0];
    qy[9:5] = tag[9:5];
    qx[9:5] = tag[4:0];
    {qy[4:1], qx[4:1]} = set ^ {qy[8:5], qx[8:5]};
    qy[0] = bank[1] ^ qx[1];
    qx[0] = bank[0] ^ qy[1];
    return {qy, qx};
  endfunction

endpackage
