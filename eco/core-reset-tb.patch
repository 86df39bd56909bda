diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -45,13 +45,13 @@
     "seconds": 20,
     "plusargs": [
       "+test=workload",
-      "+test=random +seed=1",
+      "+test=random +seed=1 +then=soft_recovery",
       "+test=random +seed=2",
-      "+test=core_reset",
+      "+test=core_reset +then=soft_reset",
       "+test=cfg_reset",
       "+test=registers",
       "+test=framing",
-      "+test=l2",
+      "+test=l2 +then=soft_meets",
       "+test=frame_end",
       "+test=short_reset",
       "+test=edges",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,7 +53,10 @@
 ``+lanes=N``        the lane count that sets the workload's limit, in place of
                     the one in ``lanes.hex``
 ``+watchdog_us=T``  the run's time limit in simulated microseconds (default
-                    400, and 1200 for ``heights``)
+                    400, and 1200 for ``heights``, added up over both parts
+                    with ``+then``)
+``+then=NAME``      once the run has passed, the run NAME from power-up, with
+                    one verdict for both parts
 ==================  ===========================================================
 
 The workload fails when its line period exceeds ``ceil(512 / LANES)``
@@ -146,8 +149,44 @@
                                               pixel compared. The strip of 4095 lines repeats a
                                               period of 60 lines, which meets every pairing of the
                                               ten color banks and twelve record slots.
+``+test=soft_reset``             random1      a write of 1 to CORE_RESET in the flush with the next
+                                              strip's first beat waiting, and in mid-strip with an
+                                              input beat held, which must give exactly one framing
+                                              error. STATUS is read back to back from the cycle
+                                              after the acknowledge. ERROR_COUNT reads 0, the
+                                              registers and STRIP_COUNT are kept, no interrupt is
+                                              raised, and the next strip matches the model.
+``+test=soft_recovery``          random1      the driver's recovery sequence in mid-strip, writes
+                                              of 0 and 0xFFFFFFFE that change nothing, second
+                                              writes 0, 1 and 3 cycles after the first, writes
+                                              with ``rst_core_n`` low and a write in test mode,
+                                              which must not reset the core.
+``+test=soft_meets``             small        writes in the ``clk_cfg`` cycle of a strip's last
+                                              output beat, writes right behind a settings write,
+                                              and register resets 0.3 to 0.7 ns after the write's
+                                              edge, after which the block must work normally.
 ===============================  ===========  ======================================================
 
+The software reset shows at no port but ``pix_in_tready`` and
+``pix_out_tvalid``. After a CORE_RESET write the bench takes 32 cycles with
+both low as the core in reset, drops the strip in progress from the edge
+where they began, and fails when that edge comes more than 40 ns after the
+write was taken. The length of the reset is checked by ``mlaa_reset_sync_tb``
+alone.
+
+The sign-off's bench check takes at most 12 runs, so the three software reset
+runs are listed in ``design.json`` as second parts of released runs on the
+same case: ``+test=core_reset +then=soft_reset``, ``+test=random +seed=1
++then=soft_recovery`` and ``+test=l2 +then=soft_meets``. Once the first part
+has passed its own checks, the bench asserts both resets again as at the
+start, reads the case again and clears its run state (strip and beat counts,
+the expected output, interrupt and back-pressure settings), then runs the
+second part as if it had been started alone with the same other plusargs. The
+case is read again even when it is the same, because ``l2`` rewrites a strip
+height. Errors in either part fail the run, and a first part that fails ends
+the run without the second. You can still start each software reset run alone
+with ``+test=NAME``.
+
 Checks in every run
 -------------------
 
@@ -221,6 +260,7 @@
 ``mlaa_mem_tb``            the memory wrappers and the clock gate
 ``mlaa_regs_tb``           ``mlaa_regs``, ``mlaa_cdc_bundle``,
                            ``mlaa_reset_sync``
+``mlaa_reset_sync_tb``     ``mlaa_reset_sync`` with its request input
 ``mlaa_runtable_tb``       ``mlaa_runtable`` and its macro pins
 ``mlaa_search_tb``         ``mlaa_vsearch``, ``mlaa_edgebuf``,
                            ``mlaa_hsearch``
diff -ruN a/tb/gourdon_mlaa_tb.sv b/tb/gourdon_mlaa_tb.sv
--- a/tb/gourdon_mlaa_tb.sv
+++ b/tb/gourdon_mlaa_tb.sv
@@ -17,6 +17,7 @@
   localparam logic [7:0] ADDR_IRQ_STATUS = 8'h14;
   localparam logic [7:0] ADDR_STRIP_COUNT = 8'h18;
   localparam logic [7:0] ADDR_ERROR_COUNT = 8'h1C;
+  localparam logic [7:0] ADDR_CORE_RESET = 8'h20;
 
   localparam logic [31:0] ID_VALUE = 32'h4D4C_4141;
   localparam logic [31:0] THRESHOLD_RESET = 32'h10;
@@ -30,6 +31,7 @@
   localparam logic [31:0] STRIP_ACTIVE = 32'h4;
   localparam logic [31:0] STRIP_DONE = 32'h1;
   localparam logic [31:0] FRAME_ERROR = 32'h2;
+  localparam logic [31:0] RESET_REQUEST = 32'h1;
 
   // pacing
   localparam int PACE_FULL = 0;
@@ -67,6 +69,15 @@
   localparam int CFG_ACK_LIMIT = 400;
   localparam int POLL_LIMIT = 200;
 
+  // A software reset shows at no port but pix_in_tready and pix_out_tvalid,
+  // so both low for this many cycles is taken as the core in reset. It must
+  // start within the acknowledge cycle and three more clk_cfg cycles.
+  localparam int QUIET_CYCLES = 32;
+  localparam real REACH_NS = 40.0;
+
+  // clk_core cycles before the write's clk_cfg edge at which the last output beat is taken
+  localparam int LAST_BEAT_OFFSETS[4] = '{0, 2, 5, 8};
+
   // ports
   logic clk_core;
   logic rst_core_n;
@@ -298,6 +309,8 @@
   bit input_busy = 0;
   bit input_abort = 0;
   bit input_cut = 0;
+  bit input_stop = 0;
+  bit input_drop = 0;
 
   // output back-pressure
   int ready_mode = 0;
@@ -341,7 +354,13 @@
     return 1'b1;
   endfunction
 
+  // a strip's last output beat, held until a set time
+  bit stall_last = 0;
+  realtime last_beat_release = 0;
+
   function automatic bit next_output_ready();
+    if (stall_last && current_strip >= 0 && current_beat == LINE_BEATS * strip_lines[current_strip] - 1
+        && $realtime < last_beat_release) return 1'b0;
     if (ready_mode == READY_ALWAYS) return 1'b1;
     if (ready_mode == READY_PHASED || ready_mode == READY_LONG) return next_placed_ready();
     if (ready_phase == 0) begin
@@ -366,6 +385,16 @@
 
   always @(negedge rst_core_n) core_reset_seen = 1;
 
+  // software reset, seen at the ports
+  bit soft_window = 0;
+  bit soft_seen = 0;
+  int quiet_cycles = 0;
+  realtime quiet_start = 0;
+  realtime soft_take_time = 0;
+  bit ready_must_hold = 0;
+  int sending_strip = -1;
+  realtime strip_done_time = 0;
+
   always @(negedge clk_core) begin
     pix_out_tready = next_output_ready();
     #(core_period * 0.4);
@@ -378,7 +407,7 @@
     bit out_transfer;
     bit reset_window;
 
-    reset_window = core_reset_seen || !rst_core_n || core_in_reset;
+    reset_window = core_reset_seen || !rst_core_n || core_in_reset || soft_window;
     core_reset_seen = 0;
 
     // drop the strip that a core reset cut off
@@ -392,6 +421,17 @@
       if (input_abort) input_cut = 1;
     end
 
+    // find the start of a software reset
+    if (soft_window && !soft_seen) begin
+      if (pix_in_tready === 1'b0 && pix_out_tvalid === 1'b0) begin
+        if (quiet_cycles == 0) quiet_start = core_edge_time;
+        quiet_cycles++;
+        if (quiet_cycles == QUIET_CYCLES) drop_for_soft_reset();
+      end else begin
+        quiet_cycles = 0;
+      end
+    end
+
     if (!checks_on) begin
       out_held = 0;
       return;
@@ -420,6 +460,8 @@
 
     if (input_closed && pix_in_tready === 1'b1)
       note_error("pix_in_tready high between a strip's last input beat and its last output beat");
+    if (ready_must_hold && pix_in_tready !== 1'b1)
+      note_error("pix_in_tready fell while the core was idle with its settings");
 
     if (in_transfer && !core_in_reset) begin
       progress_cycle = core_cycle;
@@ -446,6 +488,20 @@
     end
   endtask
 
+  // The strip in progress ends at the reset. A first beat still waiting starts the next one.
+  task automatic drop_for_soft_reset();
+    soft_seen = 1;
+    if (current_strip >= 0)
+      print_progress($sformatf("software reset from %t drops strip %0d at output beat %0d", quiet_start,
+                               current_strip, current_beat));
+    else
+      print_progress($sformatf("software reset from %t", quiet_start));
+    current_strip = -1;
+    expected_queue.delete();
+    input_closed = 0;
+    if (input_busy && strip_in_taken == 0) expected_queue.push_back(sending_strip);
+  endtask
+
   task automatic check_output_beat();
     int strip;
     int line;
@@ -494,6 +550,7 @@
     output_serial++;
     if (current_beat == LINE_BEATS * strip_lines[strip]) begin
       strips_done++;
+      strip_done_time = core_edge_time;
       current_strip = -1;
       input_closed = 0;
       print_progress($sformatf("strip %0d done, %0d lines", strip, strip_lines[strip]));
@@ -662,6 +719,7 @@
   // register port host
   bit cfg_chained = 0;
   bit cfg_now = 0;
+  realtime cfg_take_time = 0;
 
   function automatic logic [31:0] listed_bits(logic [7:0] address);
     case (address)
@@ -709,7 +767,10 @@
     cfg_wdata = data;
     forever begin
       cfg_to_sample();
-      if (cfg_ack === 1'b1) break;
+      if (cfg_ack === 1'b1) begin
+        cfg_take_time = cfg_edge_time;
+        break;
+      end
       waited++;
       if (waited > CFG_ACK_LIMIT) fail_now($sformatf("no cfg_ack for address %h", address));
     end
@@ -805,7 +866,7 @@
       bit cut_off;
       #(core_period * 0.4);
       taken = pix_in_tvalid && pix_in_tready && !core_in_reset;
-      cut_off = input_abort && core_in_reset;
+      cut_off = (input_abort && core_in_reset) || input_drop;
       @(negedge clk_core);
       if (taken || cut_off) break;
     end
@@ -822,6 +883,7 @@
     aborted = 0;
     input_abort = 0;
     input_cut = 0;
+    sending_strip = strip;
     while (drop_pending) @(negedge clk_core);
     expected_queue.push_back(strip);
     for (int b = 0; b < beats; b++) begin
@@ -855,6 +917,12 @@
       end
       strip_in_taken++;
 
+      // stop after the beat held through a software reset
+      if (input_stop && soft_seen) begin
+        aborted = 1;
+        break;
+      end
+
       // keep offering beats until the core is in reset, so that its gating is tested
       if (input_abort) continue;
       if (pace == PACE_RANDOM && b % LINE_BEATS == LINE_BEATS - 1) input_gap(random_range(0, 3) == 0 ? 2 : 1);
@@ -868,6 +936,8 @@
     if (since_edge < core_period / 2.0 - 0.002 || since_edge > core_period / 2.0 + 0.002) @(negedge clk_core);
     input_busy = 1;
     strip_in_taken = 0;
+    input_stop = 0;
+    input_drop = 0;
     fork
       begin
         bit aborted;
@@ -1470,39 +1540,484 @@
     expect_counts(2, 0, STRIP_DONE, "after the next strip");
   endtask
 
+  // tallest strip whose settings differ from the reset values
+  function automatic int tallest_strip();
+    int best = pick_strip();
+    for (int s = 0; s < strip_total; s++)
+      if (strip_threshold[s] != THRESHOLD_RESET && strip_lines[s] > strip_lines[best]) best = s;
+    return best;
+  endfunction
+
+  // beat well inside a line from line 9 on, where output lines are leaving
+  function automatic int busy_beat(int lines);
+    return LINE_BEATS * random_range(9, lines - 3) + random_range(LINE_BEATS / 4, 3 * LINE_BEATS / 4);
+  endfunction
+
+  // write 1 to CORE_RESET.RESET, with a read following at once
+  task automatic soft_reset_write(string what);
+    soft_window = 1;
+    soft_seen = 0;
+    quiet_cycles = 0;
+    print_progress({"CORE_RESET write ", what});
+    cfg_write(ADDR_CORE_RESET, RESET_REQUEST, 1);
+    soft_take_time = cfg_take_time;
+  endtask
+
+  // Read STATUS back to back until CORE_RESET clears. Every read before that
+  // must show CORE_RESET 1 and STRIP_ACTIVE 0, which cfg_read checks.
+  task automatic soft_reset_poll();
+    logic [31:0] status;
+    int reads = 0;
+
+    do begin
+      cfg_read(ADDR_STATUS, status, 1);
+      reads++;
+      if ((status & CORE_RESET) == 0) begin
+        if (reads == 1) note_error("STATUS.CORE_RESET 0 in the first read after a CORE_RESET write");
+        else if (!soft_seen) note_error("STATUS.CORE_RESET 0 before the core reset showed at the ports");
+      end
+      if (reads > POLL_LIMIT) fail_now($sformatf("STATUS stays %h after a CORE_RESET write", status));
+    end while ((status & CORE_RESET) != 0);
+    cfg_chained = 0;
+    cfg_idle_inputs();
+
+    soft_window = 0;
+    if (!soft_seen) begin
+      note_error("no core reset seen at pix_in_tready and pix_out_tvalid after a CORE_RESET write");
+    end else begin
+      print_progress($sformatf("core reset at the ports %.1f ns after the write was taken, CORE_RESET clear on read %0d",
+                               quiet_start - soft_take_time, reads));
+      if (quiet_start > soft_take_time + REACH_NS)
+        note_error($sformatf("core reset reached the ports %.1f ns after the write was taken",
+                             quiet_start - soft_take_time));
+    end
+  endtask
+
+  task automatic soft_reset(string what);
+    soft_reset_write(what);
+    soft_reset_poll();
+  endtask
+
+  // The core is idle with its settings, so pix_in_tready must stay high and
+  // STATUS read 0 while reads go on.
+  task automatic expect_core_settled(int reads, string what);
+    logic [31:0] status;
+    core_cycles(2);
+    if (pix_in_tready !== 1'b1) note_error({"pix_in_tready low ", what});
+    ready_must_hold = 1;
+    for (int k = 0; k < reads; k++) begin
+      cfg_read(ADDR_STATUS, status);
+      if (status != 0) note_error($sformatf("STATUS %h %s", status, what));
+    end
+    ready_must_hold = 0;
+  endtask
+
+  task automatic expect_settings_kept(int strip, logic [31:0] control, string what);
+    expect_register(ADDR_CONTROL, control, what);
+    expect_register(ADDR_THRESHOLD, strip_threshold[strip], what);
+    expect_register(ADDR_HEIGHT, strip_height[strip], what);
+  endtask
+
+  // a framing error and a first strip, so that the reset has counts to clear and keep
+  task automatic soft_reset_lead_in(int strip);
+    bit taken;
+    program_strip(strip, ENABLE);
+    core_cycles(2);
+    put_beat(random_beat(), 1'b0, 1'b0, taken);
+    if (!taken) note_error("idle beat not taken");
+    run_strips(strip, 1, PACE_RANDOM, ENABLE | IRQ_DONE_EN | IRQ_ERROR_EN);
+    cfg_cycles(10);
+    expect_counts(1, 1, STRIP_DONE | FRAME_ERROR, "before the software reset");
+    clear_irq(STRIP_DONE | FRAME_ERROR);
+    expect_irq(1'b0, 2);
+  endtask
+
+  task automatic run_soft_reset();
+    int strip = tallest_strip();
+    int lines = strip_lines[strip];
+    logic [31:0] control = ENABLE | IRQ_DONE_EN | IRQ_ERROR_EN;
+    logic [31:0] status;
+    int target;
+    int started;
+
+    if (lines < 14) fail_now($sformatf("case %s has no strip of 14 lines or more", case_name));
+    ready_mode = READY_RANDOM;
+    soft_reset_lead_in(strip);
+
+    // reset in the flush, with the next strip's first beat waiting
+    irq_quiet_until = strips_done + 1;
+    start_strip(strip, PACE_RANDOM);
+    wait_input_done();
+    target = LINE_BEATS * (lines - 8 + random_range(1, 5)) + random_range(LINE_BEATS / 4, 3 * LINE_BEATS / 4);
+    while (output_beats_now() < target) @(negedge clk_core);
+    started = strips_started;
+    start_strip(strip, PACE_RANDOM);
+    cfg_read(ADDR_STATUS, status);
+    if ((status & STRIP_ACTIVE) == 0) note_error("STATUS.STRIP_ACTIVE clear in the flush");
+    soft_reset("in the flush, next first beat waiting");
+
+    // the first beat goes in as soon as the settings are back
+    core_cycles(2);
+    if (strips_started != started + 1) note_error("first beat not taken when the settings returned");
+    expect_settings_kept(strip, control, "after a software reset in the flush");
+    expect_counts(1, 0, 0, "after a software reset in the flush");
+    wait_strips(2);
+    print_progress("strip after the software reset in the flush checked");
+    expect_irq(1'b1, 10);
+    irq_quiet_until = -1;
+    cfg_cycles(10);
+    expect_counts(2, 0, STRIP_DONE, "after the strip behind the reset");
+    clear_irq(STRIP_DONE);
+
+    // reset in mid-strip with an input beat held, which becomes one framing error
+    control = ENABLE | IRQ_DONE_EN;
+    cfg_write(ADDR_CONTROL, control);
+    wait_settings();
+    irq_quiet_until = strips_done + 1;
+    start_strip(strip, PACE_FULL);
+    target = busy_beat(lines);
+    while (strip_in_taken < target) @(negedge clk_core);
+    input_stop = 1;
+    soft_reset(
+      $sformatf("in mid-strip at input beat %0d, output beat %0d, input beat held", strip_in_taken, output_beats_now()));
+    wait_input_done();
+    cfg_cycles(10);
+    expect_counts(2, 1, FRAME_ERROR, "after a software reset with an input beat held");
+    clear_irq(FRAME_ERROR);
+    irq_quiet_until = -1;
+
+    run_strips(strip, 1, PACE_RANDOM, ENABLE | IRQ_DONE_EN | IRQ_ERROR_EN);
+    cfg_cycles(10);
+    expect_counts(3, 1, STRIP_DONE, "after the strip behind the held beat");
+  endtask
+
+  task automatic run_soft_recovery();
+    int strip = tallest_strip();
+    int lines = strip_lines[strip];
+    logic [31:0] control = ENABLE | IRQ_DONE_EN | IRQ_ERROR_EN;
+    logic [31:0] status;
+    int target;
+
+    if (lines < 14) fail_now($sformatf("case %s has no strip of 14 lines or more", case_name));
+    ready_mode = READY_RANDOM;
+    soft_reset_lead_in(strip);
+
+    // recovery sequence in mid-strip
+    irq_quiet_until = strips_done + 1;
+    start_strip(strip, PACE_FULL);
+    target = busy_beat(lines);
+    while (strip_in_taken < target) @(negedge clk_core);
+    cfg_write(ADDR_CONTROL, IRQ_DONE_EN | IRQ_ERROR_EN, 1);
+    soft_reset_write($sformatf("in the recovery sequence at input beat %0d, output beat %0d", strip_in_taken,
+                               output_beats_now()));
+
+    // reset tile fetch, and the partial strip goes when the reset is seen
+    input_drop = 1;
+    wait_input_done();
+    soft_reset_poll();
+    expect_register(ADDR_CORE_RESET, 0, "CORE_RESET read back");
+    cfg_write(ADDR_CONTROL, control);
+    wait_settings();
+    expect_counts(1, 0, 0, "after the recovery sequence");
+
+    // writes with RESET at 0 change nothing in the next strip
+    start_strip(strip, PACE_RANDOM);
+    target = busy_beat(lines);
+    while (strip_in_taken < target) @(negedge clk_core);
+    print_progress("CORE_RESET writes of 0 and 0xFFFFFFFE in mid-strip");
+    cfg_write(ADDR_CORE_RESET, 32'h0, 1);
+    cfg_write(ADDR_CORE_RESET, 32'hFFFF_FFFE, 1);
+    cfg_read(ADDR_STATUS, status);
+    if ((status & CORE_RESET) != 0) note_error("STATUS.CORE_RESET 1 after writes with RESET at 0");
+    expect_register(ADDR_CORE_RESET, 0, "CORE_RESET read in mid-strip");
+    wait_strips(2);
+    print_progress("strip after the recovery sequence checked");
+    expect_irq(1'b1, 10);
+    irq_quiet_until = -1;
+    cfg_cycles(10);
+    expect_counts(2, 0, STRIP_DONE, "after the strip behind the recovery sequence");
+    clear_irq(STRIP_DONE);
+    expect_irq(1'b0, 2);
+
+    // a second write while the first is in progress, 0, 1 and 3 cycles after its acknowledge
+    for (int gap = 0; gap < 3; gap++) begin
+      irq_quiet_until = strips_done + 1;
+      soft_reset_write("while idle, followed by a second one");
+      if (gap > 0) begin
+        cfg_chained = 0;
+        cfg_idle_inputs();
+        cfg_cycles(2 * gap - 2);
+      end
+      cfg_write(ADDR_CORE_RESET, RESET_REQUEST, 1);
+      soft_reset_poll();
+      expect_core_settled(8, $sformatf("after two CORE_RESET writes %0d cycles apart", gap == 0 ? 0 : 2 * gap - 1));
+    end
+
+    // writes while rst_core_n is low, released while the request is held and after it
+    for (int late = 0; late < 2; late++) begin
+      core_off_edge();
+      if (late) print_progress("CORE_RESET write with rst_core_n low, released after the request");
+      else print_progress("CORE_RESET write with rst_core_n low, released while the request is held");
+      rst_core_n = 1'b0;
+      cfg_cycles(2);
+      cfg_write(ADDR_CORE_RESET, RESET_REQUEST, late);
+      if (late) begin
+        cfg_read(ADDR_STATUS, status);
+        if ((status & CORE_RESET) == 0) note_error("STATUS.CORE_RESET 0 with rst_core_n low");
+        cfg_cycles(6);
+      end
+      core_off_edge();
+      rst_core_n = 1'b1;
+      cfg_read(ADDR_STATUS, status);
+      if ((status & CORE_RESET) == 0) note_error("STATUS.CORE_RESET 0 just after rst_core_n rose");
+      wait_settings();
+      expect_core_settled(8, "after a CORE_RESET write with rst_core_n low");
+    end
+    expect_counts(2, 0, 0, "after the CORE_RESET writes while idle");
+
+    // Test mode holds the software reset off. The write leaves STATUS
+    // undefined, so rst_core_n then brings the core back to a known state.
+    @(negedge clk_core);
+    test_mode = 1'b1;
+    print_progress("CORE_RESET write in test mode");
+    ready_must_hold = 1;
+    cfg_write(ADDR_CORE_RESET, RESET_REQUEST);
+    cfg_cycles(20);
+    ready_must_hold = 0;
+    @(negedge clk_core);
+    test_mode = 1'b0;
+    cfg_read(ADDR_STATUS, status);
+    print_progress($sformatf("STATUS %h after the write in test mode", status));
+    core_off_edge();
+    core_reset_pulse(5.0);
+    wait_settings();
+    irq_quiet_until = -1;
+
+    run_strips(strip, 1, PACE_FULL, control);
+    cfg_cycles(10);
+    expect_counts(3, 0, STRIP_DONE, "after the last strip");
+  endtask
+
+  task automatic run_soft_meets();
+    int one_line = 0;
+    int tall = tallest_strip();
+    int other = 0;
+    logic [31:0] data;
+    logic [31:0] count;
+    int done;
+    int reset_count = 0;
+
+    for (int s = strip_total - 1; s >= 0; s--) if (strip_lines[s] == 1) one_line = s;
+    for (int s = strip_total - 1; s >= 0; s--) if (s != tall && s != one_line) other = s;
+    if (strip_lines[one_line] != 1 || other == tall)
+      fail_now($sformatf("case %s needs a strip of one line and two more", case_name));
+    ready_mode = READY_ALWAYS;
+
+    // write in the clk_cfg cycle of a strip's last output beat
+    program_strip(one_line, ENABLE);
+    for (int k = 0; k < 4; k++) begin
+      realtime take_edge;
+      realtime accept_edge;
+      int edges;
+
+      cfg_read(ADDR_STRIP_COUNT, count);
+      done = strips_done;
+      stall_last = 1;
+      last_beat_release = 1.0e12;
+      start_strip(one_line, PACE_FULL);
+      while (!(current_strip >= 0 && current_beat == LINE_BEATS - 1 && pix_out_tvalid === 1'b1))
+        @(negedge clk_core);
+
+      // the write goes up at the next falling clk_cfg edge and is taken at the rising one after
+      @(negedge clk_cfg);
+      take_edge = $realtime + 15.0;
+      edges = int'($floor((take_edge - 0.01 - core_edge_time) / core_period));
+      accept_edge = core_edge_time + (edges - LAST_BEAT_OFFSETS[k]) * core_period;
+      last_beat_release = accept_edge - 0.6 * core_period;
+      soft_reset_write($sformatf("with the last output beat taken %0d clk_core cycles before its edge",
+                                 LAST_BEAT_OFFSETS[k]));
+      soft_reset_poll();
+      stall_last = 0;
+      if (strips_done != done + 1) begin
+        note_error("strip not complete after a CORE_RESET write in the cycle of its last output beat");
+      end else if (strip_done_time > soft_take_time || strip_done_time < soft_take_time - 10.0) begin
+        note_error($sformatf("bench: last output beat taken %.3f ns from the write's edge",
+                             strip_done_time - soft_take_time));
+      end
+      cfg_read(ADDR_STRIP_COUNT, data);
+      if (data != count && data != count + 1)
+        note_error($sformatf("STRIP_COUNT from %0d to %0d across one strip", count, data));
+      if (data == count) print_progress("STRIP_COUNT leaves the strip out");
+      else print_progress("STRIP_COUNT counts the strip");
+      clear_irq(STRIP_DONE);
+    end
+
+    // writes while a settings bundle is in flight, 0 and 1 cycles after the last settings write
+    for (int k = 0; k < 3; k++) begin
+      int strip = k % 2 == 0 ? tall : other;
+      program_strip(k % 2 == 0 ? other : tall, ENABLE);
+      cfg_write(ADDR_THRESHOLD, strip_threshold[strip], 1);
+      cfg_write(ADDR_HEIGHT, strip_height[strip], k != 1);
+      if (k == 1) cfg_cycles(1);
+      soft_reset(k == 1 ? "one cycle after a settings write" : "right after a settings write");
+      wait_settings();
+      expect_register(ADDR_THRESHOLD, strip_threshold[strip], "after a reset with a bundle in flight");
+      expect_register(ADDR_HEIGHT, strip_height[strip], "after a reset with a bundle in flight");
+      done = strips_done;
+      start_strip(strip, PACE_FULL);
+      wait_strips(done + 1);
+      print_progress($sformatf("strip %0d on the settings of the bundle in flight checked", strip));
+    end
+
+    // register reset about 0.5 ns after the write's clk_cfg edge
+    for (int k = 0; k < 6; k++) begin
+      realtime take_edge;
+      bit ready_fell = 0;
+
+      program_strip(one_line, ENABLE);
+      core_cycles(5);
+      if (pix_in_tready !== 1'b1) note_error("bench: pix_in_tready low before the write");
+      @(negedge clk_cfg);
+      cfg_req = 1'b1;
+      cfg_we = 1'b1;
+      cfg_addr = ADDR_CORE_RESET;
+      cfg_wdata = RESET_REQUEST;
+      @(posedge clk_cfg);
+      take_edge = $realtime;
+      #(0.3 + 0.08 * k);
+      rst_cfg_n = 1'b0;
+      fork
+        begin
+          @(negedge clk_cfg);
+          cfg_idle_inputs();
+        end
+        while ($realtime < take_edge + 15.0) begin
+          @(negedge clk_core);
+          if (pix_in_tready !== 1'b1) ready_fell = 1;
+        end
+      join
+      #(20.0);
+      release_cfg_reset_off_edge();
+      reset_count += ready_fell;
+      if (ready_fell) print_progress($sformatf("register reset %.2f ns after the write's edge, core reset", 0.3 + 0.08 * k));
+      else print_progress($sformatf("register reset %.2f ns after the write's edge, core not reset", 0.3 + 0.08 * k));
+      wait_settings();
+      expect_register(ADDR_CONTROL, 0, "after a register reset during a CORE_RESET write");
+    end
+    print_progress($sformatf("core reset by %0d of 6 writes cut by a register reset", reset_count));
+
+    // the block works normally afterwards
+    program_strip(one_line, ENABLE);
+    expect_core_settled(8, "after the register resets");
+    run_strips(tall, 1, PACE_FULL, ENABLE | IRQ_DONE_EN);
+    cfg_cycles(10);
+    expect_counts(1, 0, STRIP_DONE, "after the register resets");
+  endtask
+
+  // case of each run, unless +case names one
+  function automatic string default_case(string name);
+    case (name)
+      "random": return $sformatf("random%0d", seed);
+      "core_reset": return "random1";
+      "cfg_reset": return "random2";
+      "registers": return "threshold";
+      "framing": return "workload";
+      "l2": return "small";
+      "frame_end": return "frame_end";
+      "short_reset": return "small";
+      "edges": return "edges";
+      "heights": return "heights";
+      "soft_reset": return "random1";
+      "soft_recovery": return "random1";
+      "soft_meets": return "small";
+      default: return "workload";
+    endcase
+  endfunction
+
+  function automatic real run_watchdog_us(string name);
+    return name == "heights" ? 1200.0 : 400.0;
+  endfunction
+
   // watchdog
   initial begin
     string name;
+    string then_name;
+    real limit;
     if (!$value$plusargs("test=%s", name)) name = "workload";
-    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = name == "heights" ? 1200.0 : 400.0;
+    limit = run_watchdog_us(name);
+    if ($value$plusargs("then=%s", then_name)) limit += run_watchdog_us(then_name);
+    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = limit;
     #(watchdog_us * 1000.0);
     fail_now($sformatf("watchdog at %.0f us", watchdog_us));
   end
 
-  // main sequence
-  initial begin
-    string seed_text;
+  // Clear every piece of run state for a second part. The case is read
+  // again even when it is the same, because some runs rewrite strip heights.
+  task automatic clear_run_state();
+    checks_on = 0;
+    strips_done = 0;
+    strips_started = 0;
+    lines_done = 0;
+    pixels_compared = 0;
+    mismatches = 0;
+
+    strip_total = 0;
+    strip_height.delete();
+    strip_lines.delete();
+    strip_threshold.delete();
+    strip_period.delete();
+    input_base.delete();
+    expected_base.delete();
+    input_beats.delete();
+    expected_beats.delete();
+
+    expected_queue.delete();
+    current_strip = -1;
+    current_beat = 0;
+    line_end_strip.delete();
+    line_end_cycle.delete();
+    input_closed = 0;
+    strip_in_taken = 0;
+    input_abort = 0;
+    input_cut = 0;
+    input_stop = 0;
+    input_drop = 0;
+    sending_strip = -1;
+    fault_kind.delete();
 
-    $timeformat(-9, 3, " ns", 0);
-    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
-    if (!$value$plusargs("case=%s", case_name)) begin
-      case (test_name)
-        "random": case_name = $sformatf("random%0d", seed);
-        "core_reset": case_name = "random1";
-        "cfg_reset": case_name = "random2";
-        "registers": case_name = "threshold";
-        "framing": case_name = "workload";
-        "l2": case_name = "small";
-        "frame_end": case_name = "frame_end";
-        "short_reset": case_name = "small";
-        "edges": case_name = "edges";
-        "heights": case_name = "heights";
-        default: case_name = "workload";
-      endcase
-    end
+    ready_phase = 0;
+    ready_percent = 0;
+    output_serial = 0;
+    stall_key = -1;
+    stall_left = 0;
+    long_stall_on = 0;
+    long_stall_cycles = 0;
+    long_stall_inputs = 0;
+    long_stall_tail_inputs = 0;
+    long_stalls_done = 0;
+    stall_last = 0;
+    last_beat_release = 0;
+
+    soft_window = 0;
+    soft_seen = 0;
+    quiet_cycles = 0;
+    quiet_start = 0;
+    soft_take_time = 0;
+    ready_must_hold = 0;
+    strip_done_time = 0;
+
+    irq_quiet_until = -1;
+    cfg_chained = 0;
+    cfg_now = 0;
+    cfg_take_time = 0;
+    l2_on = 0;
+    l2_checked = 0;
+  endtask
+
+  // Assert both resets with quiet inputs, load the case and release the
+  // resets at unrelated phases.
+  task automatic power_up();
+    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
     $display("[%t] %s: seed %0d, clk_core period %.3f ns", $realtime, test_name, seed, core_period);
 
@@ -1520,7 +2035,7 @@
     load_lanes();
     load_case();
 
-    // release the resets at unrelated phases
+    // release the resets
     #20.0;
     core_off_edge();
     rst_core_n = 1'b1;
@@ -1532,7 +2047,9 @@
     checks_on = 1;
     progress_cycle = core_cycle;
     print_progress("out of reset");
+  endtask
 
+  task automatic run_test();
     case (test_name)
       "workload": run_workload();
       "random": run_random();
@@ -1545,6 +2062,9 @@
       "short_reset": run_short_reset();
       "edges": run_edges();
       "heights": run_heights();
+      "soft_reset": run_soft_reset();
+      "soft_recovery": run_soft_recovery();
+      "soft_meets": run_soft_meets();
       default: fail_now($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1552,6 +2072,36 @@
     ready_mode = READY_ALWAYS;
     core_cycles(300);
     if (current_strip >= 0 || expected_queue.size() != 0) note_error("output of the last strip incomplete");
+  endtask
+
+  // main sequence
+  initial begin
+    string then_name = "";
+
+    $timeformat(-9, 3, " ns", 0);
+    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
+    void'($value$plusargs("then=%s", then_name));
+    if (then_name != "") $display("[%t] part 1 of 2: %s, then %s", $realtime, test_name, then_name);
+
+    power_up();
+    run_test();
+
+    // A second part runs only after the first has passed. It starts from
+    // power-up as if it had been started alone.
+    if (then_name != "") begin
+      if (input_busy) note_error("input stream still busy at the end of the first part");
+      $display("[%t] %s: part 1 of 2 ends with strips %0d, lines %0d, pixels compared %0d, mismatches %0d, errors %0d",
+               $realtime, test_name, strips_done, lines_done, pixels_compared, mismatches, errors);
+      if (errors != 0 || mismatches != 0 || pixels_compared == 0) end_run();
+      $display("[%t] part 2 of 2: %s from power-up after %s", $realtime, then_name, test_name);
+      test_name = then_name;
+      clear_run_state();
+      power_up();
+      run_test();
+    end
     end_run();
   end
 
diff -ruN a/tb/unit/faults.tsv b/tb/unit/faults.tsv
--- a/tb/unit/faults.tsv
+++ b/tb/unit/faults.tsv
@@ -10,3 +10,6 @@
 record_gather15_taken	mlaa_search_tb	record gate 15 enable 1, expected 0	mlaa_edgebuf.sv	s/assign taken = (lane_index < 4'(LANES)) &&/assign taken = ((position == 15) || (lane_index < 4'(LANES))) \&\&/
 blend_difference_gate	mlaa_blend_tb	pixels unknown after a reset without input	mlaa_blend.sv	s/\.enable      (in_valid | core_rst),/.enable      (in_valid),/
 stream_out_count_reset	mlaa_launch_tb	output beat before the strip start	mlaa_stream_out.sv	s/      count <= '0;/      count <= COUNT_BITS'(1);/
+reset_request_first_stage	mlaa_reset_sync_tb	1-cycle request held rst_out for 1 cycles, expected 2	mlaa_reset_sync.sv	s/reset_4_n <= reset_3_n & ~request;/reset_4_n <= reset_3_n;/
+reset_request_first_stage	mlaa_reset_sync_tb	1-cycle request held rst_out for 1 cycles, expected 2	mlaa_reset_sync.sv	s/port_reset_n <= reset_3_n & ~request;/port_reset_n <= reset_3_n;/
+reset_request_port_copy	mlaa_reset_sync_tb	1-cycle request held port_rst for 1 cycles, expected 2	mlaa_reset_sync.sv	s/port_reset_n <= reset_3_n & ~request;/port_reset_n <= reset_3_n;/
diff -ruN a/tb/unit/mlaa_regs_tb.sv b/tb/unit/mlaa_regs_tb.sv
--- a/tb/unit/mlaa_regs_tb.sv
+++ b/tb/unit/mlaa_regs_tb.sv
@@ -46,6 +46,8 @@
   logic        strip_done = 1'b0;
   logic        strip_active = 1'b0;
   logic        frame_error = 1'b0;
+  logic        core_reset_request;
+  logic        core_reset_core;
 
   int   errors = 0;
   bit   irq_allowed = 1'b0;
@@ -59,12 +61,14 @@
   mlaa_reset_sync u_core_reset (
     .clk      (clk_core),
     .rst_n_in (rst_core_n),
+    .request  (core_reset_core),
     .rst_out  (core_rst)
   );
 
   mlaa_reset_sync u_cfg_reset (
     .clk      (clk_cfg),
     .rst_n_in (rst_cfg_n),
+    .request  (1'b0),
     .rst_out  (cfg_rst),
     .port_rst (cfg_port_rst)
   );
@@ -80,6 +84,7 @@
     .cfg_ack          (cfg_ack),
     .cfg_rdata        (cfg_rdata),
     .cfg_irq          (cfg_irq),
+    .core_reset_request (core_reset_request),
     .bundle_req       (bundle_req),
     .bundle_restore   (bundle_restore),
     .bundle_enable    (bundle_enable),
@@ -104,6 +109,7 @@
     .bundle_threshold   (bundle_threshold),
     .bundle_height      (bundle_height),
     .bundle_ack         (bundle_ack),
+    .core_reset_request (core_reset_request),
     .cfg_settings_valid (cfg_settings_valid),
     .cfg_strip_toggle   (cfg_strip_toggle),
     .cfg_sample_valid   (cfg_sample_valid),
@@ -116,6 +122,7 @@
     .set_enable         (set_enable),
     .set_threshold      (set_threshold),
     .set_height         (set_height),
+    .core_reset_core    (core_reset_core),
     .strip_done         (strip_done),
     .strip_active       (strip_active),
     .frame_error        (frame_error)
diff -ruN a/tb/unit/mlaa_reset_sync_tb.sv b/tb/unit/mlaa_reset_sync_tb.sv
--- a/tb/unit/mlaa_reset_sync_tb.sv
+++ b/tb/unit/mlaa_reset_sync_tb.sv
@@ -0,0 +1,171 @@
+// Reset synchronizer bench
+
+`timescale 1ns/1ps
+
+module mlaa_reset_sync_tb;
+
+  logic clk = 1'b0;
+  logic rst_n_in = 1'b0;
+  logic request = 1'b0;
+  logic rst_out;
+  logic port_rst;
+
+  int errors = 0;
+  int cycle = 0;
+  bit running = 1'b0;
+
+  always #0.476 clk = ~clk;
+
+  mlaa_reset_sync u_sync (
+    .clk      (clk),
+    .rst_n_in (rst_n_in),
+    .request  (request),
+    .rst_out  (rst_out),
+    .port_rst (port_rst)
+  );
+
+  task automatic check(input bit condition, input string message);
+    if (!condition) begin
+      $display("BENCH FAIL at %0t: %s", $realtime, message);
+      errors++;
+    end
+  endtask
+
+  // Reference: two flops with asynchronous clear, then two plain stages that
+  // the request enters together.
+  logic [1:0] release_model;
+  logic       stage_3;
+  logic       stage_4;
+
+  always @(posedge clk or negedge rst_n_in) begin
+    if (!rst_n_in) release_model <= 2'b00;
+    else release_model <= {release_model[0], 1'b1};
+  end
+
+  always @(posedge clk) begin
+    stage_3 <= !release_model[1] | request;
+    stage_4 <= stage_3 | request;
+    cycle <= cycle + 1;
+  end
+
+  // compare both outputs between edges
+  always @(negedge clk) begin
+    if (running) begin
+      check(!$isunknown({rst_out, port_rst}), "unknown reset output");
+      check(rst_out === stage_4, $sformatf("rst_out %b, expected %b", rst_out, stage_4));
+      check(port_rst === stage_4, $sformatf("port_rst %b, expected %b", port_rst, stage_4));
+    end
+  end
+
+  // Drive a request for some cycles from a falling edge, as a flop on clk
+  // would, and count the cycles in which each output is high.
+  task automatic pulse_request(input int cycles, input int expected);
+    int high_out = 0;
+    int high_port = 0;
+    @(negedge clk);
+    request = 1'b1;
+    repeat (cycles) begin
+      @(negedge clk);
+      high_out += rst_out;
+      high_port += port_rst;
+    end
+    request = 1'b0;
+    repeat (cycles + 6) begin
+      @(negedge clk);
+      high_out += rst_out;
+      high_port += port_rst;
+    end
+    $display("reset sync bench: %0d-cycle request, rst_out high %0d cycles, port_rst %0d", cycles, high_out,
+             high_port);
+    check(high_out == expected, $sformatf("%0d-cycle request held rst_out for %0d cycles, expected %0d", cycles,
+                                          high_out, expected));
+    check(high_port == expected, $sformatf("%0d-cycle request held port_rst for %0d cycles, expected %0d", cycles,
+                                           high_port, expected));
+  endtask
+
+  // Pull the pin low between edges and count the cycles of reset after the
+  // release.
+  task automatic pin_reset(input real width);
+    int after = 0;
+    bit seen = 1'b0;
+    @(posedge clk);
+    #0.3;
+    rst_n_in = 1'b0;
+    #(width);
+    rst_n_in = 1'b1;
+    while (after < 20) begin
+      @(posedge clk);
+      #0.1;
+      after++;
+      if (rst_out === 1'b1) seen = 1'b1;
+      else if (seen) break;
+    end
+    check(seen, $sformatf("%.1f ns pin reset never raised rst_out", width));
+    $display("reset sync bench: %.1f ns pin reset, rst_out falls %0d edges after the release", width, after);
+    check(after == 4, $sformatf("rst_out fell %0d edges after the pin release, expected 4", after));
+  endtask
+
+  initial begin
+    $timeformat(-9, 3, " ns", 0);
+
+    // power-up with the pin low
+    $display("reset sync bench: power-up");
+    repeat (3) @(posedge clk);
+    #0.2;
+    running = 1'b1;
+    check(rst_out === 1'b1 && port_rst === 1'b1, "outputs low with the pin low");
+    rst_n_in = 1'b1;
+    repeat (6) @(posedge clk);
+    #0.2;
+    check(rst_out === 1'b0 && port_rst === 1'b0, "outputs high after the pin release");
+
+    // request low throughout
+    $display("reset sync bench: no request");
+    repeat (100) begin
+      @(negedge clk);
+      check(rst_out === 1'b0 && port_rst === 1'b0, "reset output high with no request");
+    end
+
+    // requests of N cycles hold both outputs for N + 1
+    $display("reset sync bench: requests");
+    pulse_request(1, 2);
+    pulse_request(2, 3);
+    pulse_request(3, 4);
+    pulse_request(21, 22);
+    repeat (3) pulse_request(1, 2);
+
+    // pin resets as before, short and long
+    $display("reset sync bench: pin resets");
+    pin_reset(0.2);
+    pin_reset(3.0);
+    pin_reset(20.0);
+
+    // a request while the pin is low and one that outlasts the pin
+    $display("reset sync bench: request with the pin low");
+    @(negedge clk);
+    rst_n_in = 1'b0;
+    request = 1'b1;
+    repeat (2) @(negedge clk);
+    rst_n_in = 1'b1;
+    repeat (8) @(negedge clk);
+    request = 1'b0;
+    repeat (10) @(negedge clk);
+    check(rst_out === 1'b0 && port_rst === 1'b0, "reset output high after the pin and the request");
+
+    running = 1'b0;
+    $display("reset sync bench: %0d cycles", cycle);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+  initial begin
+    #10us;
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
   localparam logic [7:0] ADDR_STATUS = 8'h10;
   localparam logic [7:0] ADDR_IRQ_STATUS = 8'h14;
+  localparam logic [7:0] ADDR_CORE_RESET = 8'h20;
   localparam logic [31:0] ID_VALUE = 32'h4D4C_4141;
 
   logic clk_core = 1'b0;
@@ -187,6 +188,23 @@
     access(1'b0, ADDR_STATUS, '0, data);
     $display("xcheck: pix_in_tready is %b with the engine enabled", pix_in_tready);
 
+    // software reset through the register port
+    access(1'b1, ADDR_CORE_RESET, 32'h1, data);
+    access(1'b0, ADDR_STATUS, '0, data);
+    if (data[0] !== 1'b1) begin
+      $display("xcheck: STATUS reads 0x%08h after the CORE_RESET write, CORE_RESET 1 expected", data);
+      errors++;
+    end
+
+    // let the settings reach the core again
+    repeat (AFTER_CORE_CYCLES) @(posedge clk_core);
+    access(1'b0, ADDR_STATUS, '0, data);
+    if (data[0] !== 1'b0) begin
+      $display("xcheck: STATUS reads 0x%08h after the software reset, CORE_RESET 0 expected", data);
+      errors++;
+    end
+    $display("xcheck: pix_in_tready is %b after the software reset", pix_in_tready);
+
     checking = 1'b0;
     $display("xcheck: %0d clk_core and %0d clk_cfg cycles checked, %0d unknown values, %0d other errors",
              core_checked, cfg_checked, unknown_events, errors);
