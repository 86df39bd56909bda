// Launch and strip control

module mlaa_ctrl #(
  parameter int LANES = mlaa_pkg::LANES,
  localparam int GROUPS = (mlaa_pkg::STRIP_WIDTH + LANES - 1) / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int LINE_BITS = mlaa_pkg::LINE_BITS
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  test_en,

  // shadow settings
  input  logic [7:0]            set_threshold,
  input  logic [11:0]           set_height,

  // status to the register side
  output logic                  strip_done,
  output logic                  strip_active,
  output logic                  frame_error,

  // ports
  input  logic                  strip_start,
  input  logic                  frame_error_in,
  input  logic                  word_ready,
  input  logic                  credit_ok,
  input  logic                  strip_end,
  output logic [11:0]           active_height,
  output logic [7:0]            threshold,

  // launch decision
  output logic                  claim,
  output logic                  reserve,

  // launch stage: line above
  output logic                  above_read,
  output logic [3:0]            above_bank,
  output logic [5:0]            above_word,

  // one stage later: input and line above move to the group
  output logic                  group_valid,
  output logic                  group_load,
  output logic                  group_shift,
  output logic [2:0]            group_phase,
  output logic [3:0]            write_bank,
  output logic [5:0]            write_word,

  // luma stage
  output logic                  luma_valid,

  // edge stage
  output logic                  has_left,
  output logic                  has_above,
  output logic [LANES-1:0]      is_blank,

  // flag stage
  output logic [LINE_BITS-1:0]  f_line,
  output logic [GROUP_BITS-1:0] f_group,

  // descriptor stage and blender reads
  output logic                  read_valid,
  output logic                  read_output,
  output logic                  read_top,
  output logic                  read_bottom,
  output logic                  read_center,
  output logic                  read_shift,
  output logic                  read_first,
  output logic                  read_last,
  output logic [2:0]            read_phase,
  output logic [3:0]            read_bank,
  output logic [5:0]            read_word
);

  // The launch stage is stage 0. Luma is formed at stage 2, flags at
  // stage 4 and the descriptors arrive at stage 12.
  localparam int LUMA_STAGE = 2;
  localparam int EDGE_STAGE = LUMA_STAGE + mlaa_pkg::LUMA_LAT;
  localparam int FLAG_STAGE = EDGE_STAGE + mlaa_pkg::EDGE_LAT;
  localparam int READ_STAGE = FLAG_STAGE + mlaa_pkg::SEARCH_LAT;

  localparam int WIDTH = mlaa_pkg::STRIP_WIDTH;
  localparam int TRAIL = (16 + LANES - 1) / LANES;
  localparam int LAST_GROUP = GROUPS - 1;

  // Lanes of the last group that hold a pixel of the line
  localparam int LAST_LANES = WIDTH - LANES * LAST_GROUP;

  // The input stream takes beat (L g + L - 1) / 8 for group g, and the
  // blender streams word (L g + L) / 8, the right neighbor included.
  // Past pixel 511 the step takes no word.
  localparam int INPUT_REACH = LANES - 1;
  localparam int OUTPUT_REACH = LANES;

  localparam int POSITION_WIDTH = 1 + LINE_BITS + GROUP_BITS;
  localparam int EARLY_WIDTH = 2 + 3 + 4 + 6;
  localparam int READ_WIDTH = 7 + 3 + 4 + 6;

  function automatic logic [7:0] step_mask(input int reach);
    logic [7:0] mask;
    for (int phase = 0; phase < 8; phase++) begin
      mask[phase] = mlaa_pkg::word_step(LANES, phase, reach);
    end
    return mask;
  endfunction

  localparam logic [7:0] INPUT_STEPS = step_mask(INPUT_REACH);
  localparam logic [7:0] OUTPUT_STEPS = step_mask(OUTPUT_REACH);

  logic                      launch_active;
  logic [LINE_BITS-1:0]      line;
  logic [GROUP_BITS-1:0]     group;
  logic [3:0]                line_bank;
  logic [LINE_BITS-1:0]      lines_left;
  logic [11:0]               start_height;

  logic                      line_blank;
  logic                      output_high;
  logic                      output_low;
  logic                      top_high;
  logic                      top_low;
  logic                      bottom_high;
  logic                      bottom_low;
  logic                      flush_end;
  logic                      line_first;
  logic                      group_last;

  logic                      trailing;
  logic [GROUP_BITS-1:0]     out_group;
  logic                      group_output;
  logic                      input_step;
  logic                      input_pop;
  logic [9:0]                input_end;
  logic [5:0]                input_word;
  logic                      word_done;
  logic                      center_step;
  logic                      center_last;
  logic [9:0]                center_end;
  logic [5:0]                center_word;
  logic [3:0]                output_bank;
  logic                      top_inside;
  logic                      bottom_inside;

  logic                      needs_input;
  logic                      needs_credit;
  logic                      launch;
  logic                      final_launch;

  logic                      launch_clk;
  logic                      early_clk;
  logic                      stage_valid [READ_STAGE+1];
  logic [POSITION_WIDTH-1:0] position [FLAG_STAGE+1];
  logic [READ_WIDTH-1:0]     read_info [READ_STAGE+1];
  logic [POSITION_WIDTH-1:0] launch_position;
  logic [READ_WIDTH-1:0]     launch_read_info;
  logic [EARLY_WIDTH-1:0]    launch_early;
  logic [EARLY_WIDTH-1:0]    early_q;
  logic                      above_inside;
  logic                      settings_clk;
  logic [POSITION_WIDTH-1:0] edge_position;
  logic [GROUP_BITS-1:0]     edge_group;
  logic                      edge_input;
  logic                      early_load;
  logic                      early_shift;

  // track the strip
  always_ff @(posedge clk) begin
    if (core_rst) begin
      strip_active <= 1'b0;
      strip_done <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      strip_done <= strip_end;
      frame_error <= frame_error_in;
      if (strip_start) begin
        strip_active <= 1'b1;
      end else if (strip_end) begin
        strip_active <= 1'b0;
      end
    end
  end

  // Take the active settings from the shadow copy as it stood when the strip's
  // first beat was granted, two cycles before strip_start.
  mlaa_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (strip_start | core_rst),
    .test_enable (test_en),
    .gated_clk   (settings_clk)
  );

  assign start_height = (set_height == 12'd0) ? 12'd1 : set_height;

  always_ff @(posedge settings_clk) begin
    threshold <= set_threshold;
    active_height <= start_height;
  end

  // Count the lines left to the end of the flush beside the line itself, so
  // that each line is classified by comparing a counter with a constant.
  // Output line o is y - 8, or y - 9 for the trailing groups.
  assign line_blank = lines_left <= LINE_BITS'(8);
  assign output_high = (line >= LINE_BITS'(8)) & (lines_left != '0);
  assign output_low = line >= LINE_BITS'(9);
  assign top_high = line >= LINE_BITS'(9);
  assign top_low = line >= LINE_BITS'(10);
  assign bottom_high = lines_left >= LINE_BITS'(2);
  assign bottom_low = lines_left != '0;
  assign flush_end = lines_left == '0;
  assign line_first = line == '0;
  assign group_last = group == GROUP_BITS'(LAST_GROUP);

  // place the output group
  assign trailing = group < GROUP_BITS'(TRAIL);
  assign out_group = trailing ? group + GROUP_BITS'(GROUPS - TRAIL) : group - GROUP_BITS'(TRAIL);
  assign group_output = trailing ? output_low : output_high;

  // Step the input at the groups that end in a new beat. The step of a
  // last group that ends past pixel 511 pops no beat.
  assign input_step = INPUT_STEPS[group[2:0]];
  assign input_pop = input_step & ~(group_last & (LANES * GROUPS > WIDTH));
  assign input_end = 10'(LANES * group + INPUT_REACH);
  assign input_word = input_end[8:3];

  // A group completes an output word where its span crosses a word end.
  // The blender streams step there too, and in group 0 of each line.
  assign word_done = OUTPUT_STEPS[out_group[2:0]];
  assign center_step = word_done | (out_group == '0);
  assign center_last = out_group == GROUP_BITS'(LAST_GROUP);
  assign center_end = 10'(LANES * out_group + OUTPUT_REACH);
  assign center_word = center_end[8:3];

  // Line o lies in bank y + 2, or y + 1 for the trailing groups, modulo 10.
  assign output_bank = trailing ? ((line_bank >= 4'd9) ? line_bank - 4'd9 : line_bank + 4'd1)
                                : ((line_bank >= 4'd8) ? line_bank - 4'd8 : line_bank + 4'd2);

  assign top_inside = trailing ? top_low : top_high;
  assign bottom_inside = trailing ? bottom_low : bottom_high;

  // launch a group when its input is held and its output has room
  assign needs_input = ~line_blank & input_pop;
  assign needs_credit = group_output & word_done;
  assign launch = launch_active & (~needs_input | word_ready) & (~needs_credit | credit_ok);
  assign final_launch = flush_end & (group == GROUP_BITS'(TRAIL - 1));

  assign claim = launch & needs_input;
  assign reserve = launch & needs_credit;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      launch_active <= 1'b0;
      line <= '0;
      lines_left <= '0;
      group <= '0;
      line_bank <= '0;
    end else if (strip_start) begin
      launch_active <= 1'b1;
      line <= '0;
      lines_left <= LINE_BITS'(start_height) + LINE_BITS'(8);
      group <= '0;
      line_bank <= '0;
    end else if (launch) begin
      if (group_last) begin
        group <= '0;
        line <= line + 1'b1;
        lines_left <= lines_left - 1'b1;
        line_bank <= (line_bank == 4'd9) ? 4'd0 : line_bank + 4'd1;
      end else begin
        group <= group + 1'b1;
      end
      if (final_launch) begin
        launch_active <= 1'b0;
      end
    end
  end

  // register the launch
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= launch;
    end
  end

  mlaa_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch | core_rst),
    .test_enable (test_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    above_inside <= needs_input & ~line_first;
    above_bank <= (line_bank == 4'd0) ? 4'd9 : line_bank - 4'd1;
    above_word <= input_word;
    launch_early <= {needs_input, input_step, group[2:0], line_bank, input_word};
    launch_position <= {~line_blank, line, group};
    launch_read_info <= {group_output, group_output & top_inside, group_output & bottom_inside,
                         group_output & center_step & ~center_last, center_step,
                         out_group == '0, center_last, out_group[2:0], output_bank, center_word};
  end

  assign position[0] = launch_position;
  assign read_info[0] = launch_read_info;
  assign above_read = stage_valid[0] & above_inside;

  // carry the launch down the pipeline
  for (genvar stage = 1; stage <= READ_STAGE; stage++) begin : g_stage
    logic gated_clk;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1] | core_rst),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    if (stage <= FLAG_STAGE) begin : g_position
      logic [POSITION_WIDTH-1:0] position_q;

      always_ff @(posedge gated_clk) begin
        position_q <= position[stage-1];
      end

      assign position[stage] = position_q;
    end

    logic [READ_WIDTH-1:0] read_info_q;

    always_ff @(posedge gated_clk) begin
      read_info_q <= read_info[stage-1];
    end

    assign read_info[stage] = read_info_q;
  end

  // move the input and the line above to the group
  mlaa_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (stage_valid[0] | core_rst),
    .test_enable (test_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_q <= launch_early;
  end

  assign {early_load, early_shift, group_phase, write_bank, write_word} = early_q;

  assign group_valid = stage_valid[1];
  assign group_load = stage_valid[1] & early_load;
  assign group_shift = stage_valid[1] & early_shift;

  assign luma_valid = stage_valid[LUMA_STAGE];

  // mark the strip borders and the lanes past pixel 511 for the edge flags
  assign edge_position = position[EDGE_STAGE];
  assign edge_input = edge_position[POSITION_WIDTH-1];
  assign edge_group = edge_position[GROUP_BITS-1:0];

  assign has_above = edge_position[GROUP_BITS +: LINE_BITS] != '0;
  assign has_left = edge_group != '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_blank
    if (lane < LAST_LANES) begin : g_inside
      assign is_blank[lane] = ~edge_input;
    end else begin : g_past_end
      assign is_blank[lane] = ~edge_input | (edge_group == GROUP_BITS'(LAST_GROUP));
    end
  end

  // hand the position to the search
  assign f_line = position[FLAG_STAGE][GROUP_BITS +: LINE_BITS];
  assign f_group = position[FLAG_STAGE][GROUP_BITS-1:0];

  // unpack the blender reads
  assign read_valid = stage_valid[READ_STAGE];
  assign {read_output, read_top, read_bottom, read_center, read_shift, read_first, read_last,
          read_phase, read_bank, read_word} = read_info[READ_STAGE];

  // Hold the checks off until the first reset, because a two-state
  // simulation starts every flop, the reset synchronizer's included, at a
  // random value.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  // Every word that a stream reads or writes lies inside the line, so the
  // six bits of the word index never wrap.
  input_inside: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || !reset_seen)
    launch && input_pop |-> input_end < 10'(WIDTH));
  center_inside: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || !reset_seen)
    launch && center_step && !center_last |-> center_end < 10'(WIDTH));

endmodule
