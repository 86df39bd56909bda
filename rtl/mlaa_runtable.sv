// Run table

module mlaa_runtable #(
  parameter int LANES = mlaa_pkg::LANES,
  localparam int GROUP_BITS = $clog2(mlaa_pkg::STRIP_WIDTH / LANES)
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

  localparam int WORD_COLUMNS = 4;
  localparam int SPAN = WORD_COLUMNS / LANES;
  localparam int ENTRY_BITS = 16;
  localparam int DEPTH = 8;

  if (LANES != 2 && LANES != 4) begin : g_lanes_unsupported
    $fatal(1, "mlaa_runtable supports 2 or 4 lanes");
  end

  logic                    read_macro;
  logic [5:0]              read_address;
  logic [1:0]              read_enable;
  logic [DEPTH-1:0]        line_known;
  logic                    read_gated_clk;
  logic                    read_valid;
  logic [mlaa_pkg::LINE_BITS-1:0] read_line;
  logic [GROUP_BITS-1:0]   read_group;
  logic                    read_first;
  logic [LANES-1:0]        read_left;
  logic [LANES-1:0]        read_top;
  logic [DEPTH-1:0]        read_known;
  logic [1:0]              read_offset;
  logic [2:0]              phase;
  logic [63:0]             read_data [2];
  logic [63:0]             word;
  logic [LANES*9-1:0]      window_left;
  logic [LANES*8-1:0]      window_top;
  logic [LANES*ENTRY_BITS-1:0] merged;
  logic                    window_gated_clk;
  logic [LANES*ENTRY_BITS-1:0] write_group;
  logic [WORD_COLUMNS*ENTRY_BITS-1:0] write_data;
  logic                    write_macro;
  logic [5:0]              write_address;
  logic                    write_last;
  logic [1:0]              write_enable;

  // Address the word of the arriving group. The macros are kept idle during
  // reset, when the valid bits may still hold their power-up values.
  assign read_macro = in_group[GROUP_BITS-1];
  assign read_address = in_group[GROUP_BITS-2 -: 6];

  for (genvar macro = 0; macro < 2; macro++) begin : g_read_enable
    assign read_enable[macro] = in_valid & ~core_rst & (read_macro == 1'(macro));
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
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  // run table macros, columns 0 to 255 and 256 to 511
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    mlaa_rf_64x64 u_rf (
      .clk     (clk),
      .rd_en   (read_enable[macro]),
      .rd_addr (read_address),
      .rd_data (read_data[macro]),
      .wr_en   (write_enable[macro]),
      .wr_addr (write_address),
      .wr_data (write_data)
    );
  end

  // pick the macro and line up the window, line y - k in bit k
  assign phase = read_line[2:0];
  assign word = read_group[GROUP_BITS-1] ? read_data[1] : read_data[0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]            position;
    logic [ENTRY_BITS-1:0] entry;

    assign position = read_offset + 2'(lane);
    assign entry = word[position*ENTRY_BITS +: ENTRY_BITS];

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

    // put line y in place of line y - 8
    for (genvar bit_index = 0; bit_index < DEPTH; bit_index++) begin : g_merge
      assign merged[lane*ENTRY_BITS+bit_index] = (phase == 3'(bit_index)) ? read_left[lane] : entry[bit_index];
      assign merged[lane*ENTRY_BITS+DEPTH+bit_index] = (phase == 3'(bit_index)) ? read_top[lane] : entry[DEPTH+bit_index];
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
    write_group <= merged;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  // gather the groups of one table word
  if (SPAN == 1) begin : g_whole_word
    assign read_offset = 2'd0;
    assign write_data = write_group;
    assign write_last = 1'b1;
  end else begin : g_half_word
    logic [LANES*ENTRY_BITS-1:0] write_first;

    // The first half of a word is the group launched just before, because
    // groups launch in whole memory words.
    always_ff @(posedge window_gated_clk) begin
      write_first <= write_group;
    end

    assign read_offset = {read_group[0], 1'b0};
    assign write_data = {write_group, write_first};
    assign write_last = out_group[0];
  end

  // write back two cycles after the read
  assign write_macro = out_group[GROUP_BITS-1];
  assign write_address = out_group[GROUP_BITS-2 -: 6];

  for (genvar macro = 0; macro < 2; macro++) begin : g_write_enable
    assign write_enable[macro] = out_valid & ~core_rst & write_last & (write_macro == 1'(macro));
  end

endmodule
