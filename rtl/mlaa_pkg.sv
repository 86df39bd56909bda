// Engine parameters

package mlaa_pkg;

  // lanes per group, the sizing parameter
  localparam int LANES = 4;

  // strip geometry
  localparam int STRIP_WIDTH = 512;
  localparam int BEAT_PIXELS = 8;
  localparam int LINE_BEATS = STRIP_WIDTH / BEAT_PIXELS;
  localparam int GROUPS = STRIP_WIDTH / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int WORD_GROUPS = BEAT_PIXELS / LANES;
  localparam int LOOKAHEAD_GROUPS = (16 + LANES - 1) / LANES;
  localparam int HEIGHT_BITS = 12;
  localparam int LINE_BITS = 13;

  // search reach and weight width
  localparam int H_REACH = 15;
  localparam int V_REACH = 7;
  localparam int WEIGHT_BITS = 5;

  // unit latencies in cycles
  localparam int LUMA_LAT = 1;
  localparam int EDGE_LAT = 1;
  localparam int SEARCH_LAT = 8;
  localparam int AREA_LAT = 2;
  localparam int BLEND_LAT = 3;

  // crossing shapes
  localparam logic [1:0] SHAPE_NONE = 2'd0;
  localparam logic [1:0] SHAPE_ONE = 2'd1;
  localparam logic [1:0] SHAPE_OTHER = 2'd2;

endpackage
