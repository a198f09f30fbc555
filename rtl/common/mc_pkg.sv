// Sizes and field layouts shared by the top and the lanes.
package mc_pkg;

  // FILTER
  localparam int SAMPLES_PER_CYCLE = 2;  // 2 to 4, chosen by cell count

  // LANES AND CACHES
  localparam int LANES = 4;
  localparam int ENTRIES = 32;
  localparam int ENTRY_W = 5;
  localparam int LANE_MISSES = 8;        // outstanding misses per lane
  localparam int FILL_SPACING = 20;      // cycles between two grants to one lane
  localparam int READ_BURSTS = 32;       // bursts queued in the read master

  // WORD WIDTHS
  localparam int SYN_W = 64;
  localparam int RSD_W = 72;
  localparam int BLK_W = 164;
  localparam int MISS_W = 24;
  localparam int PIX_W = 54;
  localparam int AXI_W = 128;
  localparam int ADDR_W = 32;

  // RING
  localparam logic [3:0] RING_NODE = 4'd5;
  localparam logic [15:0] RING_ID = 16'h4D43;
  localparam logic [15:0] PLL_DIV_DEFAULT = 16'h4C44;  // DIVR 4, DIVF 98, DIVQ 2

  // PLANES
  localparam logic [1:0] PLANE_Y = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  // MACROBLOCK TYPES
  localparam logic [1:0] MB_SKIP = 2'd0;
  localparam logic [1:0] MB_16X16 = 2'd1;
  localparam logic [1:0] MB_8X8 = 2'd2;

endpackage
