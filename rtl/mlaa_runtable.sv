// Run table

module mlaa_runtable #(
  parameter int LANES = mlaa_pkg::LANES,
  localparam int GROUPS = (mlaa_pkg::STRIP_WIDTH + LANES - 1) / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                           clk,
  input  logic                           core_rst,
  input  logic                           test_en,
  input  logic                           in_valid,
  input  logic [mlaa_pkg::LINE_BITS-1:0] in_line,
  input  logic [GROUP_BITS-1:0]          in_group,
  input  logic [LANES-1:0]               in_left,
  input  logic [LANES-1:0]               in_top,
  output logic                           out_valid,
  output logic [mlaa_pkg::LINE_BITS-1:0] out_line,
  output logic [GROUP_BITS-1:0]          out_group,
  output logic                           out_first,
  output logic [LANES*9-1:0]             out_left,
  output logic [LANES*8-1:0]             out_top
);

  localparam int ENTRY_BITS = 16;
  localparam int DEPTH = 8;
  localparam int MACROS = 2;
  localparam int PAIR_COLUMNS = 8;
  localparam int LAST_COLUMN = mlaa_pkg::STRIP_WIDTH - 1;
  localparam int LAST_WORD = LAST_COLUMN / 4;

  // A group must span at most two words, one in each macro.
  if (LANES != 2 && LANES != 4 && LANES != 6) begin : g_lanes_unsupported
    $fatal(1, "mlaa_runtable supports 2, 4 or 6 lanes");
  end

  logic [9:0]              first_column;
  logic [9:0]              last_column;
  logic [7:0]              first_word;
  logic [7:0]              next_word;
  logic                    read_first_word;
  logic                    read_next_word;
  logic                    write_first_word;
  logic                    write_next_word;
  logic [MACROS-1:0]       read_enable;
  logic [5:0]              read_address [MACROS];
  logic [MACROS-1:0]       completes;
  logic [5:0]              complete_address [MACROS];
  logic [LANES-1:0]        in_strip;
  logic [DEPTH-1:0]        line_known;

  logic                    read_gated_clk;
  logic                    read_valid;
  logic [mlaa_pkg::LINE_BITS-1:0] read_line;
  logic [GROUP_BITS-1:0]   read_group;
  logic                    read_first;
  logic [LANES-1:0]        read_left;
  logic [LANES-1:0]        read_top;
  logic [DEPTH-1:0]        read_known;
  logic [2:0]              read_start;
  logic [MACROS-1:0]       read_fresh;
  logic [LANES-1:0]        read_in_strip;
  logic [MACROS-1:0]       read_completes;
  logic [5:0]              read_complete_address [MACROS];
  logic [2:0]              phase;
  logic [63:0]             read_data [MACROS];
  logic [63:0]             held [MACROS];
  logic [PAIR_COLUMNS*ENTRY_BITS-1:0] columns;
  logic [LANES*9-1:0]      window_left;
  logic [LANES*8-1:0]      window_top;
  logic [PAIR_COLUMNS-1:0] lane_left;
  logic [PAIR_COLUMNS-1:0] lane_top;
  logic [PAIR_COLUMNS-1:0] lane_in_strip;
  logic [PAIR_COLUMNS*ENTRY_BITS-1:0] pending;

  logic                    window_gated_clk;
  logic [MACROS-1:0]       window_completes;
  logic [5:0]              write_address [MACROS];
  logic [MACROS-1:0]       write_enable;
  logic [MACROS-1:0]       write_next;

  // Place the group among the table words. Word w is in macro w mod 2 at
  // address w / 2, so the two words of a group are always in different macros.
  assign first_column = 10'(LANES) * 10'(in_group);
  assign last_column = (first_column > 10'(LAST_COLUMN - LANES + 1)) ? 10'(LAST_COLUMN)
                                                                      : first_column + 10'(LANES - 1);
  assign first_word = first_column[9:2];
  assign next_word = first_word + 8'd1;

  // read the words that no earlier group of the line has read
  assign read_first_word = first_column[1:0] == 2'd0;
  assign read_next_word = next_word <= last_column[9:2];

  // write the words whose last column this group merges
  assign write_first_word = {first_word, 2'd3} <= last_column;
  assign write_next_word = {next_word, 2'd3} <= last_column;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_access
    logic       takes_next;
    logic [7:0] word;

    assign takes_next = first_word[0] != 1'(macro);
    assign word = takes_next ? next_word : first_word;

    // The macros are kept idle during reset, when the valid bits may still
    // hold their power-up values. Line 0 reads nothing, because the first
    // groups of a strip would otherwise read the words that the last groups
    // of the strip before are writing.
    assign read_enable[macro] = in_valid & ~core_rst & line_known[0]
                                & (takes_next ? read_next_word : read_first_word);
    assign read_address[macro] = word[6:1];
    assign completes[macro] = takes_next ? write_next_word : write_first_word;
    assign complete_address[macro] = word[6:1];
  end

  // clear the lanes past the last column
  for (genvar lane = 0; lane < LANES; lane++) begin : g_in_strip
    assign in_strip[lane] = first_column + 10'(lane) <= 10'(LAST_COLUMN);
  end

  // mask lines before the first line of the strip
  for (genvar back = 1; back <= DEPTH; back++) begin : g_known
    assign line_known[back-1] = in_line >= mlaa_pkg::LINE_BITS'(back);
  end

  // read stage registers
  mlaa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (in_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_line <= in_line;
    read_group <= in_group;
    read_left <= in_left;
    read_top <= in_top;
    read_known <= line_known;
    read_first <= in_group == '0;
    read_start <= first_column[2:0];
    read_fresh <= read_enable;
    read_in_strip <= in_strip;
    read_completes <= completes;
    read_complete_address <= complete_address;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  // run table macros, interleaved by word
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic [63:0] word;
    logic        gated_clk;

    // Gate the read port on this cycle's read, because it follows in_valid
    // of the same cycle. The write port takes its enable a cycle ahead.
    mlaa_gated_rf_64x64 #(.READ_AHEAD(1'b0), .WRITE_AHEAD(1'b1)) u_rf (
      .clk        (clk),
      .core_rst   (core_rst),
      .test_en    (test_en),
      .read_next  (1'b0),
      .write_next (write_next[macro]),
      .rd_en      (read_enable[macro]),
      .rd_addr    (read_address[macro]),
      .rd_data    (read_data[macro]),
      .wr_en      (write_enable[macro]),
      .wr_addr    (write_address[macro]),
      .wr_data    (pending[macro*64 +: 64])
    );

    // Hold each word read for the next group, which shares it. The held word
    // lacks the merge of the group that read it, but the next group takes
    // only its own columns from it.
    mlaa_clock_gate u_held_gate (
      .clk         (clk),
      .enable      ((read_valid & read_fresh[macro]) | core_rst),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= read_data[macro];
    end

    assign held[macro] = word;

    assign columns[macro*64 +: 64] = read_fresh[macro] ? read_data[macro] : held[macro];
  end

  // line up the window, line y - k in bit k
  assign phase = read_line[2:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]            position;
    logic [ENTRY_BITS-1:0] entry;

    assign position = read_start + 3'(lane);
    assign entry = columns[position*ENTRY_BITS +: ENTRY_BITS] & {ENTRY_BITS{read_in_strip[lane]}};

    assign window_left[lane*9] = read_left[lane];
    assign window_top[lane*8] = read_top[lane];

    for (genvar back = 1; back <= DEPTH; back++) begin : g_back
      logic [2:0] slot;

      assign slot = phase - 3'(back);
      assign window_left[lane*9+back] = entry[{1'b0, slot}] & read_known[back-1];

      if (back < DEPTH) begin : g_top
        assign window_top[lane*8+back] = entry[{1'b1, slot}] & read_known[back-1];
      end
    end

  end

  // window stage registers
  mlaa_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (read_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (window_gated_clk)
  );

  always_ff @(posedge window_gated_clk) begin
    out_line <= read_line;
    out_group <= read_group;
    out_first <= read_first;
    out_left <= window_left;
    out_top <= window_top;
    window_completes <= read_completes;
    write_address <= read_complete_address;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  // Collect merged columns by column mod 8, which puts word w in half w mod 2
  // beside its macro. A word is written from here in the cycle after its last
  // column arrives. The next group may overwrite that half with the word two
  // ahead on the same edge, which the macro does not see.
  assign lane_left = PAIR_COLUMNS'(read_left);
  assign lane_top = PAIR_COLUMNS'(read_top);
  assign lane_in_strip = PAIR_COLUMNS'(read_in_strip);

  for (genvar column = 0; column < PAIR_COLUMNS; column++) begin : g_pending
    logic [2:0]            lane_index;
    logic                  taken;
    logic [ENTRY_BITS-1:0] entry;
    logic [ENTRY_BITS-1:0] merged;
    logic [ENTRY_BITS-1:0] kept;
    logic                  gated_clk;

    assign lane_index = 3'(column) - read_start;
    assign taken = lane_in_strip[lane_index];
    assign entry = columns[column*ENTRY_BITS +: ENTRY_BITS];

    // put line y in place of line y - 8
    for (genvar bit_index = 0; bit_index < DEPTH; bit_index++) begin : g_merge
      assign merged[bit_index] = (phase == 3'(bit_index)) ? lane_left[lane_index] : entry[bit_index];
      assign merged[DEPTH+bit_index] = (phase == 3'(bit_index)) ? lane_top[lane_index] : entry[DEPTH+bit_index];
    end

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read_valid & taken) | core_rst),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kept <= merged;
    end

    assign pending[column*ENTRY_BITS +: ENTRY_BITS] = kept;
  end

  // write back two cycles after the read, known one cycle before
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_write_enable
    assign write_enable[macro] = out_valid & ~core_rst & window_completes[macro];
    assign write_next[macro] = read_valid & ~core_rst & read_completes[macro];
  end

  // Hold the checks off until the first reset, because a two-state
  // simulation starts every flop, the reset synchronizer's included, at a
  // random value.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  // Groups of a line arrive in order, because a group takes the word that it
  // shares with the group before from that group's read.
  groups_in_order: assert property (@(posedge clk) disable iff (core_rst || !reset_seen)
    in_valid && (in_group != '0) |-> (int'(in_group) < GROUPS) && (in_group == read_group + GROUP_BITS'(1)));

  // no access beyond the last column
  words_inside: assert property (@(posedge clk) disable iff (core_rst || !reset_seen)
    in_valid |-> (first_word <= 8'(LAST_WORD))
                 && !(read_next_word && next_word > 8'(LAST_WORD))
                 && !(write_next_word && next_word > 8'(LAST_WORD)));

endmodule
