// Color line buffer

module mlaa_linebuf #(
  parameter int LANES = mlaa_pkg::LANES
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                test_en,

  // launch stage: line above
  input  logic                above_read,
  input  logic [3:0]          above_bank,
  input  logic [5:0]          above_word,

  // one stage later: line above out, arriving line in
  input  logic                group_valid,
  input  logic                group_shift,
  input  logic [2:0]          group_phase,
  output logic [LANES*32-1:0] above_pixels,
  input  logic                write_valid,
  input  logic [3:0]          write_bank,
  input  logic [5:0]          write_word,
  input  logic [255:0]        write_pixels,

  // descriptor stage: blender reads
  input  logic                read_valid,
  input  logic                read_output,
  input  logic                read_top,
  input  logic                read_bottom,
  input  logic                read_center,
  input  logic                read_shift,
  input  logic                read_first,
  input  logic                read_last,
  input  logic [2:0]          read_phase,
  input  logic [3:0]          read_bank,
  input  logic [5:0]          read_word,

  // blend stage
  output logic [LANES*32-1:0] center,
  output logic [LANES*32-1:0] top,
  output logic [LANES*32-1:0] bottom,
  output logic [LANES*32-1:0] left,
  output logic [LANES*32-1:0] right
);

  localparam int BANKS = 10;
  localparam int GROUPS = (mlaa_pkg::STRIP_WIDTH + LANES - 1) / LANES;
  localparam int TRAIL = (16 + LANES - 1) / LANES;
  localparam int GROUP_WIDTH = LANES * 32;
  localparam int READ_STAGE = 2 + mlaa_pkg::LUMA_LAT + mlaa_pkg::EDGE_LAT + mlaa_pkg::SEARCH_LAT;

  // Lane of pixel 511 in the last group
  localparam int LAST_LANE = mlaa_pkg::STRIP_WIDTH - 1 - LANES * (GROUPS - 1);

  localparam int QUEUE = queue_depth();

  // Steps of the input pattern (pop and line above) and of the blender
  // pattern, by group, in the gap-free schedule. Neither takes a word past
  // pixel 511.
  function automatic logic input_step(input int group);
    return mlaa_pkg::word_step(LANES, group % 8, LANES - 1) && LANES * group + LANES - 1 < mlaa_pkg::STRIP_WIDTH;
  endfunction

  function automatic logic output_step(input int group);
    return (group == 0 || mlaa_pkg::word_step(LANES, group % 8, LANES)) && group != GROUPS - 1;
  endfunction

  // Say whether the bank of line y + bank_line is read in a cycle of the
  // gap-free schedule, in which group g of line y + k launches in cycle
  // k G + g.
  function automatic logic bank_read_at(input int bank_line, input int cycle);
    int launch_line;
    int group;
    int output_line;
    int output_group;
    logic hit;
    hit = 1'b0;

    // line above, at the launch stage
    launch_line = (cycle + 4 * GROUPS) / GROUPS - 4;
    group = cycle - launch_line * GROUPS;
    if (input_step(group) && (launch_line - 1 - bank_line + 20) % BANKS == 0) begin
      hit = 1'b1;
    end

    // blender, at the read stage
    launch_line = (cycle - READ_STAGE + 4 * GROUPS) / GROUPS - 4;
    group = cycle - READ_STAGE - launch_line * GROUPS;
    output_line = (group >= TRAIL) ? launch_line - 8 : launch_line - 9;
    output_group = (group >= TRAIL) ? group - TRAIL : group + GROUPS - TRAIL;
    if (output_step(output_group)) begin
      for (int offset = -1; offset <= 1; offset++) begin
        if ((output_line + offset - bank_line + 20) % BANKS == 0) begin
          hit = 1'b1;
        end
      end
    end
    return hit;
  endfunction

  // Run the gap-free schedule over two line slots, with the words of lines
  // y - 1, y and y + 1 in the queue in that order, and return the most words
  // that wait at once. A word enters the queue at the end of stage 1 and
  // can be written from the next cycle on, in a cycle without a read of its
  // bank. Gaps between launches only spread the reads and writes of the
  // window apart, so they never need more.
  function automatic int queue_depth();
    int earlier;
    int current;
    int later;
    int group;
    int most;
    most = 0;
    earlier = 0;
    current = 0;
    later = 0;
    for (int cycle = -GROUPS; cycle < 2 * GROUPS + READ_STAGE; cycle++) begin
      // write the oldest word if its bank is free
      if (earlier > 0) begin
        earlier = earlier - (bank_read_at(-1, cycle) ? 0 : 1);
      end else if (current > 0) begin
        current = current - (bank_read_at(0, cycle) ? 0 : 1);
      end else if (later > 0) begin
        later = later - (bank_read_at(1, cycle) ? 0 : 1);
      end

      // queue the beat popped at stage 1
      group = cycle - 1 + GROUPS;
      if (group >= 0 && group < GROUPS && input_step(group)) begin
        earlier = earlier + 1;
      end
      group = cycle - 1;
      if (group >= 0 && group < GROUPS && input_step(group)) begin
        current = current + 1;
      end
      group = cycle - 1 - GROUPS;
      if (group >= 0 && group < GROUPS && input_step(group)) begin
        later = later + 1;
      end

      most = (earlier + current + later > most) ? earlier + current + later : most;
    end
    return (most < 2) ? 2 : most;
  endfunction

  logic [BANKS-1:0]       above_select;
  logic [BANKS-1:0]       output_select;
  logic [BANKS-1:0]       top_select;
  logic [BANKS-1:0]       bottom_select;
  logic [BANKS-1:0]       center_select;
  logic [BANKS-1:0]       bank_read;
  logic [BANKS*6-1:0]     bank_address;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS*256-1:0]   bank_data;

  logic [QUEUE-1:0]       queue_used;
  logic [QUEUE-1:0]       queue_head;
  logic [QUEUE-1:0]       queue_tail;
  logic [255:0]           queue_data [QUEUE];
  logic [3:0]             queue_bank [QUEUE];
  logic [5:0]             queue_word [QUEUE];
  logic [255:0]           head_data;
  logic [3:0]             head_bank;
  logic [5:0]             head_word;
  logic                   head_used;
  logic [BANKS-1:0]       head_select;
  logic [QUEUE-1:0]       used_next;
  logic [QUEUE-1:0]       head_next;
  logic [3:0]             head_bank_next;
  logic [BANKS-1:0]       head_pending;
  logic                   drain;
  logic                   stale_read;

  logic [BANKS-1:0]       above_taken;
  logic [255:0]           above_data;
  logic [511:0]           above_window;
  logic [GROUP_WIDTH-1:0] above_candidate [8];
  logic                   above_latest_clk;
  logic                   above_group_clk;
  logic [255:0]           above_latest;
  logic [GROUP_WIDTH-1:0] above_q;

  logic [BANKS-1:0]       top_taken;
  logic [BANKS-1:0]       bottom_taken;
  logic [BANKS-1:0]       center_taken;
  logic                   window_valid;
  logic                   window_shift;
  logic                   window_first;
  logic                   window_last;
  logic                   window_top_inside;
  logic                   window_bottom_inside;
  logic [2:0]             window_phase;
  logic [255:0]           top_data;
  logic [255:0]           bottom_data;
  logic [255:0]           center_data;
  logic [511:0]           top_window;
  logic [511:0]           bottom_window;
  logic [511:0]           center_window;
  logic [GROUP_WIDTH-1:0] top_candidate [8];
  logic [GROUP_WIDTH-1:0] bottom_candidate [8];
  logic [GROUP_WIDTH+31:0] center_candidate [8];
  logic [GROUP_WIDTH+31:0] center_span;
  logic [GROUP_WIDTH+31:0] center_next;
  logic [GROUP_WIDTH-1:0] top_next;
  logic [GROUP_WIDTH-1:0] bottom_next;

  logic                   control_clk;
  logic                   latest_clk;
  logic                   window_clk;
  logic [255:0]           top_latest;
  logic [255:0]           bottom_latest;
  logic [255:0]           center_latest;
  logic [GROUP_WIDTH-1:0] center_q;
  logic [GROUP_WIDTH-1:0] top_q;
  logic [GROUP_WIDTH-1:0] bottom_q;
  logic [31:0]            left_q;
  logic [31:0]            right_q;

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
  end

  assign center_select = {BANKS{read_valid & read_center}} & output_select;
  assign top_select = {BANKS{read_valid & read_center & read_top}} & previous_line(output_select);
  assign bottom_select = {BANKS{read_valid & read_center & read_bottom}} & next_line(output_select);

  // queue the line writes
  always_comb begin
    head_data = '0;
    head_bank = '0;
    head_word = '0;
    for (int index = 0; index < QUEUE; index++) begin
      head_data = head_data | ({256{queue_head[index]}} & queue_data[index]);
      head_bank = head_bank | ({4{queue_head[index]}} & queue_bank[index]);
      head_word = head_word | ({6{queue_head[index]}} & queue_word[index]);
    end
  end

  assign head_used = |(queue_used & queue_head);

  // Write the oldest word in any cycle in which its bank has no read.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_head
    assign head_select[bank] = head_bank == 4'(bank);
  end

  // Keep the bank of the oldest word in a register, set a cycle ahead from
  // the queue's next state, so that a bank's write waits only on its own
  // read in the cycle. A word written into an empty queue is the next head.
  assign used_next = (queue_used & ~({QUEUE{drain}} & queue_head)) | ({QUEUE{write_valid}} & queue_tail);
  assign head_next = drain ? {queue_head[QUEUE-2:0], queue_head[QUEUE-1]} : queue_head;

  always_comb begin
    head_bank_next = '0;
    for (int index = 0; index < QUEUE; index++) begin
      if (head_next[index]) begin
        head_bank_next = (queue_used[index] & ~(drain & queue_head[index])) ? queue_bank[index] : write_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_pending <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        head_pending[bank] <= |(used_next & head_next) && head_bank_next == 4'(bank);
      end
    end
  end

  assign drain = |(head_pending & ~bank_read);

  for (genvar index = 0; index < QUEUE; index++) begin : g_queue
    logic         entry_clk;
    logic [255:0] data_q;
    logic [3:0]   bank_q;
    logic [5:0]   word_q;

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_valid & queue_tail[index]) | core_rst),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_pixels;
      bank_q <= write_bank;
      word_q <= write_word;
    end

    assign queue_data[index] = data_q;
    assign queue_bank[index] = bank_q;
    assign queue_word[index] = word_q;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_used <= '0;
      queue_head <= QUEUE'(1);
      queue_tail <= QUEUE'(1);
    end else begin
      queue_used <= used_next;
      queue_head <= head_next;
      if (write_valid) begin
        queue_tail <= {queue_tail[QUEUE-2:0], queue_tail[QUEUE-1]};
      end
    end
  end

  // Gate each bank on this cycle's access. Its reads are ordered by the
  // controller in the same cycle (launch and read stages), so the access is
  // not known a cycle ahead. The gate's enable reduces to the bank's read
  // or its registered pending write.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_read[bank] = above_select[bank] | top_select[bank] | bottom_select[bank] | center_select[bank];
    assign bank_address[bank*6 +: 6] = above_select[bank] ? above_word : read_word;
    assign bank_write[bank] = head_pending[bank] & ~bank_read[bank];

    mlaa_gated_sram_64x256 #(.AHEAD(1'b0)) u_bank (
      .clk         (clk),
      .core_rst    (core_rst),
      .test_en     (test_en),
      .access_next (1'b0),
      .rd_en       (bank_read[bank]),
      .rd_addr     (bank_address[bank*6 +: 6]),
      .wr_en       (bank_write[bank]),
      .wr_addr     (head_word),
      .wr_data     (head_data),
      .rd_data     (bank_data[bank*256 +: 256])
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

  // take the line above one cycle after its read
  always_ff @(posedge clk) begin
    if (core_rst) begin
      above_taken <= '0;
    end else begin
      above_taken <= above_select;
    end
  end

  // Keep the latest word of the line above. A group that ends in a new word
  // takes pixels from the new word and the latest one, any other group from
  // the latest alone.
  assign above_window = {group_shift ? above_data : above_latest, above_latest};

  mlaa_clock_gate u_above_latest_gate (
    .clk         (clk),
    .enable      (group_shift | core_rst),
    .test_enable (test_en),
    .gated_clk   (above_latest_clk)
  );

  always_ff @(posedge above_latest_clk) begin
    above_latest <= above_data;
  end

  for (genvar phase = 0; phase < 8; phase++) begin : g_above_phase
    localparam int OFFSET = mlaa_pkg::word_offset(LANES, phase, LANES - 1);

    assign above_candidate[phase] = above_window[OFFSET*32 +: GROUP_WIDTH];
  end

  mlaa_clock_gate u_above_group_gate (
    .clk         (clk),
    .enable      (group_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (above_group_clk)
  );

  always_ff @(posedge above_group_clk) begin
    above_q <= above_candidate[group_phase];
  end

  assign above_pixels = above_q;

  // register the window controls one cycle after the reads
  always_ff @(posedge clk) begin
    if (core_rst) begin
      top_taken <= '0;
      bottom_taken <= '0;
      center_taken <= '0;
      window_valid <= 1'b0;
    end else begin
      top_taken <= top_select;
      bottom_taken <= bottom_select;
      center_taken <= center_select;
      window_valid <= read_valid & read_output;
    end
  end

  mlaa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (read_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    window_shift <= read_shift;
    window_first <= read_first;
    window_last <= read_last;
    window_top_inside <= read_top;
    window_bottom_inside <= read_bottom;
    window_phase <= read_phase;
  end

  // keep the latest word of each blender stream
  assign top_window = {window_shift ? top_data : top_latest, top_latest};
  assign bottom_window = {window_shift ? bottom_data : bottom_latest, bottom_latest};
  assign center_window = {window_shift ? center_data : center_latest, center_latest};

  mlaa_clock_gate u_latest_gate (
    .clk         (clk),
    .enable      ((window_valid & window_shift) | core_rst),
    .test_enable (test_en),
    .gated_clk   (latest_clk)
  );

  always_ff @(posedge latest_clk) begin
    top_latest <= top_data;
    bottom_latest <= bottom_data;
    center_latest <= center_data;
  end

  // The center stream also takes the pixel right of the group.
  for (genvar phase = 0; phase < 8; phase++) begin : g_window_phase
    localparam int OFFSET = mlaa_pkg::word_offset(LANES, phase, LANES);

    assign top_candidate[phase] = top_window[OFFSET*32 +: GROUP_WIDTH];
    assign bottom_candidate[phase] = bottom_window[OFFSET*32 +: GROUP_WIDTH];
    assign center_candidate[phase] = center_window[OFFSET*32 +: GROUP_WIDTH + 32];
  end

  assign center_span = center_candidate[window_phase];

  // Neighbors outside the strip are replaced by the center pixel, so no
  // unwritten word reaches the blender. Right of pixel 511 the lane past it
  // takes pixel 511.
  always_comb begin
    center_next = center_span;
    if (window_last) begin
      center_next[(LAST_LANE+1)*32 +: 32] = center_span[LAST_LANE*32 +: 32];
    end
    top_next = window_top_inside ? top_candidate[window_phase] : center_span[GROUP_WIDTH-1:0];
    bottom_next = window_bottom_inside ? bottom_candidate[window_phase] : center_span[GROUP_WIDTH-1:0];
  end

  mlaa_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    center_q <= center_next[GROUP_WIDTH-1:0];
    right_q <= center_next[GROUP_WIDTH +: 32];
    left_q <= window_first ? center_span[31:0] : center_q[(LANES-1)*32 +: 32];
    top_q <= top_next;
    bottom_q <= bottom_next;
  end

  // hand the window to the blender
  assign center = center_q;
  assign top = top_q;
  assign bottom = bottom_q;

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

  // Hold the checks off until the first reset, because a two-state
  // simulation starts every flop, the reset synchronizer's included, at a
  // random value.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  // one access a bank, and no queue overflow
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    one_read: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || !reset_seen)
      $onehot0({above_select[bank], top_select[bank], bottom_select[bank], center_select[bank]}));
  end

  // no read of a word that still waits in the queue
  always_comb begin
    stale_read = 1'b0;
    for (int index = 0; index < QUEUE; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stale_read = stale_read | (queue_used[index] & bank_read[bank] & (queue_bank[index] == 4'(bank))
                                   & (bank_address[bank*6 +: 6] == queue_word[index]));
      end
    end
  end

  queue_clear: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || !reset_seen) !stale_read);

  // the registered pending write matches the queue's head
  head_ahead: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || !reset_seen)
    head_pending == ({BANKS{head_used}} & head_select));

  queue_room: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || !reset_seen)
    !(write_valid && (queue_used & queue_tail & ~({QUEUE{drain}} & queue_head)) != '0));

endmodule
