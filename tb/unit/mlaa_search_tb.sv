// Edge analysis testbench

module mlaa_search_tb #(
  parameter int LANES = mlaa_pkg::LANES,
  parameter int STRIPS = 16,
  parameter int MAX_HEIGHT = 32,
  parameter int TALL_HEIGHT = 0
);

  localparam int WIDTH = mlaa_pkg::STRIP_WIDTH;
  localparam int GROUPS = (WIDTH + LANES - 1) / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PHASES = 8;
  localparam int AHEAD = (16 + LANES - 1) / LANES;
  localparam int LATENCY = mlaa_pkg::SEARCH_LAT;
  localparam int LINE_BITS = mlaa_pkg::LINE_BITS;
  localparam int HISTORY = 16;
  localparam int READ_LAG = 4;

  logic                   clk;
  logic                   core_rst;
  logic                   test_en;
  logic                   f_valid;
  logic [LINE_BITS-1:0]   f_line;
  logic [GROUP_BITS-1:0]  f_group;
  logic [LANES-1:0]       f_left;
  logic [LANES-1:0]       f_top;
  logic                   v_valid;
  logic [LINE_BITS-1:0]   v_line;
  logic [GROUP_BITS-1:0]  v_group;
  logic [LANES*8-1:0]     v_records;
  logic [LANES-1:0]       v_top_below;
  logic [LANES-1:0]       v_left_below;
  logic [LANES*3-1:0]     v_down;
  logic [LANES*2-1:0]     v_down_shape;
  logic [LANES*8-1:0]     e_records;
  logic                   d_valid;
  logic [LANES*52-1:0]    d_edges;

  // two images, so that one strip can drain while the next is launched
  bit                     left_flag [2][MAX_HEIGHT][WIDTH];
  bit                     top_flag [2][MAX_HEIGHT][WIDTH];
  int                     heights [2];
  byte                    label [MAX_HEIGHT][WIDTH];

  // launches of the last cycles, by cycle
  bit                     launched [HISTORY];
  int                     launch_image [HISTORY];
  int                     launch_line [HISTORY];
  int                     launch_group [HISTORY];

  longint                 cycle;
  int                     errors;
  longint                 launches;
  longint                 pixels;
  longint                 descriptors;
  longint                 open_left;
  longint                 open_right;
  longint                 present_edges;
  longint                 unknown_outputs;
  longint                 border_runs;
  longint                 blank_lanes;
  longint                 gaps [PHASES];
  longint                 line_gaps;
  int                     resets;

  mlaa_vsearch #(.LANES(LANES)) u_vsearch (
    .clk          (clk),
    .core_rst     (core_rst),
    .test_en      (test_en),
    .f_valid      (f_valid),
    .f_line       (f_line),
    .f_group      (f_group),
    .f_left       (f_left),
    .f_top        (f_top),
    .v_valid      (v_valid),
    .v_line       (v_line),
    .v_group      (v_group),
    .v_records    (v_records),
    .v_top_below  (v_top_below),
    .v_left_below (v_left_below),
    .v_down       (v_down),
    .v_down_shape (v_down_shape)
  );

  mlaa_edgebuf #(.LANES(LANES)) u_edgebuf (
    .clk        (clk),
    .core_rst   (core_rst),
    .test_en    (test_en),
    .f_valid    (f_valid),
    .f_line     (f_line),
    .f_group    (f_group),
    .wr_valid   (v_valid),
    .wr_line    (v_line),
    .wr_group   (v_group),
    .wr_records (v_records),
    .rd_records (e_records)
  );

  mlaa_hsearch #(.LANES(LANES)) u_hsearch (
    .clk           (clk),
    .core_rst      (core_rst),
    .test_en       (test_en),
    .in_valid      (v_valid),
    .in_line       (v_line),
    .in_group      (v_group),
    .in_records    (e_records),
    .in_top_below  (v_top_below),
    .in_left_below (v_left_below),
    .in_down       (v_down),
    .in_down_shape (v_down_shape),
    .d_valid       (d_valid),
    .d_edges       (d_edges)
  );

  // A record flop of the gather loads only for a pixel of the group written,
  // or in reset.
  for (genvar position = 0; position < 16; position++) begin : g_gather_check
    always @(posedge clk) begin
      int first;
      logic wanted;
      first = LANES * int'(v_group);
      wanted = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((first + lane) % 16 == position && first + lane < WIDTH) wanted = 1'b1;
      end
      wanted = (v_valid & wanted) | core_rst;
      if (u_edgebuf.g_gather[position].u_gate.enable !== wanted) begin
        errors++;
        if (errors <= 20) $display("ERROR: cycle %0d record gate %0d enable %b, expected %b", cycle,
                                   position, u_edgebuf.g_gather[position].u_gate.enable, wanted);
      end
    end
  end

  initial begin
    clk = 1'b0;
    core_rst = 1'b1;
    f_valid = 1'b0;
    forever #5 clk = ~clk;
  end

  // flags of the specification, 0 outside the strip
  function automatic bit flag_left(int image, int x, int y);
    if (x < 0 || x >= WIDTH || y < 0 || y >= heights[image]) return 1'b0;
    return left_flag[image][y][x];
  endfunction

  function automatic bit flag_top(int image, int x, int y);
    if (x < 0 || x >= WIDTH || y < 0 || y >= heights[image]) return 1'b0;
    return top_flag[image][y][x];
  endfunction

  function automatic logic [1:0] shape(bit a, bit b);
    if (a && !b) return 2'd1;
    if (!a && b) return 2'd2;
    return 2'd0;
  endfunction

  // horizontal run through pixel x on row boundary r
  function automatic logic [12:0] horizontal(int image, int x, int r);
    int left_distance;
    int right_distance;
    logic [1:0] left_shape;
    logic [1:0] right_shape;
    left_distance = 0;
    while (left_distance < 15 && flag_top(image, x - left_distance - 1, r)) left_distance++;
    right_distance = 0;
    while (right_distance < 15 && flag_top(image, x + right_distance + 1, r)) right_distance++;
    left_shape = shape(flag_left(image, x - left_distance, r - 1), flag_left(image, x - left_distance, r));
    right_shape = shape(flag_left(image, x + right_distance + 1, r - 1), flag_left(image, x + right_distance + 1, r));
    return {flag_top(image, x, r), 4'(left_distance), 4'(right_distance), left_shape, right_shape};
  endfunction

  // vertical run on column boundary b through line r, all 0 without an edge
  function automatic logic [12:0] vertical(int image, int b, int r);
    int up_distance;
    int down_distance;
    logic [1:0] up_shape;
    logic [1:0] down_shape;
    if (!flag_left(image, b, r)) return 13'd0;
    up_distance = 0;
    while (up_distance < 7 && flag_left(image, b, r - up_distance - 1)) up_distance++;
    down_distance = 0;
    while (down_distance < 7 && flag_left(image, b, r + down_distance + 1)) down_distance++;
    up_shape = shape(flag_top(image, b - 1, r - up_distance), flag_top(image, b, r - up_distance));
    down_shape = shape(flag_top(image, b - 1, r + down_distance + 1), flag_top(image, b, r + down_distance + 1));
    return {1'b1, 4'(up_distance), 4'(down_distance), up_shape, down_shape};
  endfunction

  // Build a flag image from random blocks of a few labels, with wide and tall
  // blocks for open runs and some noise.
  task automatic make_image(int image, int height);
    int blocks;
    int noise;
    heights[image] = height;
    for (int y = 0; y < MAX_HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        label[y][x] = 0;
      end
    end
    blocks = $urandom_range(10, 120);
    for (int block = 0; block < blocks; block++) begin
      int left;
      int width;
      int top;
      int tall;
      int value;
      int kind;
      kind = $urandom_range(0, 11);
      left = $urandom_range(0, WIDTH - 1) - 20;
      top = $urandom_range(0, height + 4) - 4;
      value = $urandom_range(1, 3);
      if (kind < 4) begin
        width = $urandom_range(1, 24);
        tall = $urandom_range(1, 12);
      end else if (kind < 7) begin
        width = $urandom_range(10, 160);
        tall = $urandom_range(1, 4);
      end else if (kind < 9) begin
        width = $urandom_range(1, 3);
        tall = $urandom_range(6, MAX_HEIGHT);
      end else if (kind < 10) begin
        left = -1;
        width = WIDTH + 2;
        tall = $urandom_range(1, 3);
      end else begin
        // narrow tall blocks on the first and last four columns
        left = (kind == 10) ? $urandom_range(0, 4) - 2 : WIDTH - $urandom_range(1, 6);
        width = $urandom_range(1, 4);
        tall = $urandom_range(2, MAX_HEIGHT);
      end
      for (int y = top; y < top + tall; y++) begin
        for (int x = left; x < left + width; x++) begin
          if (y >= 0 && y < height && x >= 0 && x < WIDTH) label[y][x] = byte'(value);
        end
      end
    end
    noise = $urandom_range(0, 3) * 16;
    for (int y = 0; y < MAX_HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        bit left_edge;
        bit top_edge;
        left_edge = (y < height) && (x > 0) && (label[y][x] != label[y][x-1]);
        top_edge = (y < height) && (y > 0) && (label[y][x] != label[y-1][x]);
        if (noise != 0 && $urandom_range(0, 1023) < noise) left_edge = (y < height) && (x > 0) && !left_edge;
        if (noise != 0 && $urandom_range(0, 1023) < noise) top_edge = (y < height) && (y > 0) && !top_edge;
        left_flag[image][y][x] = left_edge;
        top_flag[image][y][x] = top_edge;
      end
    end
  endtask

  // compare one output group with the formulas
  task automatic check_group(int image, int line, int group);
    for (int lane = 0; lane < LANES; lane++) begin
      int x;
      logic [51:0] expected;
      logic [51:0] actual;
      logic [51:0] compare;
      x = group * LANES + lane;
      expected = {horizontal(image, x, line), horizontal(image, x, line + 1), vertical(image, x, line),
                  vertical(image, x + 1, line)};
      actual = d_edges[lane*52 +: 52];
      compare = '1;

      // The shape of an open left end is not used and not compared.
      if (expected[50:47] == 4'd15) compare[42:41] = 2'b00;
      if (expected[37:34] == 4'd15) compare[29:28] = 2'b00;
      if (expected[50:47] == 4'd15) open_left++;
      if (expected[46:43] == 4'd15) open_right++;
      present_edges += int'(expected[51]) + int'(expected[38]) + int'(expected[25]) + int'(expected[12]);
      if ((x < 4 || (x >= WIDTH - 4 && x < WIDTH)) && expected[25] && expected[24:17] != 8'd0) border_runs++;
      if (x >= WIDTH) blank_lanes++;

      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        logic [12:0] mask;
        mask = compare[edge_index*13 +: 13];
        descriptors++;
        if ((actual[edge_index*13 +: 13] & mask) !== (expected[edge_index*13 +: 13] & mask)) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR: line %0d pixel %0d %s edge %b_%04b_%04b_%02b_%02b, expected %b_%04b_%04b_%02b_%02b",
                     line, x, (edge_index == 3) ? "top" : (edge_index == 2) ? "bottom" : (edge_index == 1) ? "left" : "right",
                     actual[edge_index*13+12], actual[edge_index*13+8 +: 4], actual[edge_index*13+4 +: 4],
                     actual[edge_index*13+2 +: 2], actual[edge_index*13 +: 2],
                     expected[edge_index*13+12], expected[edge_index*13+8 +: 4], expected[edge_index*13+4 +: 4],
                     expected[edge_index*13+2 +: 2], expected[edge_index*13 +: 2]);
          end
        end
      end
      pixels++;
    end
  endtask

  // Check the outputs of this cycle against the launch of eight cycles ago,
  // then drive this cycle's inputs.
  task automatic step(bit valid, int image, int line, int group, bit reset);
    int old;
    old = int'((cycle - LATENCY) % HISTORY);
    if (cycle >= LATENCY) begin
      if (d_valid !== launched[old]) begin
        errors++;
        if (errors <= 20) $display("ERROR: cycle %0d d_valid %b, expected %b", cycle, d_valid, launched[old]);
      end else if (d_valid) begin
        int output_line;
        int output_group;
        if ($isunknown(d_edges)) unknown_outputs++;
        if (launch_group[old] >= AHEAD) begin
          output_line = launch_line[old] - 8;
          output_group = launch_group[old] - AHEAD;
        end else begin
          output_line = launch_line[old] - 9;
          output_group = GROUPS + launch_group[old] - AHEAD;
        end
        if (output_line >= 0 && output_line < heights[launch_image[old]]) begin
          check_group(launch_image[old], output_line, output_group);
        end
      end
    end

    // compare the record read enables with the launch four cycles back
    if (cycle >= READ_LAG) begin
      int first;
      bit wanted;
      old = int'((cycle - READ_LAG) % HISTORY);
      first = LANES * launch_group[old];
      wanted = launched[old] && (first % 8 == 0 || first % 8 > 8 - LANES)
               && (first + LANES - 1) / 8 < WIDTH / 8 && launch_line[old] >= 8;
      if ((|u_edgebuf.read_enable) !== wanted) begin
        errors++;
        if (errors <= 20) $display("ERROR: cycle %0d record read enable %b, expected %b", cycle,
                                   |u_edgebuf.read_enable, wanted);
      end
    end

    core_rst = reset;
    f_valid = valid;
    f_line = LINE_BITS'(line);
    f_group = GROUP_BITS'(group);
    for (int lane = 0; lane < LANES; lane++) begin
      f_left[lane] = valid && flag_left(image, group * LANES + lane, line);
      f_top[lane] = valid && flag_top(image, group * LANES + lane, line);
    end

    // a reset drops every launch still in the pipeline
    if (reset) begin
      for (int index = 0; index < HISTORY; index++) launched[index] = 1'b0;
    end
    launched[cycle % HISTORY] = valid && !reset;
    launch_image[cycle % HISTORY] = image;
    launch_line[cycle % HISTORY] = line;
    launch_group[cycle % HISTORY] = group;
    if (valid && !reset) launches++;
    cycle++;
  endtask

  task automatic idle(int count, bit reset);
    repeat (count) begin
      @(negedge clk);
      step(1'b0, 0, 0, 0, reset);
    end
  endtask

  initial begin
    int height;
    int total;
    int image;
    int gap_rate;
    bit aborted;
    errors = 0;
    cycle = 0;
    launches = 0;
    pixels = 0;
    descriptors = 0;
    open_left = 0;
    open_right = 0;
    present_edges = 0;
    unknown_outputs = 0;
    border_runs = 0;
    blank_lanes = 0;
    line_gaps = 0;
    for (int phase = 0; phase < PHASES; phase++) gaps[phase] = 0;
    resets = 0;
    test_en = 1'b0;
    heights[0] = 1;
    heights[1] = 1;
    for (int index = 0; index < HISTORY; index++) launched[index] = 1'b0;

    // hold reset for a few cycles
    idle(8, 1'b1);
    idle(4, 1'b0);

    for (int strip = 0; strip < STRIPS; strip++) begin
      image = strip % 2;
      case ($urandom_range(0, 9))
        0: height = $urandom_range(1, 11);
        1: height = $urandom_range(21, 32);
        default: height = $urandom_range(12, 20);
      endcase
      if (strip == 0 && TALL_HEIGHT != 0) height = TALL_HEIGHT;
      make_image(image, height);
      total = (height + 8) * GROUPS + AHEAD;
      $display("search: strip %0d, %0d lines, %0d launches, %0d lanes", strip, height, total, LANES);

      // Cut some strips short with a reset, which leaves the run table and the
      // record memories full of that strip's lines.
      aborted = $urandom_range(0, 4) == 0;
      if (aborted) begin
        total = $urandom_range(1, total - 1);
        $display("search: strip %0d is cut short after %0d launches", strip, total);
      end

      // Launch one group at a time. Some strips run without gaps, the others
      // have gaps of one to three cycles before any group.
      gap_rate = $urandom_range(0, 3) * 4;
      for (int launch = 0; launch < total; launch++) begin
        int group;
        group = launch % GROUPS;
        if (gap_rate != 0 && $urandom_range(0, 15) < gap_rate) begin
          idle($urandom_range(1, 3), 1'b0);
          gaps[group % PHASES]++;
          if (group == 0 || group == GROUPS - 1) line_gaps++;
        end
        @(negedge clk);
        step(1'b1, image, launch / GROUPS, group, 1'b0);
      end

      // reset at once after a cut, and sometimes drain and reset between strips
      if (aborted) begin
        idle($urandom_range(1, 6), 1'b1);
        resets++;
      end else if ($urandom_range(0, 3) == 0) begin
        idle(LATENCY + 4, 1'b0);
        idle($urandom_range(1, 6), 1'b1);
        resets++;
      end else begin
        idle($urandom_range(0, 4), 1'b0);
      end
      $display("search: %0d pixels and %0d descriptors compared, %0d errors", pixels, descriptors, errors);
    end

    // drain the pipeline
    idle(LATENCY + 4, 1'b0);

    if (unknown_outputs != 0) begin
      errors++;
      $display("ERROR: %0d launches gave unknown descriptors", unknown_outputs);
    end
    if (pixels == 0 || open_left == 0 || open_right == 0 || border_runs < 8 * STRIPS) begin
      errors++;
      $display("ERROR: too little was compared");
    end
    if (WIDTH % LANES != 0 && blank_lanes == 0) begin
      errors++;
      $display("ERROR: no blank lane of the last group was compared");
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      if (gaps[phase] == 0 || line_gaps == 0) begin
        errors++;
        $display("ERROR: no launch gap before a group %0d modulo %0d or at a line end", phase, PHASES);
      end
    end
    $display("search: %0d vertical runs in the outer four columns, %0d blank lanes, %0d gaps at line ends",
             border_runs, blank_lanes, line_gaps);
    $display("search: %0d launches, %0d resets, %0d present edges, %0d open left and %0d open right runs",
             launches, resets, present_edges, open_left, open_right);
    if (errors != 0) begin
      $fatal(1, "search: FAIL, %0d errors", errors);
    end
    $display("search: PASS, %0d pixels and %0d descriptors compared", pixels, descriptors);
    $finish;
  end

endmodule
