// Horizontal run search

module mlaa_hsearch #(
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
  input  logic [LANES*8-1:0]             in_records,
  input  logic [LANES-1:0]               in_top_below,
  input  logic [LANES-1:0]               in_left_below,
  input  logic [LANES*3-1:0]             in_down,
  input  logic [LANES*2-1:0]             in_down_shape,
  output logic                           d_valid,
  output logic [LANES*52-1:0]            d_edges
);

  localparam int AHEAD = (16 + LANES - 1) / LANES;
  localparam int COLUMNS = (AHEAD + 1) * LANES;
  localparam int REACH = mlaa_pkg::H_REACH;
  localparam int FIELDS = 15;
  localparam int ROWS = 2;

  logic [FIELDS*LANES-1:0]        arriving;
  logic [FIELDS*AHEAD*LANES-1:0]  held;
  logic [FIELDS*COLUMNS-1:0]      window;
  logic [AHEAD:0]                 keep_slot;
  logic                           opening;
  logic                           first_line;
  logic                           start;

  logic [COLUMNS-1:0]             top [ROWS];
  logic [COLUMNS-1:0]             above [ROWS];
  logic [COLUMNS-1:0]             below [ROWS];
  logic [2*COLUMNS-1:0]           shapes [ROWS];
  logic [LANES:0]                 left_flag;
  logic [3*LANES+2:0]             up;
  logic [2*LANES+1:0]             up_shape;
  logic [3*LANES+2:0]             down;
  logic [2*LANES+1:0]             down_shape;

  logic [3:0]                     state_length [ROWS];
  logic [1:0]                     state_shape [ROWS];
  logic [3:0]                     left_length [ROWS][LANES+1];
  logic [1:0]                     left_shape [ROWS][LANES+1];
  logic [3:0]                     right_length [ROWS][LANES];
  logic [1:0]                     right_shape [ROWS][LANES];
  logic [LANES*52-1:0]            edges;
  logic                           gated_clk;

  // pack the arriving columns, record bits first
  for (genvar lane = 0; lane < LANES; lane++) begin : g_arrive
    assign arriving[lane*FIELDS +: 3] = in_records[lane*8 +: 3];
    assign arriving[lane*FIELDS+3] = in_top_below[lane];
    assign arriving[lane*FIELDS+4] = in_left_below[lane];
    assign arriving[lane*FIELDS+5 +: 5] = in_records[lane*8+3 +: 5];
    assign arriving[lane*FIELDS+10 +: 3] = in_down[lane*3 +: 3];
    assign arriving[lane*FIELDS+13 +: 2] = in_down_shape[lane*2 +: 2];
  end

  assign window = {arriving, held};

  // Slots of the line after the output line look like pixels beyond x = 511
  // and are cleared, and so is the whole window on the first line of a strip,
  // whose older slots hold the previous strip.
  assign opening = in_group < GROUP_BITS'(AHEAD);
  assign first_line = in_line == '0;

  for (genvar slot = 0; slot <= AHEAD; slot++) begin : g_keep
    assign keep_slot[slot] = ~(opening & (first_line | ({1'b0, in_group} + (GROUP_BITS+1)'(slot) >= (GROUP_BITS+1)'(AHEAD))));
  end

  // unpack the window
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [4:0] flags;

    assign flags = window[column*FIELDS +: 5] & {5{keep_slot[column/LANES]}};

    assign top[0][column] = flags[0];
    assign below[0][column] = flags[1];
    assign above[0][column] = flags[2];
    assign top[1][column] = flags[3];
    assign below[1][column] = flags[4];
    assign above[1][column] = flags[1];

    // vertical runs of the output group and the column to its right
    if (column <= LANES) begin : g_vertical
      logic [9:0] runs;

      assign runs = window[column*FIELDS+5 +: 10] & {10{keep_slot[column/LANES]}};

      assign left_flag[column] = flags[1];
      assign up[column*3 +: 3] = runs[0 +: 3];
      assign up_shape[column*2 +: 2] = runs[3 +: 2];
      assign down[column*3 +: 3] = runs[5 +: 3];
      assign down_shape[column*2 +: 2] = runs[8 +: 2];
    end
  end

  // start each line with no run on the left
  assign start = (in_group == GROUP_BITS'(AHEAD)) | ~keep_slot[0];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [3:0] base_length;
    logic [1:0] base_shape;

    // end shapes from the left flags above and below the row boundary
    mlaa_classify #(.N(COLUMNS)) u_classify (
      .a     (above[row]),
      .b     (below[row]),
      .shape (shapes[row])
    );

    // Fold the group into the run from the left. This loop from state_length
    // back to itself, a saturating add and a LANES-bit priority encode, is the
    // longest path of the unit and the one that limits the lane count.
    assign base_length = start ? 4'd0 : state_length[row];
    assign base_shape = start ? shapes[row][1:0] : state_shape[row];

    for (genvar lane = 0; lane <= LANES; lane++) begin : g_left
      logic [4:0] extended;

      assign extended = {1'b0, base_length} + 5'(lane);

      always_comb begin
        left_length[row][lane] = (extended > 5'(REACH)) ? 4'(REACH) : extended[3:0];
        left_shape[row][lane] = base_shape;
        for (int prior = 0; prior < lane; prior++) begin
          if (!top[row][prior]) begin
            left_length[row][lane] = 4'(lane - 1 - prior);
            left_shape[row][lane] = shapes[row][2*(prior+1) +: 2];
          end
        end
      end
    end

    // look ahead for the run to the right
    for (genvar lane = 0; lane < LANES; lane++) begin : g_right
      logic run;

      always_comb begin
        run = 1'b1;
        right_length[row][lane] = 4'd0;
        for (int ahead = 1; ahead <= REACH; ahead++) begin
          run = run & top[row][lane+ahead];
          if (run) begin
            right_length[row][lane] = 4'(ahead);
          end
        end
      end

      assign right_shape[row][lane] = shapes[row][2*(lane+1+int'(right_length[row][lane])) +: 2];
    end
  end

  // pack top, bottom, left and right edges of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pack
    assign edges[lane*52+39 +: 13] = {top[0][lane], left_length[0][lane], right_length[0][lane],
                                      left_shape[0][lane], right_shape[0][lane]};
    assign edges[lane*52+26 +: 13] = {top[1][lane], left_length[1][lane], right_length[1][lane],
                                      left_shape[1][lane], right_shape[1][lane]};
    assign edges[lane*52+13 +: 13] = {left_flag[lane], 1'b0, up[lane*3 +: 3], 1'b0, down[lane*3 +: 3],
                                      up_shape[lane*2 +: 2], down_shape[lane*2 +: 2]};
    assign edges[lane*52 +: 13] = {left_flag[lane+1], 1'b0, up[(lane+1)*3 +: 3], 1'b0, down[(lane+1)*3 +: 3],
                                   up_shape[(lane+1)*2 +: 2], down_shape[(lane+1)*2 +: 2]};
  end

  // search stage registers
  mlaa_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held <= window[FIELDS*COLUMNS-1:FIELDS*LANES];
    for (int row = 0; row < ROWS; row++) begin
      state_length[row] <= left_length[row][LANES];
      state_shape[row] <= left_shape[row][LANES];
    end
    d_edges <= edges;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= in_valid;
    end
  end

endmodule
