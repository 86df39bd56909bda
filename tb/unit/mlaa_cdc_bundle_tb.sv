// Settings and status crossing bench: core resets, register resets and both
// together, swept over the status handshake. The register side's state and
// the status sample are read inside the unit. Three rules hold after every
// reset: the sample never changes in the last clk_core period before the
// clk_cfg edge that takes it, no FRAME_ERROR event is raised without a framing
// error since the reset, and ERROR_COUNT takes only counts that the core held.

`timescale 1ns/1ps

module mlaa_cdc_bundle_tb;

  localparam real CORE_PERIOD = 0.952;
  localparam real CFG_PERIOD = 10.0;

  // Core resets as the reset synchronizer gives them: a short one and one as
  // long as a software reset. Each starts at an offset from the rise of the
  // status request, in small steps over about one handshake.
  localparam int SHORT_RESET_CYCLES = 4;
  localparam int SOFT_RESET_CYCLES = 21;
  localparam int OFFSETS = 1000;
  localparam real OFFSET_STEP = 0.061;

  // Register resets alone, of 25 ns and of less than a clk_cfg cycle, and
  // with a core reset, at a few phases each
  localparam int CFG_PHASES = 40;
  localparam real CFG_PHASE_STEP = 1.53;
  localparam real CFG_RESET_NS = 25.0;
  localparam int BOTH_PHASES = 24;

  // Register resets under a status request that has just risen, with a core
  // reset whose end steps over two clk_core periods before the first clk_cfg
  // edge after the register reset. The register reset falls this long before
  // the clk_cfg edge after the request, and rises this long before or after
  // it.
  localparam real RISEN_FALL_NS = 1.5;
  localparam real RISEN_RISE_BEFORE_NS = 0.3;
  localparam real RISEN_RISE_AFTER_NS = 1.0;
  localparam int RISEN_STEPS = 20;
  localparam real RISEN_STEP_NS = 0.1;

  // Register resets of 3 ns that end 0.5 to 4.4 ns before the clk_cfg edge
  // that takes the status request, in 0.1 ns steps
  localparam int GAP_STEPS = 40;
  localparam real GAP_WIDTH_NS = 3.0;
  localparam real GAP_FIRST_NS = 0.5;
  localparam real GAP_STEP_NS = 0.1;

  // A count that the register side takes must be one that the core held
  // within this time.
  localparam real HISTORY_NS = 150.0;

  localparam int SHOWN_ERRORS = 20;
  localparam int WAIT_LIMIT = 200;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        core_rst = 1'b1;
  logic        rst_cfg_n = 1'b0;
  logic        cfg_rst;

  logic        bundle_req = 1'b0;
  logic        bundle_restore = 1'b0;
  logic        bundle_enable = 1'b1;
  logic [7:0]  bundle_threshold = 8'h2A;
  logic [11:0] bundle_height = 12'h123;
  logic        bundle_ack;
  logic        core_reset_request = 1'b0;
  logic        cfg_settings_valid;
  logic        cfg_strip_toggle;
  logic        cfg_sample_valid;
  logic        cfg_strip_active;
  logic [15:0] cfg_error_count;
  logic        cfg_error_event;

  logic        settings_valid;
  logic        set_enable;
  logic [7:0]  set_threshold;
  logic [11:0] set_height;
  logic        core_reset_core;
  logic        strip_done = 1'b0;
  logic        strip_active = 1'b0;
  logic        frame_error = 1'b0;

  int          errors = 0;
  bit          running = 1'b0;
  string       round_name = "power-up";

  mlaa_cdc_bundle u_cdc (
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (rst_cfg_n),
    .cfg_rst            (cfg_rst),
    .bundle_req         (bundle_req),
    .bundle_restore     (bundle_restore),
    .bundle_enable      (bundle_enable),
    .bundle_threshold   (bundle_threshold),
    .bundle_height      (bundle_height),
    .bundle_ack         (bundle_ack),
    .core_reset_request (core_reset_request),
    .cfg_settings_valid (cfg_settings_valid),
    .cfg_strip_toggle   (cfg_strip_toggle),
    .cfg_sample_valid   (cfg_sample_valid),
    .cfg_strip_active   (cfg_strip_active),
    .cfg_error_count    (cfg_error_count),
    .cfg_error_event    (cfg_error_event),
    .clk_core           (clk_core),
    .core_rst           (core_rst),
    .settings_valid     (settings_valid),
    .set_enable         (set_enable),
    .set_threshold      (set_threshold),
    .set_height         (set_height),
    .core_reset_core    (core_reset_core),
    .strip_done         (strip_done),
    .strip_active       (strip_active),
    .frame_error        (frame_error)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= SHOWN_ERRORS) $display("BENCH FAIL at %0t: %s", $realtime, message);
      if (errors == SHOWN_ERRORS) $display("cdc bench: further errors are counted only");
    end
  endtask

  // pseudo-random source, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Clocks at a random phase to each other, in whole picoseconds
  real core_phase;
  real cfg_phase;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ (seed * 32'h0101_0101);
    core_phase = (random_word() % 952) / 1000.0;
    cfg_phase = (random_word() % 10000) / 1000.0;
    #(core_phase);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.001;
    #(cfg_phase);
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // last clk_cfg edge, for the directed register resets
  realtime cfg_edge_time = 0;

  always @(posedge clk_cfg) cfg_edge_time = $realtime;

  // Register block reset as the reset synchronizer gives it: two flops with
  // asynchronous clear, then two plain flops.
  logic [1:0] cfg_release = 2'b00;
  logic [1:0] cfg_settle = 2'b00;

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) cfg_release <= 2'b00;
    else cfg_release <= {cfg_release[0], 1'b1};
  end

  always @(posedge clk_cfg) cfg_settle <= {cfg_settle[0], cfg_release[1]};

  assign cfg_rst = ~cfg_settle[1];

  // Register side of the settings bundle, as the register block sends it: once
  // after its own reset, and again whenever the core reports no settings.
  logic settings_dirty = 1'b1;
  wire  restore_due = ~cfg_settings_valid & ~cfg_sample_valid;
  wire  bundle_start = ~bundle_req & ~bundle_ack & (settings_dirty | restore_due) & ~cfg_rst;

  always @(posedge clk_cfg) begin
    if (cfg_rst) begin
      bundle_req <= 1'b0;
      settings_dirty <= 1'b1;
    end else if (bundle_start) begin
      bundle_req <= 1'b1;
      bundle_restore <= restore_due;
      settings_dirty <= 1'b0;
    end else if (bundle_ack) begin
      bundle_req <= 1'b0;
    end
  end

  // Core resets start and end at clk_core edges, as the synchronizer's last
  // stage gives them.
  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    core_rst <= 1'b1;
    strip_active <= 1'b0;
    repeat (cycles) @(posedge clk_core);
    core_rst <= 1'b0;
  endtask

  // framing errors on consecutive clk_core edges, in a strip or not
  task automatic framing_errors(input int count);
    @(posedge clk_core);
    frame_error <= 1'b1;
    strip_active <= count % 2;
    repeat (count) @(posedge clk_core);
    frame_error <= 1'b0;
  endtask

  // Rule 1: the sample must not change in the last clk_core period before a
  // clk_cfg edge that takes it, any edge where sample_capture is high, also
  // in a register reset. The register side's state before the edge decides
  // it, so that state is read at the falling edge before.
  realtime sample_change_time = 0;
  realtime take_edge_time = -1.0;
  bit      take_due = 1'b0;
  int      takes = 0;
  int      close_takes = 0;
  real     closest_take = 1.0e9;

  always @(u_cdc.sample_valid or u_cdc.sample_active or u_cdc.sample_count) begin
    sample_change_time = $realtime;
    if (running && $realtime == take_edge_time) begin
      close_takes++;
      check(1'b0, $sformatf("status sample changed 0.000 ns before the clk_cfg edge that takes it (%s)", round_name));
    end
  end

  always @(negedge clk_cfg) begin
    take_due = u_cdc.sample_capture === 1'b1;
  end

  // Check that sample_capture changes only at rising clk_cfg edges. Rule 1
  // reads it at the falling edge before, so a term that changes it in between,
  // such as an asynchronous reset, would make rule 1 miss a take or invent one.
  realtime capture_changes[$];

  always @(u_cdc.sample_capture) capture_changes.push_back($realtime);

  always @(negedge clk_cfg) begin
    foreach (capture_changes[k])
      if (running && capture_changes[k] != cfg_edge_time)
        check(1'b0, $sformatf("sample_capture changed at %t, away from a rising clk_cfg edge (%s)",
                              capture_changes[k], round_name));
    capture_changes.delete();
  end

  always @(posedge clk_cfg) begin
    real gap;
    if (running && take_due) begin
      gap = $realtime - sample_change_time;
      take_edge_time = $realtime;
      takes++;
      if (gap < closest_take) closest_take = gap;
      if (gap < CORE_PERIOD) begin
        close_takes++;
        check(1'b0, $sformatf("status sample changed %.3f ns before the clk_cfg edge that takes it (%s)", gap,
                              round_name));
      end
    end
  end

  // Rule 2: no FRAME_ERROR event unless framing errors were counted since the
  // last reset.
  bit event_allowed = 1'b0;
  int events = 0;

  always @(negedge clk_cfg) begin
    if (running) begin
      check(!$isunknown({cfg_error_event, cfg_error_count, cfg_sample_valid}),
            $sformatf("unknown status on the register side (%s)", round_name));
      if (cfg_error_event === 1'b1) begin
        events++;
        check(event_allowed, $sformatf("FRAME_ERROR event after a reset with no framing error, ERROR_COUNT %0d (%s)",
                                       cfg_error_count, round_name));
      end
    end
  end

  // Rule 3: every count that the register side takes from a sample is one
  // that the core held within HISTORY_NS. The register reset's own clear is
  // not taken from a sample.
  int      held_value[$];
  realtime held_until[$];
  int      held_now = -1;

  always @(u_cdc.error_count) begin
    if (held_now >= 0) begin
      held_value.push_back(held_now);
      held_until.push_back($realtime);
    end
    held_now = $isunknown(u_cdc.error_count) ? -1 : int'(u_cdc.error_count);
    while (held_until.size() > 0 && held_until[0] < $realtime - HISTORY_NS) begin
      void'(held_value.pop_front());
      void'(held_until.pop_front());
    end
  end

  function automatic bit core_held(int value);
    if (value == held_now) return 1'b1;
    foreach (held_value[k])
      if (held_value[k] == value && held_until[k] >= $realtime - HISTORY_NS) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_cfg) begin
    logic [15:0] count_was;
    bit taken_from_sample;
    count_was = cfg_error_count;
    taken_from_sample = u_cdc.sample_fresh === 1'b1 && cfg_rst === 1'b0;
    #0.01;
    if (running && taken_from_sample && cfg_error_count !== count_was)
      check(core_held(int'(cfg_error_count)), $sformatf("ERROR_COUNT took %0d, which the core did not hold (%s)",
                                                        cfg_error_count, round_name));
  end

  // wait for the register side to show the core's settings and count
  task automatic wait_report(input string what);
    int cycles = 0;
    while (!(cfg_rst === 1'b0 && cfg_sample_valid === 1'b1 && cfg_settings_valid === 1'b1
             && settings_valid === 1'b1 && cfg_error_count === u_cdc.error_count
             && u_cdc.sample_count === u_cdc.error_count) && cycles < WAIT_LIMIT) begin
      @(negedge clk_cfg);
      cycles++;
    end
    check(cycles < WAIT_LIMIT, $sformatf("%s: register side never reported the core, ERROR_COUNT %0d, core %0d",
                                         what, cfg_error_count, u_cdc.error_count));
  endtask

  // Count framing errors and wait for the register side to report them with
  // its event, then close the window in which an event is allowed.
  int events_before;

  task automatic count_errors(input int count, input string what);
    round_name = what;
    events_before = events;
    event_allowed = 1'b1;
    framing_errors(count);
    wait_report(what);
    repeat (2) @(negedge clk_cfg);
    check(events > events_before, $sformatf("%s: no FRAME_ERROR event for %0d framing errors", what, count));
    event_allowed = 1'b0;
  endtask

  // a core reset at an offset from the rise of the status request
  task automatic core_reset_round(input int cycles, input int offset, input int count);
    string what = $sformatf("%0d-cycle core reset at offset %0d", cycles, offset);
    count_errors(count, what);
    @(posedge u_cdc.sample_req);
    #(offset * OFFSET_STEP);
    core_reset(cycles);
    wait_report(what);
    check(cfg_error_count === 16'd0, $sformatf("%s: ERROR_COUNT %0d after the reset", what, cfg_error_count));
  endtask

  // a register reset, with or without a core reset at a phase to it
  task automatic cfg_reset_round(input real width, input int phase, input int core_cycles, input real core_delay,
                                 input int count);
    string what = core_cycles > 0
                  ? $sformatf("register reset and %0d-cycle core reset, phase %0d", core_cycles, phase)
                  : $sformatf("%.2f ns register reset, phase %0d", width, phase);
    int cycles = 0;
    count_errors(count, what);
    @(posedge u_cdc.sample_req);
    #(phase * CFG_PHASE_STEP);
    fork
      begin
        if (core_delay < 0.0) #(-core_delay);
        rst_cfg_n = 1'b0;
        #(width);
        rst_cfg_n = 1'b1;
      end
      if (core_cycles > 0) begin
        if (core_delay > 0.0) #(core_delay);
        core_reset(core_cycles);
      end
    join
    // a reset of any width reaches the register block
    while (cfg_rst !== 1'b1 && cycles < 3) begin
      @(negedge clk_cfg);
      cycles++;
    end
    check(cfg_rst === 1'b1, $sformatf("%s: register block not in reset", what));
    wait_report(what);
    if (core_cycles > 0)
      check(cfg_error_count === 16'd0, $sformatf("%s: ERROR_COUNT %0d after the reset", what, cfg_error_count));
  endtask

  // Register reset under a rising request. The request rises between the
  // clk_cfg edges E_a and E_b, and rst_cfg_n falls just before E_b, so that
  // the request's first stage sees it at E_b. A core reset starts at the next
  // clk_core edge. The register block's reset rises at E_b+1 and ends at E_r,
  // the fourth clk_cfg edge after rst_cfg_n rises, and the core reset ends at
  // the first clk_core edge after release_time.
  //
  // When rst_cfg_n rises before E_b, the register reset lasts two cycles and
  // the core drops the request only after E_b+1, so the register side's own
  // acknowledge stays high until E_r+1 and no new sample can load before it.
  // Only the other set can load one just before E_r+1.
  int risen_loads = 0;
  int early_loads = 0;

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  function automatic bit same_time(input realtime first, input realtime second);
    return first - second < 0.0005 && second - first < 0.0005;
  endfunction

  task automatic risen_round(input bit rise_after_b, input int step, input int count);
    string   what = $sformatf("register reset rising %s E_b, step %0d", rise_after_b ? "after" : "before", step);
    realtime request_time;
    realtime edge_a;
    realtime edge_b;
    realtime fall_time;
    realtime rise_time;
    realtime edge_r;
    realtime next_edge;
    realtime release_time;
    realtime drop_time = -1.0;
    realtime load_time = -1.0;
    realtime reset_start = -1.0;
    realtime reset_end = -1.0;
    bit      seen_at_a;
    bit      seen_at_b;
    logic    request_cfg;
    logic    acknowledge;
    logic    capture;

    count_errors(count, what);

    // place every event from the request's rise
    @(posedge u_cdc.sample_req);
    request_time = $realtime;
    edge_a = cfg_edge_time;
    edge_b = edge_a + CFG_PERIOD;
    fall_time = edge_b - RISEN_FALL_NS;
    rise_time = rise_after_b ? edge_b + RISEN_RISE_AFTER_NS : edge_b - RISEN_RISE_BEFORE_NS;
    edge_r = edge_b + (rise_after_b ? 4 : 3) * CFG_PERIOD;
    next_edge = edge_r + CFG_PERIOD;
    release_time = next_edge - 3.0 * CORE_PERIOD + step * RISEN_STEP_NS;
    seen_at_a = ~u_cdc.u_sample_req_sync.chain[1];

    fork
      // drive both resets
      begin
        wait_until(fall_time);
        rst_cfg_n = 1'b0;
        @(posedge clk_core);
        core_rst <= 1'b1;
        strip_active <= 1'b0;
        wait_until(rise_time);
        rst_cfg_n = 1'b1;
        wait_until(release_time);
        @(posedge clk_core);
        core_rst <= 1'b0;
        release_time = $realtime;
      end

      // time the request's drop
      begin
        @(negedge u_cdc.sample_req);
        drop_time = $realtime;
      end

      // read the first stage at E_b
      begin
        wait_until(edge_b + 0.01);
        seen_at_b = ~u_cdc.u_sample_req_sync.chain[1];
      end

      // time the register block's reset
      begin
        @(posedge cfg_rst);
        reset_start = cfg_edge_time;
        @(negedge cfg_rst);
        reset_end = cfg_edge_time;
      end

      // time the first sample after the core reset
      begin
        wait_until(edge_b + 0.01);
        @(u_cdc.sample_valid or u_cdc.sample_active or u_cdc.sample_count);
        load_time = $realtime;
      end

      // read the register side between E_r and E_r+1
      begin
        wait_until(next_edge - CFG_PERIOD / 2.0);
        request_cfg = u_cdc.sample_req_cfg;
        acknowledge = u_cdc.sample_ack;
        capture = u_cdc.sample_capture;
        wait_until(next_edge + 0.01);
      end
    join

    $display("cdc bench: step %0d, E_b %t, request %.3f, rst_cfg_n %.3f to %.3f, request dropped %.3f, cfg_rst %t to E_r %t",
             step, edge_b, request_time - edge_b, fall_time - edge_b, rise_time - edge_b, drop_time - edge_b,
             reset_start, reset_end);
    $display("cdc bench: step %0d, core reset ends %t, new sample %.3f from E_r+1 %t, sample_req_cfg %b sample_ack %b sample_capture %b",
             step, release_time, load_time - next_edge, next_edge, request_cfg, acknowledge, capture);
    check(!seen_at_a && seen_at_b, $sformatf("%s: request not seen rising at E_b by the first stage", what));
    check(same_time(reset_start, edge_b + CFG_PERIOD) && same_time(reset_end, edge_r),
          $sformatf("%s: register block reset from %t to %t, expected %t to %t", what, reset_start, reset_end,
                    edge_b + CFG_PERIOD, edge_r));
    check(request_cfg === 1'b0, $sformatf("%s: request still seen high as the register side left reset", what));
    if (load_time < next_edge) early_loads++;
    if (load_time > next_edge - CORE_PERIOD && load_time < next_edge) risen_loads++;

    wait_report(what);
    check(cfg_error_count === 16'd0, $sformatf("%s: ERROR_COUNT %0d after the reset", what, cfg_error_count));
  endtask

  // Register reset between the first stage's first sight of the request and
  // the edge that takes it (E_t). The register block's reset rises only at
  // E_t+1, so the register side still takes the request at E_t, and a core
  // that dropped its request on the pulse alone would load a new sample just
  // before it. A core reset or a framing error under the pulse makes that
  // sample differ from the one being taken.
  task automatic gap_round(input bit with_core_reset, input int step, input int count);
    string   what = $sformatf("register reset before the take with a %s, step %0d",
                              with_core_reset ? "core reset" : "framing error", step);
    realtime take_edge;
    realtime rise_time;
    realtime reset_start = -1.0;

    count_errors(count, what);

    // place the pulse from the request's rise
    @(posedge u_cdc.sample_req);
    take_edge = cfg_edge_time + 3 * CFG_PERIOD;
    rise_time = take_edge - GAP_FIRST_NS - step * GAP_STEP_NS;
    event_allowed = !with_core_reset;

    fork
      begin
        wait_until(rise_time - GAP_WIDTH_NS);
        rst_cfg_n = 1'b0;
        wait_until(rise_time);
        rst_cfg_n = 1'b1;
      end

      begin
        wait_until(rise_time - GAP_WIDTH_NS);
        if (with_core_reset) core_reset(2);
        else framing_errors(1);
      end

      begin
        @(posedge cfg_rst);
        reset_start = cfg_edge_time;
      end
    join

    $display("cdc bench: step %0d, E_t %t, rst_cfg_n %.3f to %.3f, last sample change %.3f", step, take_edge,
             rise_time - GAP_WIDTH_NS - take_edge, rise_time - take_edge, sample_change_time - take_edge);
    check(same_time(take_edge_time, take_edge),
          $sformatf("%s: register side took no sample at E_t %t", what, take_edge));
    check(same_time(reset_start, take_edge + CFG_PERIOD),
          $sformatf("%s: register block reset from %t, expected %t", what, reset_start, take_edge + CFG_PERIOD));

    wait_report(what);
    if (with_core_reset)
      check(cfg_error_count === 16'd0, $sformatf("%s: ERROR_COUNT %0d after the reset", what, cfg_error_count));
    event_allowed = 1'b0;
  endtask

  task automatic summary(input string what, input int resets);
    $display("cdc bench: %s, %0d resets, %0d sample takes, nearest change %.3f ns before a take, %0d within %.3f ns",
             what, resets, takes, closest_take, close_takes, CORE_PERIOD);
    $display("cdc bench: %0d FRAME_ERROR events and %0d errors so far", events, errors);
    takes = 0;
    close_takes = 0;
    closest_take = 1.0e9;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets at power-up, the core released first
    $display("cdc bench: power-up");
    repeat (12) @(posedge clk_core);
    core_rst <= 1'b0;
    #30.0;
    rst_cfg_n = 1'b1;
    repeat (8) @(negedge clk_cfg);
    running = 1'b1;
    wait_report("power-up");
    $display("cdc bench: clk_core phase %.3f ns, clk_cfg phase %.3f ns", core_phase, cfg_phase);

    // core resets over the status handshake
    for (int length = 0; length < 2; length++) begin
      int cycles;
      cycles = length == 0 ? SHORT_RESET_CYCLES : SOFT_RESET_CYCLES;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        core_reset_round(cycles, offset, 3 + (offset % 5));
        if ((offset + 1) % 250 == 0)
          summary($sformatf("%0d-cycle core resets to offset %.3f ns", cycles, offset * OFFSET_STEP), 250);
      end
    end

    // register resets alone, and with a short and a long core reset
    for (int phase = 0; phase < CFG_PHASES; phase++)
      cfg_reset_round(phase % 2 == 0 ? CFG_RESET_NS : 0.3 + ((phase / 2) % 10) * 0.97, phase, 0, 0.0, 3 + (phase % 5));
    summary("register resets alone", CFG_PHASES);
    for (int phase = 0; phase < BOTH_PHASES; phase++)
      cfg_reset_round(CFG_RESET_NS, phase, phase % 2 == 0 ? SHORT_RESET_CYCLES : SOFT_RESET_CYCLES,
                      ((phase / 2) % 6) * 9.1 - 12.0, 3 + (phase % 5));
    summary("register resets with core resets", BOTH_PHASES);

    // register resets under a rising request, the core reset's end stepped
    for (int rise_after_b = 0; rise_after_b < 2; rise_after_b++) begin
      risen_loads = 0;
      early_loads = 0;
      for (int step = 0; step < RISEN_STEPS; step++)
        risen_round(rise_after_b, step, 3 + (step % 5));
      summary($sformatf("register resets rising %s E_b", rise_after_b ? "after" : "before"), RISEN_STEPS);
      $display("cdc bench: %0d of %0d new samples loaded before E_r+1, %0d less than %.3f ns before it", early_loads,
               RISEN_STEPS, risen_loads, CORE_PERIOD);
      if (rise_after_b)
        check(risen_loads > 0, "no new sample loaded less than one clk_core period before E_r+1");
      else
        check(early_loads == 0, $sformatf("%0d new samples loaded before E_r+1, expected none", early_loads));
    end

    // register resets just before the take, under a core reset or a framing error
    for (int variant = 0; variant < 2; variant++) begin
      for (int step = 0; step < GAP_STEPS; step++)
        gap_round(variant == 0, step, 3 + (step % 5));
      summary($sformatf("register resets before the take with a %s", variant == 0 ? "core reset" : "framing error"),
              GAP_STEPS);
    end
    running = 1'b0;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
