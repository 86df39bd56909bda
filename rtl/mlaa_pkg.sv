// Engine parameters

package mlaa_pkg;

  // lanes per group, the sizing parameter
  localparam int LANES = 6;

  // strip geometry
  localparam int STRIP_WIDTH = 512;
  localparam int BEAT_PIXELS = 8;
  localparam int LINE_BEATS = STRIP_WIDTH / BEAT_PIXELS;
  localparam int GROUPS = (STRIP_WIDTH + LANES - 1) / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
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

  // Word streams. A stream that needs pixels L g to L g + reach of group g
  // moves to a new word in group 0 and wherever that span ends past a word
  // end. The pattern repeats every eight groups, so these take the group
  // index modulo 8.
  function automatic logic word_step(input int lanes, input int phase, input int reach);
    return ((lanes * phase + reach) % BEAT_PIXELS) < lanes;
  endfunction

  // Place of the group's first pixel in {latest word, word before}, counted
  // in pixels from the low end of the word before
  function automatic int word_offset(input int lanes, input int phase, input int reach);
    int start;
    start = (lanes * phase) % BEAT_PIXELS;
    return (start + reach < BEAT_PIXELS) ? start + BEAT_PIXELS : start;
  endfunction

endpackage
