// Launch and strip control

module mlaa_ctrl #(
  parameter int LANES = mlaa_pkg::LANES,
  localparam int WORD_GROUPS = 8 / LANES,
  localparam int PHASE_BITS = $clog2(WORD_GROUPS),
  localparam int GROUP_BITS = $clog2(mlaa_pkg::STRIP_WIDTH / LANES),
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

  // launch stage
  output logic                  claim,
  output logic                  reserve,
  output logic                  above_read,
  output logic [3:0]            above_bank,
  output logic [5:0]            above_word,

  // one stage later
  output logic                  word_load,
  output logic                  above_load,

  // luma stage
  output logic                  luma_valid,
  output logic [PHASE_BITS-1:0] luma_phase,
  output logic                  line_write,
  output logic [3:0]            write_bank,
  output logic [5:0]            write_word,

  // edge stage
  output logic                  has_left,
  output logic                  has_above,
  output logic                  is_blank,

  // flag stage
  output logic [LINE_BITS-1:0]  f_line,
  output logic [GROUP_BITS-1:0] f_group,

  // descriptor stage and blender reads
  output logic                  read_valid,
  output logic [PHASE_BITS-1:0] read_phase,
  output logic                  read_output,
  output logic                  read_top,
  output logic                  read_bottom,
  output logic                  read_center,
  output logic [3:0]            read_bank,
  output logic [5:0]            read_word
);

  // The launch stage is stage 0. Luma is formed at stage 2, flags at
  // stage 4 and the descriptors arrive at stage 12.
  localparam int LUMA_STAGE = 2;
  localparam int EDGE_STAGE = LUMA_STAGE + mlaa_pkg::LUMA_LAT;
  localparam int FLAG_STAGE = EDGE_STAGE + mlaa_pkg::EDGE_LAT;
  localparam int READ_STAGE = FLAG_STAGE + mlaa_pkg::SEARCH_LAT;

  // Output words trail the launched word by this many words.
  localparam int TRAIL_WORDS = mlaa_pkg::LOOKAHEAD_GROUPS / WORD_GROUPS;

  localparam int POSITION_WIDTH = 1 + LINE_BITS + GROUP_BITS + 4;
  localparam int READ_WIDTH = PHASE_BITS + 4 + 4 + 6;

  logic [PHASE_BITS-1:0]     cycle_phase;
  logic                      launch_active;
  logic [LINE_BITS-1:0]      line;
  logic [5:0]                word;
  logic [PHASE_BITS-1:0]     phase;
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
  logic                      trailing;
  logic                      word_output;
  logic                      continuing;
  logic                      start_word;
  logic                      launch;
  logic                      final_launch;
  logic [3:0]                output_bank;
  logic [5:0]                output_word;
  logic                      top_inside;
  logic                      bottom_inside;
  logic                      center_inside;

  logic                      launch_clk;
  logic                      stage_valid [READ_STAGE+1];
  logic [POSITION_WIDTH-1:0] position [FLAG_STAGE+1];
  logic [READ_WIDTH-1:0]     read_info [READ_STAGE+1];
  logic [POSITION_WIDTH-1:0] launch_position;
  logic [READ_WIDTH-1:0]     launch_read_info;
  logic                      launch_first;
  logic                      launch_input;
  logic                      launch_output;
  logic                      above_inside;
  logic                      load_q;
  logic                      settings_clk;
  logic [POSITION_WIDTH-1:0] luma_position;
  logic [PHASE_BITS-1:0]     luma_position_phase;
  logic [POSITION_WIDTH-1:0] edge_position;

  // count the word slots
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cycle_phase <= '0;
    end else begin
      cycle_phase <= cycle_phase + 1'b1;
    end
  end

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

  // take the active settings from the shadow copy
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
  // Output line o is y - 8, or y - 9 for the trailing words.
  assign line_blank = lines_left <= LINE_BITS'(8);
  assign output_high = (line >= LINE_BITS'(8)) & (lines_left != '0);
  assign output_low = line >= LINE_BITS'(9);
  assign top_high = line >= LINE_BITS'(9);
  assign top_low = line >= LINE_BITS'(10);
  assign bottom_high = lines_left >= LINE_BITS'(2);
  assign bottom_low = lines_left != '0;
  assign flush_end = lines_left == '0;
  assign line_first = line == '0;

  assign trailing = word < 6'(TRAIL_WORDS);
  assign word_output = trailing ? output_low : output_high;

  // launch a whole word in the slot that starts a word
  assign continuing = phase != '0;
  assign start_word = launch_active & (cycle_phase == PHASE_BITS'(WORD_GROUPS - 1))
                      & (line_blank | word_ready) & (~word_output | credit_ok);
  assign launch = continuing | start_word;
  assign final_launch = flush_end & (word == 6'(TRAIL_WORDS - 1))
                        & (phase == PHASE_BITS'(WORD_GROUPS - 1));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      launch_active <= 1'b0;
      line <= '0;
      lines_left <= '0;
      word <= '0;
      phase <= '0;
      line_bank <= '0;
    end else if (strip_start) begin
      launch_active <= 1'b1;
      line <= '0;
      lines_left <= LINE_BITS'(start_height) + LINE_BITS'(8);
      word <= '0;
      phase <= '0;
      line_bank <= '0;
    end else if (launch) begin
      phase <= phase + 1'b1;
      if (phase == PHASE_BITS'(WORD_GROUPS - 1)) begin
        word <= word + 6'd1;
        if (word == 6'd63) begin
          line <= line + 1'b1;
          lines_left <= lines_left - 1'b1;
          line_bank <= (line_bank == 4'd9) ? 4'd0 : line_bank + 4'd1;
        end
      end
      if (final_launch) begin
        launch_active <= 1'b0;
      end
    end
  end

  // Line o lies in bank y + 2, or y + 1 for the trailing words, modulo 10.
  assign output_bank = trailing ? ((line_bank >= 4'd9) ? line_bank - 4'd9 : line_bank + 4'd1)
                                : ((line_bank >= 4'd8) ? line_bank - 4'd8 : line_bank + 4'd2);
  assign output_word = word - 6'(TRAIL_WORDS);

  assign top_inside = trailing ? top_low : top_high;
  assign bottom_inside = trailing ? bottom_low : bottom_high;
  assign center_inside = (word == 6'd0) ? output_low : output_high;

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
    launch_first <= ~continuing;
    launch_input <= ~line_blank;
    launch_output <= word_output;
    above_inside <= ~continuing & ~line_blank & ~line_first;
    above_bank <= (line_bank == 4'd0) ? 4'd9 : line_bank - 4'd1;
    above_word <= word;
    launch_position <= {~line_blank, line, word, phase, line_bank};
    launch_read_info <= {phase, word_output, word_output & top_inside, word_output & bottom_inside, center_inside,
                         output_bank, output_word};
  end

  assign position[0] = launch_position;
  assign read_info[0] = launch_read_info;

  assign claim = stage_valid[0] & launch_first & launch_input;
  assign reserve = stage_valid[0] & launch_first & launch_output;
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

  // take the word out of the input buffer
  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_q <= 1'b0;
    end else begin
      load_q <= claim;
    end
  end

  assign word_load = load_q;
  assign above_load = stage_valid[1] & (read_info[1][READ_WIDTH-1 -: PHASE_BITS] == '0);

  // drive the luma stage and the line write
  assign luma_position = position[LUMA_STAGE];
  assign luma_position_phase = luma_position[4 +: PHASE_BITS];

  assign luma_valid = stage_valid[LUMA_STAGE];
  assign luma_phase = luma_position_phase;
  assign line_write = stage_valid[LUMA_STAGE] & luma_position[POSITION_WIDTH-1]
                      & (luma_position_phase == PHASE_BITS'(WORD_GROUPS - 1));
  assign write_bank = luma_position[3:0];
  assign write_word = luma_position[4+PHASE_BITS +: 6];

  // mark the strip borders for the edge flags
  assign edge_position = position[EDGE_STAGE];

  assign is_blank = ~edge_position[POSITION_WIDTH-1];
  assign has_above = edge_position[4+GROUP_BITS +: LINE_BITS] != '0;
  assign has_left = edge_position[4 +: GROUP_BITS] != '0;

  // hand the position to the search
  assign f_line = position[FLAG_STAGE][4+GROUP_BITS +: LINE_BITS];
  assign f_group = position[FLAG_STAGE][4 +: GROUP_BITS];

  // unpack the blender reads
  assign read_valid = stage_valid[READ_STAGE];
  assign {read_phase, read_output, read_top, read_bottom, read_center, read_bank, read_word} = read_info[READ_STAGE];

endmodule
