// Launch, line buffer and stream bench

`timescale 1ns/1ps

module mlaa_launch_tb #(
  parameter int LANES = mlaa_pkg::LANES
);

  localparam int WIDTH = mlaa_pkg::STRIP_WIDTH;
  localparam int GROUPS = (WIDTH + LANES - 1) / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LINE_BITS = mlaa_pkg::LINE_BITS;
  localparam int MAX_LINES = 40;
  localparam int STRIPS = 3;

  logic                  clk = 1'b0;
  logic                  core_rst = 1'b1;
  int                    errors = 0;
  int                    checks = 0;
  int                    cycle = 0;

  // input and output ports
  logic [255:0]          pix_in_tdata = '0;
  logic                  pix_in_tvalid = 1'b0;
  logic                  pix_in_tready;
  logic                  pix_in_tlast = 1'b0;
  logic                  pix_in_tuser = 1'b0;
  logic [255:0]          pix_out_tdata;
  logic                  pix_out_tvalid;
  logic                  pix_out_tready = 1'b1;
  logic                  pix_out_tlast;
  logic                  pix_out_tuser;

  // between the units
  logic [11:0]           set_height = 12'd1;
  logic                  strip_start;
  logic                  strip_done;
  logic                  strip_active;
  logic                  frame_error;
  logic                  input_frame_error;
  logic                  strip_end;
  logic [11:0]           active_height;
  logic [7:0]            threshold;
  logic                  word_ready;
  logic                  credit_ok;
  logic                  claim;
  logic                  reserve;
  logic                  above_read;
  logic [3:0]            above_bank;
  logic [5:0]            above_word;
  logic                  group_valid;
  logic                  group_load;
  logic                  group_shift;
  logic [2:0]            group_phase;
  logic [3:0]            write_bank;
  logic [5:0]            write_word;
  logic                  luma_valid;
  logic                  has_left;
  logic                  has_above;
  logic [LANES-1:0]      is_blank;
  logic [LINE_BITS-1:0]  f_line;
  logic [GROUP_BITS-1:0] f_group;
  logic                  read_valid;
  logic                  read_output;
  logic                  read_top;
  logic                  read_bottom;
  logic                  read_center;
  logic                  read_shift;
  logic                  read_first;
  logic                  read_last;
  logic [2:0]            read_phase;
  logic [3:0]            read_bank;
  logic [5:0]            read_word;
  logic [LANES*32-1:0]   line_pixels;
  logic [255:0]          load_pixels;
  logic [LANES*32-1:0]   above_pixels;
  logic [LANES*32-1:0]   center;
  logic [LANES*32-1:0]   top;
  logic [LANES*32-1:0]   bottom;
  logic [LANES*32-1:0]   left;
  logic [LANES*32-1:0]   right;

  // stand-in for the search, weights and blend
  logic                  window_13 = 1'b0;
  logic                  window_14 = 1'b0;
  logic                  blend_valid [15:17];
  logic [LANES*32-1:0]   blend_pixels [15:17];
  logic                  edge_valid = 1'b0;
  logic                  flag_valid = 1'b0;

  // run settings
  int                    heights [STRIPS];
  bit                    input_gaps;
  bit                    output_gaps;
  string                 fault;
  logic [31:0]           image [STRIPS][MAX_LINES][WIDTH];

  always #0.476 clk = ~clk;

  mlaa_stream_in #(.LANES(LANES)) u_stream_in (
    .clk            (clk),
    .core_rst       (core_rst),
    .port_rst       (core_rst),
    .test_en        (1'b0),
    .pix_in_tdata   (pix_in_tdata),
    .pix_in_tvalid  (pix_in_tvalid),
    .pix_in_tready  (pix_in_tready),
    .pix_in_tlast   (pix_in_tlast),
    .pix_in_tuser   (pix_in_tuser),
    .settings_valid (1'b1),
    .set_enable     (1'b1),
    .set_height     (set_height),
    .strip_done     (strip_done),
    .strip_start    (strip_start),
    .frame_error    (input_frame_error),
    .word_ready     (word_ready),
    .claim          (claim),
    .group_valid    (group_valid),
    .load           (group_load),
    .shift          (group_shift),
    .phase          (group_phase),
    .group_pixels   (line_pixels),
    .load_pixels    (load_pixels)
  );

  mlaa_ctrl #(.LANES(LANES)) u_ctrl (
    .clk            (clk),
    .core_rst       (core_rst),
    .test_en        (1'b0),
    .set_threshold  (8'd16),
    .set_height     (set_height),
    .strip_done     (strip_done),
    .strip_active   (strip_active),
    .frame_error    (frame_error),
    .strip_start    (strip_start),
    .frame_error_in (input_frame_error),
    .word_ready     (word_ready),
    .credit_ok      (credit_ok),
    .strip_end      (strip_end),
    .active_height  (active_height),
    .threshold      (threshold),
    .claim          (claim),
    .reserve        (reserve),
    .above_read     (above_read),
    .above_bank     (above_bank),
    .above_word     (above_word),
    .group_valid    (group_valid),
    .group_load     (group_load),
    .group_shift    (group_shift),
    .group_phase    (group_phase),
    .write_bank     (write_bank),
    .write_word     (write_word),
    .luma_valid     (luma_valid),
    .has_left       (has_left),
    .has_above      (has_above),
    .is_blank       (is_blank),
    .f_line         (f_line),
    .f_group        (f_group),
    .read_valid     (read_valid),
    .read_output    (read_output),
    .read_top       (read_top),
    .read_bottom    (read_bottom),
    .read_center    (read_center),
    .read_shift     (read_shift),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_phase     (read_phase),
    .read_bank      (read_bank),
    .read_word      (read_word)
  );

  mlaa_linebuf #(.LANES(LANES)) u_linebuf (
    .clk          (clk),
    .core_rst     (core_rst),
    .test_en      (1'b0),
    .above_read   (above_read),
    .above_bank   (above_bank),
    .above_word   (above_word),
    .group_valid  (group_valid),
    .group_shift  (group_shift),
    .group_phase  (group_phase),
    .above_pixels (above_pixels),
    .write_valid  (group_load),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .write_pixels (load_pixels),
    .read_valid   (read_valid),
    .read_output  (read_output),
    .read_top     (read_top),
    .read_bottom  (read_bottom),
    .read_center  (read_center),
    .read_shift   (read_shift),
    .read_first   (read_first),
    .read_last    (read_last),
    .read_phase   (read_phase),
    .read_bank    (read_bank),
    .read_word    (read_word),
    .center       (center),
    .top          (top),
    .bottom       (bottom),
    .left         (left),
    .right        (right)
  );

  mlaa_stream_out #(.LANES(LANES)) u_stream_out (
    .clk            (clk),
    .core_rst       (core_rst),
    .port_rst       (core_rst),
    .test_en        (1'b0),
    .reserve        (reserve),
    .credit_ok      (credit_ok),
    .in_valid       (blend_valid[17]),
    .in_pixels      (blend_pixels[17]),
    .strip_start    (strip_start),
    .active_height  (active_height),
    .strip_end      (strip_end),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tready (pix_out_tready),
    .pix_out_tlast  (pix_out_tlast),
    .pix_out_tuser  (pix_out_tuser)
  );

  // Pass the center through as the blend, at the pipeline's latency. The
  // window is valid at stage 14 and the blend leaves at stage 17.
  always_ff @(posedge clk) begin
    window_13 <= read_valid & read_output & ~core_rst;
    window_14 <= window_13 & ~core_rst;
    blend_valid[15] <= window_14 & ~core_rst;
    blend_pixels[15] <= center;
    for (int stage = 16; stage <= 17; stage++) begin
      blend_valid[stage] <= blend_valid[stage-1] & ~core_rst;
      blend_pixels[stage] <= blend_pixels[stage-1];
    end
    edge_valid <= luma_valid & ~core_rst;
    flag_valid <= edge_valid & ~core_rst;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("BENCH FAIL at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // A strip start must come before the first output beat after each reset,
  // because the beat framing reads the line count that the start clears.
  bit started = 1'b0;

  always @(posedge clk) begin
    if (core_rst) begin
      started = 1'b0;
    end else begin
      if (u_stream_out.pop === 1'b1) check(started, "output beat before the strip start");
      if (strip_start === 1'b1) started = 1'b1;
    end
  end

  function automatic logic [31:0] pixel(input int strip, input int line, input int x);
    return image[strip][line][x];
  endfunction

  // count the cycles and the most words queued at once
  int queue_most = 0;

  always @(posedge clk) begin
    cycle++;
    if (!core_rst && $countones(u_linebuf.queue_used) > queue_most) begin
      queue_most = $countones(u_linebuf.queue_used);
    end
  end

  // take tready as the port saw it at the last edge
  bit pix_in_tready_seen = 1'b0;

  always @(posedge clk) begin
    pix_in_tready_seen <= pix_in_tready;
  end

  // drive the input beats
  int in_strip = 0;
  int in_beat = 0;
  bit in_running = 1'b0;

  task automatic offer_beat();
    int line;
    int beat;
    line = in_beat / 64;
    beat = in_beat % 64;
    for (int item = 0; item < 8; item++) begin
      pix_in_tdata[item*32 +: 32] = image[in_strip][line][beat*8 + item];
    end
    pix_in_tlast = beat == 63;
    pix_in_tuser = in_beat == 0;
    pix_in_tvalid = !input_gaps || ($urandom_range(3) != 0);
  endtask

  always @(negedge clk) begin
    if (in_running) begin
      if (pix_in_tvalid && pix_in_tready_seen) begin
        in_beat++;
        if (in_beat == 64 * heights[in_strip]) begin
          in_running = 1'b0;
          pix_in_tvalid = 1'b0;
        end
      end
      if (in_running) begin
        offer_beat();
      end
    end
  end

  // check the groups at the luma, edge and flag stages
  int luma_strip = 0;
  int luma_line = 0;
  int luma_group = 0;
  int edge_line = 0;
  int edge_group = 0;
  int flag_line = 0;
  int flag_group = 0;

  function automatic void advance(inout int line, inout int group);
    group++;
    if (group == GROUPS) begin
      group = 0;
      line++;
    end
  endfunction

  always @(negedge clk) begin
    if (!core_rst && luma_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int x;
        x = LANES * luma_group + lane;
        if (luma_line < heights[luma_strip] && x < WIDTH) begin
          check(line_pixels[lane*32 +: 32] === pixel(luma_strip, luma_line, x),
                $sformatf("input pixel %0d of line %0d is %h", x, luma_line, line_pixels[lane*32 +: 32]));
          if (luma_line > 0) begin
            check(above_pixels[lane*32 +: 32] === pixel(luma_strip, luma_line - 1, x),
                  $sformatf("pixel %0d above line %0d is %h", x, luma_line, above_pixels[lane*32 +: 32]));
          end
        end
      end
      advance(luma_line, luma_group);
    end

    if (!core_rst && edge_valid) begin
      check(has_left === (edge_group != 0), $sformatf("has_left %b at group %0d", has_left, edge_group));
      check(has_above === (edge_line != 0), $sformatf("has_above %b at line %0d", has_above, edge_line));
      for (int lane = 0; lane < LANES; lane++) begin
        check(is_blank[lane] === (edge_line >= heights[luma_strip] || LANES * edge_group + lane >= WIDTH),
              $sformatf("lane %0d blank %b at line %0d group %0d", lane, is_blank[lane], edge_line, edge_group));
      end
      advance(edge_line, edge_group);
    end

    if (!core_rst && flag_valid) begin
      check(f_line === LINE_BITS'(flag_line) && f_group === GROUP_BITS'(flag_group),
            $sformatf("flag stage at line %0d group %0d, expected %0d %0d", f_line, f_group, flag_line, flag_group));
      advance(flag_line, flag_group);
    end
  end

  // check the blender's window
  int window_strip = 0;
  int window_line = 0;
  int window_group = 0;

  function automatic logic [31:0] neighbor(input int strip, input int line, input int x, input int dx, input int dy,
                                           input int height);
    if (x + dx < 0 || x + dx >= WIDTH || line + dy < 0 || line + dy >= height) begin
      return pixel(strip, line, x);
    end
    return pixel(strip, line + dy, x + dx);
  endfunction

  always @(negedge clk) begin
    if (!core_rst && window_14) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int x;
        int height;
        x = LANES * window_group + lane;
        height = heights[window_strip];
        if (x < WIDTH) begin
          check(center[lane*32 +: 32] === pixel(window_strip, window_line, x),
                $sformatf("center %0d of line %0d is %h", x, window_line, center[lane*32 +: 32]));
          check(left[lane*32 +: 32] === neighbor(window_strip, window_line, x, -1, 0, height),
                $sformatf("left of %0d on line %0d is %h", x, window_line, left[lane*32 +: 32]));
          check(right[lane*32 +: 32] === neighbor(window_strip, window_line, x, 1, 0, height),
                $sformatf("right of %0d on line %0d is %h", x, window_line, right[lane*32 +: 32]));
          check(top[lane*32 +: 32] === neighbor(window_strip, window_line, x, 0, -1, height),
                $sformatf("top of %0d on line %0d is %h", x, window_line, top[lane*32 +: 32]));
          check(bottom[lane*32 +: 32] === neighbor(window_strip, window_line, x, 0, 1, height),
                $sformatf("bottom of %0d on line %0d is %h", x, window_line, bottom[lane*32 +: 32]));
        end
      end
      advance(window_line, window_group);
    end
  end

  // check the output beats and time the lines
  int out_strip = 0;
  int out_beat = 0;
  int line_end_cycle = -1;
  int line_cycles = 0;

  always @(posedge clk) begin
    if (!core_rst && pix_out_tvalid && pix_out_tready) begin
      int line;
      int beat;
      line = out_beat / 64;
      beat = out_beat % 64;
      for (int item = 0; item < 8; item++) begin
        check(pix_out_tdata[item*32 +: 32] === pixel(out_strip, line, beat*8 + item),
              $sformatf("output pixel %0d of line %0d is %h", beat*8 + item, line, pix_out_tdata[item*32 +: 32]));
      end
      check(pix_out_tlast === (beat == 63), $sformatf("tlast %b on beat %0d", pix_out_tlast, beat));
      check(pix_out_tuser === (out_beat == 0), $sformatf("tuser %b on beat %0d of the strip", pix_out_tuser, out_beat));
      if (beat == 63) begin
        if (line_end_cycle >= 0 && out_strip == 0 && line >= 2) begin
          line_cycles = cycle - line_end_cycle;
        end
        line_end_cycle = cycle;
      end
      out_beat++;
    end
    if (output_gaps) begin
      pix_out_tready <= $urandom_range(2) != 0;
    end
  end

  // Drive a fault into the line buffer or the control that one of their
  // assertions must catch.
  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      wait (!core_rst && u_linebuf.head_used);
      $display("launch bench: fault %s, an assertion must fail", fault);
      case (fault)
        "overflow": force u_linebuf.drain = 1'b0;
        "stale": begin
          force u_linebuf.above_bank = u_linebuf.head_bank;
          force u_linebuf.above_word = u_linebuf.head_word;
          force u_linebuf.above_read = 1'b1;
        end
        "two_reads": begin
          wait (u_linebuf.read_valid && u_linebuf.read_center);
          force u_linebuf.above_bank = u_linebuf.read_bank;
          force u_linebuf.above_read = 1'b1;
        end
        "address": force u_linebuf.g_bank[0].u_bank.rd_addr = 6'bx;
        "word_index": force u_ctrl.input_end = 10'd519;
        default: check(1'b0, $sformatf("no fault %s", fault));
      endcase
    end
  end

  // watchdog
  initial begin
    #2000000;
    check(1'b0, "watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    input_gaps = $test$plusargs("gaps");
    output_gaps = $test$plusargs("gaps");
    if (!$value$plusargs("height=%d", heights[0])) heights[0] = 13;
    heights[1] = 1;
    heights[2] = 2;
    for (int strip = 0; strip < STRIPS; strip++) begin
      for (int line = 0; line < MAX_LINES; line++) begin
        for (int x = 0; x < WIDTH; x++) begin
          image[strip][line][x] = $urandom();
        end
      end
    end

    $display("launch bench: %0d lanes, %0d groups a line, gaps %0d", LANES, GROUPS, input_gaps);
    repeat (4) @(posedge clk);
    core_rst <= 1'b0;

    for (int strip = 0; strip < STRIPS; strip++) begin
      $display("launch bench: strip %0d of %0d lines", strip, heights[strip]);
      @(negedge clk);
      set_height = 12'(heights[strip]);
      in_strip = strip;
      in_beat = 0;
      offer_beat();
      in_running = 1'b1;
      wait (strip_done);
      @(negedge clk);
      check(in_beat == 64 * heights[strip], $sformatf("%0d input beats taken", in_beat));
      check(out_beat == 64 * heights[strip], $sformatf("%0d output beats sent", out_beat));
      out_strip++;
      out_beat = 0;
      luma_strip++;
      luma_line = 0;
      luma_group = 0;
      edge_line = 0;
      edge_group = 0;
      flag_line = 0;
      flag_group = 0;
      window_strip++;
      window_line = 0;
      window_group = 0;
    end

    $display("launch bench: line cycles %0d", line_cycles);
    if (!input_gaps) begin
      check(line_cycles == GROUPS, $sformatf("line cycles %0d, expected %0d", line_cycles, GROUPS));
    end
    $display("launch bench: %0d checks", checks);
    $display("launch bench: write queue of %0d words, at most %0d used; output buffer of %0d words",
             u_linebuf.QUEUE, queue_most, u_stream_out.WORDS);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
