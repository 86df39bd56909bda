// Color line buffer

module mlaa_linebuf #(
  parameter int LANES = mlaa_pkg::LANES,
  localparam int WORD_GROUPS = 8 / LANES,
  localparam int PHASE_BITS = $clog2(WORD_GROUPS)
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  test_en,

  // launch stage: line above
  input  logic                  above_read,
  input  logic [3:0]            above_bank,
  input  logic [5:0]            above_word,
  input  logic                  above_load,

  // luma stage: line above out, arriving line in
  input  logic                  luma_valid,
  input  logic [PHASE_BITS-1:0] luma_phase,
  output logic [LANES*32-1:0]   above_pixels,
  input  logic                  line_write,
  input  logic [3:0]            write_bank,
  input  logic [5:0]            write_word,
  input  logic [255:0]          write_pixels,

  // descriptor stage: blender reads
  input  logic                  read_valid,
  input  logic [PHASE_BITS-1:0] read_phase,
  input  logic                  read_output,
  input  logic                  read_top,
  input  logic                  read_bottom,
  input  logic                  read_center,
  input  logic [3:0]            read_bank,
  input  logic [5:0]            read_word,

  // blend stage
  output logic [LANES*32-1:0]   center,
  output logic [LANES*32-1:0]   top,
  output logic [LANES*32-1:0]   bottom,
  output logic [LANES*32-1:0]   left,
  output logic [LANES*32-1:0]   right
);

  localparam int BANKS = 10;
  localparam int GROUP_WIDTH = LANES * 32;

  // Within a word the right neighbor of a middle group lies two groups up
  // the shifted word. Two-group words have no middle group.
  localparam int INNER_RIGHT = (WORD_GROUPS > 2) ? 2 * LANES : 7;

  logic [BANKS-1:0]       above_select;
  logic [BANKS-1:0]       output_select;
  logic [BANKS-1:0]       top_select;
  logic [BANKS-1:0]       bottom_select;
  logic [BANKS-1:0]       center_select;
  logic [5:0]             center_word;
  logic                   read_first;
  logic [BANKS-1:0]       bank_read;
  logic [BANKS*6-1:0]     bank_address;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS*256-1:0]   bank_data;

  logic [BANKS-1:0]       above_taken;
  logic                   above_shift;
  logic                   above_clk;
  logic [255:0]           above_data;
  logic [255:0]           above_q;

  logic [BANKS-1:0]       top_taken;
  logic [BANKS-1:0]       bottom_taken;
  logic [BANKS-1:0]       center_taken;
  logic                   window_valid;
  logic                   window_first;
  logic                   window_last;
  logic                   window_top_inside;
  logic                   window_bottom_inside;
  logic                   window_center_load;
  logic                   window_line_start;
  logic                   window_line_end;
  logic [255:0]           top_data;
  logic [255:0]           bottom_data;
  logic [255:0]           center_data;

  logic                   control_clk;
  logic                   line_start_clk;
  logic [255:0]           line_start_q;
  logic                   center_stored;
  logic                   window_center_stored;
  logic                   next_clk;
  logic                   window_clk;
  logic [255:0]           next_q;
  logic [255:0]           center_q;
  logic [255:0]           top_q;
  logic [255:0]           bottom_q;
  logic [31:0]            left_q;
  logic [31:0]            right_q;
  logic [31:0]            left_next;
  logic [31:0]            right_next;

  // Rotate a one-hot bank select to the next or previous line.
  function automatic logic [BANKS-1:0] next_line(input logic [BANKS-1:0] select);
    return {select[BANKS-2:0], select[BANKS-1]};
  endfunction

  function automatic logic [BANKS-1:0] previous_line(input logic [BANKS-1:0] select);
    return {select[0], select[BANKS-1:1]};
  endfunction

  // select the banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
    assign above_select[bank] = above_read & (above_bank == 4'(bank));
    assign output_select[bank] = read_bank == 4'(bank);
    assign bank_write[bank] = line_write & (write_bank == 4'(bank));
  end

  assign read_first = read_valid & (read_phase == '0);
  assign top_select = {BANKS{read_first & read_top}} & previous_line(output_select);
  assign bottom_select = {BANKS{read_first & read_bottom}} & next_line(output_select);
  assign center_stored = read_output & (read_word == 6'd63);
  assign center_select = {BANKS{read_first & read_center & ~center_stored}}
                         & ((read_word == 6'd63) ? next_line(output_select) : output_select);
  assign center_word = read_word + 6'd1;

  // Reads fall in the first cycle of a word and writes in the last, so a
  // bank never sees both in one cycle.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_read[bank] = above_select[bank] | top_select[bank] | bottom_select[bank] | center_select[bank];
    assign bank_address[bank*6 +: 6] = above_select[bank] ? above_word
                                      : center_select[bank] ? center_word : read_word;

    mlaa_sram_64x256 u_bank (
      .clk     (clk),
      .rd_en   (bank_read[bank]),
      .rd_addr (bank_address[bank*6 +: 6]),
      .wr_en   (bank_write[bank]),
      .wr_addr (write_word),
      .wr_data (write_pixels),
      .rd_data (bank_data[bank*256 +: 256])
    );
  end

  // Pick read data with AND-OR trees. A stream with no bank selected reads
  // as zero, which also keeps unwritten words away from the line above.
  always_comb begin
    above_data = '0;
    top_data = '0;
    bottom_data = '0;
    center_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      above_data = above_data | ({256{above_taken[bank]}} & bank_data[bank*256 +: 256]);
      top_data = top_data | ({256{top_taken[bank]}} & bank_data[bank*256 +: 256]);
      bottom_data = bottom_data | ({256{bottom_taken[bank]}} & bank_data[bank*256 +: 256]);
      center_data = center_data | ({256{center_taken[bank]}} & bank_data[bank*256 +: 256]);
    end
  end

  // capture the line above one cycle after its read
  always_ff @(posedge clk) begin
    if (core_rst) begin
      above_taken <= '0;
    end else begin
      above_taken <= above_select;
    end
  end

  // shift one group a cycle, as the arriving line does
  assign above_shift = luma_valid & (luma_phase != PHASE_BITS'(WORD_GROUPS - 1));

  mlaa_clock_gate u_above_gate (
    .clk         (clk),
    .enable      (above_load | above_shift | core_rst),
    .test_enable (test_en),
    .gated_clk   (above_clk)
  );

  always_ff @(posedge above_clk) begin
    if (above_load) begin
      above_q <= above_data;
    end else begin
      above_q <= above_q >> GROUP_WIDTH;
    end
  end

  assign above_pixels = above_q[GROUP_WIDTH-1:0];

  // register the window controls one cycle after the reads
  always_ff @(posedge clk) begin
    if (core_rst) begin
      top_taken <= '0;
      bottom_taken <= '0;
      center_taken <= '0;
      window_valid <= 1'b0;
      window_center_load <= 1'b0;
      window_center_stored <= 1'b0;
    end else begin
      top_taken <= top_select;
      bottom_taken <= bottom_select;
      center_taken <= center_select;
      window_valid <= read_valid & read_output;
      window_center_load <= read_first & read_center;
      window_center_stored <= center_stored;
    end
  end

  mlaa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (read_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    window_first <= read_phase == '0;
    window_last <= read_phase == PHASE_BITS'(WORD_GROUPS - 1);
    window_top_inside <= read_top;
    window_bottom_inside <= read_bottom;
    window_line_start <= read_word == 6'd0;
    window_line_end <= read_word == 6'd63;
  end

  // The next word of the output line is read one word ahead, so that the
  // last group of a word finds its right neighbor.
  mlaa_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (window_center_load | core_rst),
    .test_enable (test_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_q <= window_center_stored ? line_start_q : center_data;
  end

  // The first word of line o + 1 is read as the bottom of line o, in the
  // bank that the bottom stream holds through line o. Keep it from there
  // for the center of line o + 1.
  mlaa_clock_gate u_line_start_gate (
    .clk         (clk),
    .enable      ((window_valid & window_first & window_line_start & window_bottom_inside) | core_rst),
    .test_enable (test_en),
    .gated_clk   (line_start_clk)
  );

  always_ff @(posedge line_start_clk) begin
    line_start_q <= bottom_data;
  end

  // Neighbors outside the strip are replaced by the center pixel, so no
  // unwritten word reaches the blender.
  always_comb begin
    if (window_first) begin
      left_next = window_line_start ? next_q[31:0] : center_q[(LANES-1)*32 +: 32];
      right_next = next_q[LANES*32 +: 32];
    end else if (window_last) begin
      left_next = center_q[(LANES-1)*32 +: 32];
      right_next = window_line_end ? center_q[(2*LANES-1)*32 +: 32] : next_q[31:0];
    end else begin
      left_next = center_q[(LANES-1)*32 +: 32];
      right_next = center_q[INNER_RIGHT*32 +: 32];
    end
  end

  mlaa_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (window_first) begin
      center_q <= next_q;
      top_q <= window_top_inside ? top_data : next_q;
      bottom_q <= window_bottom_inside ? bottom_data : next_q;
    end else begin
      center_q <= center_q >> GROUP_WIDTH;
      top_q <= top_q >> GROUP_WIDTH;
      bottom_q <= bottom_q >> GROUP_WIDTH;
    end
    left_q <= left_next;
    right_q <= right_next;
  end

  // hand the window to the blender
  assign center = center_q[GROUP_WIDTH-1:0];
  assign top = top_q[GROUP_WIDTH-1:0];
  assign bottom = bottom_q[GROUP_WIDTH-1:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane == 0) begin : g_left_edge
      assign left[31:0] = left_q;
    end else begin : g_left_inner
      assign left[lane*32 +: 32] = center_q[(lane-1)*32 +: 32];
    end

    if (lane == LANES - 1) begin : g_right_edge
      assign right[lane*32 +: 32] = right_q;
    end else begin : g_right_inner
      assign right[lane*32 +: 32] = center_q[(lane+1)*32 +: 32];
    end
  end

endmodule
