// Run-table access testbench

module mlaa_runtable_tb #(
  parameter int LANES = mlaa_pkg::LANES,
  parameter int STRIPS = 24,
  parameter int MAX_HEIGHT = 20
);

  localparam int WIDTH = mlaa_pkg::STRIP_WIDTH;
  localparam int GROUPS = (WIDTH + LANES - 1) / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int AHEAD = (16 + LANES - 1) / LANES;
  localparam int LINE_BITS = mlaa_pkg::LINE_BITS;
  localparam int MACROS = 2;
  localparam int WRITE_DELAY = 2;

  logic                  clk;
  logic                  core_rst;
  logic                  test_en;
  logic                  in_valid;
  logic [LINE_BITS-1:0]  in_line;
  logic [GROUP_BITS-1:0] in_group;
  logic [LANES-1:0]      in_left;
  logic [LANES-1:0]      in_top;
  logic                  out_valid;
  logic [LINE_BITS-1:0]  out_line;
  logic [GROUP_BITS-1:0] out_group;
  logic                  out_first;
  logic [LANES*9-1:0]    out_left;
  logic [LANES*8-1:0]    out_top;

  // macro pins, as the macro sees them
  logic [MACROS-1:0]     read_pin;
  logic [5:0]            read_address [MACROS];
  logic [MACROS-1:0]     write_pin;
  logic [5:0]            write_address [MACROS];

  // inputs of the last two cycles, the one before this first
  bit                    was_valid [WRITE_DELAY];
  bit                    was_reset [WRITE_DELAY];
  int                    was_group [WRITE_DELAY];

  longint                cycle;
  int                    errors;
  longint                reads;
  longint                writes;
  longint                quiet_idle;
  longint                quiet_reset;
  longint                quiet_first_line;
  longint                quiet_shared;
  longint                quiet_writes;
  int                    resets;

  mlaa_runtable #(.LANES(LANES)) dut (
    .clk       (clk),
    .core_rst  (core_rst),
    .test_en   (test_en),
    .in_valid  (in_valid),
    .in_line   (in_line),
    .in_group  (in_group),
    .in_left   (in_left),
    .in_top    (in_top),
    .out_valid (out_valid),
    .out_line  (out_line),
    .out_group (out_group),
    .out_first (out_first),
    .out_left  (out_left),
    .out_top   (out_top)
  );

  assign read_pin[0] = dut.g_macro[0].u_rf.u_macro.ren_in;
  assign read_pin[1] = dut.g_macro[1].u_rf.u_macro.ren_in;
  assign read_address[0] = dut.g_macro[0].u_rf.u_macro.raddr_in;
  assign read_address[1] = dut.g_macro[1].u_rf.u_macro.raddr_in;
  assign write_pin[0] = dut.g_macro[0].u_rf.u_macro.wen_in;
  assign write_pin[1] = dut.g_macro[1].u_rf.u_macro.wen_in;
  assign write_address[0] = dut.g_macro[0].u_rf.u_macro.waddr_in;
  assign write_address[1] = dut.g_macro[1].u_rf.u_macro.waddr_in;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // columns of a group, clipped to the strip
  function automatic int first_column(int group);
    return group * LANES;
  endfunction

  function automatic int last_column(int group);
    return (group * LANES + LANES - 1 > WIDTH - 1) ? WIDTH - 1 : group * LANES + LANES - 1;
  endfunction

  // A group reads the words that no earlier group of its line has read, and
  // writes every word whose last column it holds. Return the word of the
  // macro, or -1.
  function automatic int read_word(int group, int macro);
    int first;
    first = (group == 0) ? 0 : (first_column(group) - 1) / 4 + 1;
    for (int word = first; word <= last_column(group) / 4; word++) begin
      if (word % MACROS == macro) return word;
    end
    return -1;
  endfunction

  function automatic int written_word(int group, int macro);
    for (int word = first_column(group) / 4; word <= last_column(group) / 4; word++) begin
      if (4 * word + 3 >= first_column(group) && 4 * word + 3 <= last_column(group) && word % MACROS == macro) begin
        return word;
      end
    end
    return -1;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR: cycle %0d %s", cycle, text);
  endtask

  // Compare the macro pins of this cycle with the schedule. The read belongs
  // to the group at the input, and the write to the group two cycles before,
  // if no reset came between.
  task automatic check_pins(bit valid, int line, int group, bit reset);
    bit write_due;
    write_due = was_valid[1] && !was_reset[1] && !was_reset[0] && !reset;
    for (int macro = 0; macro < MACROS; macro++) begin
      int word;
      bit expected;

      // read enable and address
      word = read_word(group, macro);
      expected = valid && !reset && line >= 1 && word >= 0;
      if (read_pin[macro] !== expected) begin
        fail($sformatf("macro %0d read enable %b, expected %b (valid %b, reset %b, line %0d, group %0d)",
                       macro, read_pin[macro], expected, valid, reset, line, group));
      end else if (expected && read_address[macro] !== 6'(word / 2)) begin
        fail($sformatf("macro %0d read address %0d, expected %0d (group %0d)", macro, read_address[macro], word / 2, group));
      end
      if (expected) reads++;
      else if (reset) quiet_reset++;
      else if (!valid) quiet_idle++;
      else if (line == 0) quiet_first_line++;
      else quiet_shared++;

      // write enable and address
      word = written_word(was_group[1], macro);
      expected = write_due && word >= 0;
      if (write_pin[macro] !== expected) begin
        fail($sformatf("macro %0d write enable %b, expected %b (group %0d two cycles before)",
                       macro, write_pin[macro], expected, was_group[1]));
      end else if (expected && write_address[macro] !== 6'(word / 2)) begin
        fail($sformatf("macro %0d write address %0d, expected %0d", macro, write_address[macro], word / 2));
      end
      if (expected) writes++;
      else quiet_writes++;
    end
  endtask

  // drive one cycle and check it before the edge
  task automatic step(bit valid, int line, int group, bit reset);
    @(negedge clk);
    core_rst = reset;
    in_valid = valid;
    in_line = LINE_BITS'(line);
    in_group = GROUP_BITS'(group);
    for (int lane = 0; lane < LANES; lane++) begin
      in_left[lane] = valid && ($urandom_range(0, 3) == 0);
      in_top[lane] = valid && ($urandom_range(0, 3) == 0);
    end
    #1;
    check_pins(valid, line, group, reset);
    for (int back = WRITE_DELAY - 1; back > 0; back--) begin
      was_valid[back] = was_valid[back-1];
      was_reset[back] = was_reset[back-1];
      was_group[back] = was_group[back-1];
    end
    was_valid[0] = valid;
    was_reset[0] = reset;
    was_group[0] = group;
    cycle++;
  endtask

  task automatic idle(int count, bit reset);
    repeat (count) step(1'b0, 0, 0, reset);
  endtask

  initial begin
    int height;
    int total;
    int gap_rate;
    bit aborted;
    errors = 0;
    cycle = 0;
    reads = 0;
    writes = 0;
    quiet_idle = 0;
    quiet_reset = 0;
    quiet_first_line = 0;
    quiet_shared = 0;
    quiet_writes = 0;
    resets = 0;
    test_en = 1'b0;
    core_rst = 1'b1;
    in_valid = 1'b0;
    in_line = '0;
    in_group = '0;
    in_left = '0;
    in_top = '0;
    for (int back = 0; back < WRITE_DELAY; back++) begin
      was_valid[back] = 1'b0;
      was_reset[back] = 1'b1;
      was_group[back] = 0;
    end

    // hold reset, then idle
    idle(6, 1'b1);
    idle(5, 1'b0);

    for (int strip = 0; strip < STRIPS; strip++) begin
      height = $urandom_range(1, MAX_HEIGHT);
      total = (height + 8) * GROUPS + AHEAD;

      // cut some strips short with a reset
      aborted = $urandom_range(0, 4) == 0;
      if (aborted) total = $urandom_range(1, total - 1);
      $display("runtable: strip %0d, %0d lines, %0d launches%s", strip, height, total, aborted ? ", cut short" : "");

      // launch in order, some strips with gaps of one to three cycles
      gap_rate = (strip == 0) ? 0 : $urandom_range(0, 3) * 4;
      for (int launch = 0; launch < total; launch++) begin
        if (gap_rate != 0 && $urandom_range(0, 15) < gap_rate) idle($urandom_range(1, 3), 1'b0);
        step(1'b1, launch / GROUPS, launch % GROUPS, 1'b0);
      end

      // reset after a cut, and sometimes between strips
      if (aborted || $urandom_range(0, 3) == 0) begin
        idle($urandom_range(0, 3), 1'b0);
        idle($urandom_range(1, 4), 1'b1);
        resets++;
      end else begin
        idle($urandom_range(0, 4), 1'b0);
      end
    end
    idle(4, 1'b0);

    // every kind of quiet cycle must have been seen
    if (reads == 0 || writes == 0 || quiet_idle == 0 || quiet_reset == 0 || quiet_first_line == 0
        || quiet_writes == 0 || (LANES == 6 && quiet_shared == 0)) begin
      errors++;
      $display("ERROR: too little was checked");
    end
    $display("runtable: %0d cycles, %0d resets, %0d reads and %0d writes checked", cycle, resets, reads, writes);
    $display("runtable: read enable low checked %0d times idle, %0d in reset, %0d on line 0, %0d for a word already read",
             quiet_idle, quiet_reset, quiet_first_line, quiet_shared);
    if (errors != 0) begin
      $fatal(1, "runtable: FAIL, %0d errors", errors);
    end
    $display("runtable: PASS, %0d macro cycles checked", 2 * cycle);
    $finish;
  end

endmodule
