// Gourdon-MLAA top-level testbench

`timescale 1ns/1ps

module gourdon_mlaa_tb;

  // stream framing
  localparam int LINE_BEATS = 64;
  localparam int BEAT_PIXELS = 8;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_HEIGHT = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h14;
  localparam logic [7:0] ADDR_STRIP_COUNT = 8'h18;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_CORE_RESET = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h4D4C_4141;
  localparam logic [31:0] THRESHOLD_RESET = 32'h10;
  localparam logic [31:0] HEIGHT_RESET = 32'h640;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] IRQ_DONE_EN = 32'h2;
  localparam logic [31:0] IRQ_ERROR_EN = 32'h4;
  localparam logic [31:0] CORE_RESET = 32'h1;
  localparam logic [31:0] SETTINGS_PENDING = 32'h2;
  localparam logic [31:0] STRIP_ACTIVE = 32'h4;
  localparam logic [31:0] STRIP_DONE = 32'h1;
  localparam logic [31:0] FRAME_ERROR = 32'h2;
  localparam logic [31:0] RESET_REQUEST = 32'h1;

  // pacing
  localparam int PACE_FULL = 0;
  localparam int PACE_RANDOM = 1;
  localparam int PACE_PHASED = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PHASED = 2;
  localparam int READY_LONG = 3;

  // Gaps come before every third beat of a line. The phase steps on every
  // line and the length every three lines, so nine lines hold each pair of
  // the three gearbox phases and the three lengths.
  localparam int GEARBOX_BEATS = 3;
  localparam int GAP_LENGTHS[3] = '{1, 2, 5};

  // output stalls that fill the output FIFO, at output beats given as line and beat
  localparam int LONG_STALL_CYCLES = 3000;
  localparam int LONG_STALL_TAIL = 1000;
  localparam int LONG_STALLS = 3;
  localparam int LONG_STALL_AT[LONG_STALLS] = '{1 * LINE_BEATS + 30, 4 * LINE_BEATS + 63, 7 * LINE_BEATS};

  // strips stored as one period, as the case generator writes them
  localparam int REPEAT_MARGIN = 10;

  // framing faults
  localparam int FAULT_EARLY_LAST = 1;
  localparam int FAULT_MISSING_LAST = 2;
  localparam int FAULT_USER = 3;

  // limits of a run
  localparam int STALL_CYCLES = 20000;
  localparam int SHOWN_MISMATCHES = 8;
  localparam int SHOWN_ERRORS = 20;
  localparam int CFG_ACK_LIMIT = 400;
  localparam int POLL_LIMIT = 200;

  // A software reset shows at no port but pix_in_tready and pix_out_tvalid,
  // so both low for this many cycles is taken as the core in reset. It must
  // start within the acknowledge cycle and three more clk_cfg cycles.
  localparam int QUIET_CYCLES = 32;
  localparam real REACH_NS = 40.0;

  // clk_core cycles before the write's clk_cfg edge at which the last output beat is taken
  localparam int LAST_BEAT_OFFSETS[4] = '{0, 2, 5, 8};

  // ports
  logic clk_core;
  logic rst_core_n;
  logic clk_l2;
  logic clk_cfg;
  logic rst_cfg_n;
  logic [255:0] pix_in_tdata;
  logic pix_in_tvalid;
  wire pix_in_tready;
  logic pix_in_tlast;
  logic pix_in_tuser;
  wire [255:0] pix_out_tdata;
  wire pix_out_tvalid;
  logic pix_out_tready;
  wire pix_out_tlast;
  wire pix_out_tuser;
  logic [511:0] l2_w_data;
  logic [63:0] l2_w_ctrl;
  wire [511:0] l2_e_data;
  wire [63:0] l2_e_ctrl;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_irq;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  gourdon_mlaa dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_l2(clk_l2),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .pix_in_tdata(pix_in_tdata),
    .pix_in_tvalid(pix_in_tvalid),
    .pix_in_tready(pix_in_tready),
    .pix_in_tlast(pix_in_tlast),
    .pix_in_tuser(pix_in_tuser),
    .pix_out_tdata(pix_out_tdata),
    .pix_out_tvalid(pix_out_tvalid),
    .pix_out_tready(pix_out_tready),
    .pix_out_tlast(pix_out_tlast),
    .pix_out_tuser(pix_out_tuser),
    .l2_w_data(l2_w_data),
    .l2_w_ctrl(l2_w_ctrl),
    .l2_e_data(l2_e_data),
    .l2_e_ctrl(l2_e_ctrl),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  string case_name;
  string case_dir;
  int seed = 0;
  real core_period = 0.952;
  real watchdog_us = 400.0;
  int lanes = 0;
  int line_cycle_limit = 0;

  // run state
  bit checks_on = 0;
  bit run_over = 0;
  int errors = 0;
  int mismatches = 0;
  longint pixels_compared = 0;
  int strips_done = 0;
  int strips_started = 0;
  int lines_done = 0;

  // case data
  int strip_total = 0;
  int strip_height[$];
  int strip_lines[$];
  int strip_threshold[$];
  int strip_period[$];
  int input_base[$];
  int expected_base[$];
  logic [255:0] input_beats[$];
  logic [255:0] expected_beats[$];

  // pseudo-random source, the same in every simulator
  int unsigned random_state = 1;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) value[32 * k +: 32] = random_word();
    return value;
  endfunction

  // report and finish
  function automatic void note_error(string text);
    if (run_over) return;
    errors++;
    if (errors <= SHOWN_ERRORS) $display("[%t] ERROR %s", $realtime, text);
    if (errors == SHOWN_ERRORS) $display("[%t] further errors are counted only", $realtime);
  endfunction

  function automatic void print_progress(string text);
    if (run_over) return;
    $display("[%t] %s: %s (strips %0d, pixels %0d, mismatches %0d)", $realtime, test_name, text, strips_done,
             pixels_compared, mismatches);
  endfunction

  task automatic end_run();
    if (run_over) return;
    run_over = 1;
    $display("[%t] %s: strips %0d, lines %0d, pixels compared %0d, mismatches %0d, errors %0d", $realtime,
             test_name, strips_done, lines_done, pixels_compared, mismatches, errors);
    if (errors == 0 && mismatches == 0 && pixels_compared > 0) begin
      $display("BENCH PASS");
    end else begin
      if (pixels_compared == 0) $display("no pixel was compared");
      $display("BENCH FAIL");
    end
    $finish;

    // hold the caller, so that nothing it would print follows the verdict
    forever #1000.0;
  endtask

  task automatic fail_now(string text);
    note_error(text);
    end_run();
  endtask

  // clocks at unrelated phases
  initial begin
    clk_core = 1'b0;
    #0.213;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_l2 = 1'b0;
    #0.371;
    forever #0.5 clk_l2 = ~clk_l2;
  end

  initial begin
    clk_cfg = 1'b0;
    #3.163;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  // reset synchronizers as the specification builds them
  logic [1:0] core_release;
  logic [1:0] core_settle;
  logic [1:0] cfg_release;
  logic [1:0] cfg_settle;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_release <= 2'b00;
    else core_release <= {core_release[0], 1'b1};
  end

  always @(posedge clk_core) core_settle <= {core_settle[0], core_release[1]};

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) cfg_release <= 2'b00;
    else cfg_release <= {cfg_release[0], 1'b1};
  end

  always @(posedge clk_cfg) cfg_settle <= {cfg_settle[0], cfg_release[1]};

  wire core_in_reset = !core_settle[1];
  wire cfg_in_reset = !cfg_settle[1];

  // ports that change only at their clock edges
  realtime core_edge_time = 0;
  realtime cfg_edge_time = 0;

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge clk_cfg) cfg_edge_time = $realtime;

  always @(pix_in_tready) begin
    if (checks_on && $realtime != core_edge_time) note_error("pix_in_tready changed between clk_core edges");
  end

  always @(pix_out_tvalid) begin
    if (checks_on && $realtime != core_edge_time) note_error("pix_out_tvalid changed between clk_core edges");
  end

  always @(cfg_ack) begin
    if (checks_on && $realtime != cfg_edge_time) note_error("cfg_ack changed between clk_cfg edges");
  end

  // output expectation
  int expected_queue[$];
  int current_strip = -1;
  int current_beat = 0;
  int line_end_strip[$];
  longint line_end_cycle[$];
  bit drop_pending = 0;
  bit input_closed = 0;

  always @(negedge rst_core_n) drop_pending = 1;

  // input beat in flight
  bit beat_first_of_strip = 0;
  bit beat_last_of_strip = 0;
  int strip_in_taken = 0;
  bit input_busy = 0;
  bit input_abort = 0;
  bit input_cut = 0;
  bit input_stop = 0;
  bit input_drop = 0;

  // output back-pressure
  int ready_mode = 0;
  int ready_phase = 0;
  int ready_percent = 0;

  // output stalls placed by output beat
  longint output_serial = 0;
  longint stall_key = -1;
  int stall_left = 0;
  bit long_stall_on = 0;
  int long_stall_cycles = 0;
  int long_stall_inputs = 0;
  int long_stall_tail_inputs = 0;
  int long_stalls_done = 0;

  function automatic bit next_placed_ready();
    int beat = current_strip >= 0 ? current_beat : 0;
    int line = beat / LINE_BEATS;

    if (stall_key != output_serial) begin
      stall_key = output_serial;
      if (ready_mode == READY_PHASED && (beat % LINE_BEATS) % GEARBOX_BEATS == line % GEARBOX_BEATS)
        stall_left = GAP_LENGTHS[(line / GEARBOX_BEATS) % 3];
      if (ready_mode == READY_LONG && current_strip >= 0) begin
        for (int k = 0; k < LONG_STALLS; k++) begin
          if (beat == LONG_STALL_AT[k]) begin
            stall_left = LONG_STALL_CYCLES;
            long_stall_on = 1;
            long_stall_cycles = 0;
            long_stall_inputs = 0;
            long_stall_tail_inputs = 0;
          end
        end
      end
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // a strip's last output beat, held until a set time
  bit stall_last = 0;
  realtime last_beat_release = 0;

  function automatic bit next_output_ready();
    if (stall_last && current_strip >= 0 && current_beat == LINE_BEATS * strip_lines[current_strip] - 1
        && $realtime < last_beat_release) return 1'b0;
    if (ready_mode == READY_ALWAYS) return 1'b1;
    if (ready_mode == READY_PHASED || ready_mode == READY_LONG) return next_placed_ready();
    if (ready_phase == 0) begin
      int pick = random_range(0, 9);
      ready_phase = random_range(1, 200);
      if (pick < 3) ready_percent = 100;
      else if (pick < 5) ready_percent = 70;
      else if (pick < 7) ready_percent = 40;
      else if (pick < 9) ready_percent = 10;
      else ready_percent = 0;
    end
    ready_phase--;
    return random_range(0, 99) < ready_percent;
  endfunction

  // core-side monitor, sampled late in each clk_core cycle
  longint core_cycle = 0;
  longint progress_cycle = 0;
  bit out_held = 0;
  logic [257:0] out_held_beat;
  bit core_reset_seen = 0;

  always @(negedge rst_core_n) core_reset_seen = 1;

  // software reset, seen at the ports
  bit soft_window = 0;
  bit soft_seen = 0;
  int quiet_cycles = 0;
  realtime quiet_start = 0;
  realtime soft_take_time = 0;
  bit ready_must_hold = 0;
  int sending_strip = -1;
  realtime strip_done_time = 0;

  always @(negedge clk_core) begin
    pix_out_tready = next_output_ready();
    #(core_period * 0.4);
    core_cycle++;
    watch_core_cycle();
  end

  task automatic watch_core_cycle();
    bit in_transfer;
    bit out_transfer;
    bit reset_window;

    reset_window = core_reset_seen || !rst_core_n || core_in_reset || soft_window;
    core_reset_seen = 0;

    // drop the strip that a core reset cut off
    if (core_in_reset === 1'b1 && drop_pending) begin
      if (current_strip >= 0) print_progress($sformatf("core reset drops strip %0d at beat %0d", current_strip,
                                                        current_beat));
      current_strip = -1;
      expected_queue.delete();
      input_closed = 0;
      drop_pending = 0;
      if (input_abort) input_cut = 1;
    end

    // find the start of a software reset
    if (soft_window && !soft_seen) begin
      if (pix_in_tready === 1'b0 && pix_out_tvalid === 1'b0) begin
        if (quiet_cycles == 0) quiet_start = core_edge_time;
        quiet_cycles++;
        if (quiet_cycles == QUIET_CYCLES) drop_for_soft_reset();
      end else begin
        quiet_cycles = 0;
      end
    end

    if (!checks_on) begin
      out_held = 0;
      return;
    end
    if (core_cycle - progress_cycle > longint'(STALL_CYCLES))
      fail_now($sformatf("no transfer for %0d clk_core cycles", STALL_CYCLES));

    if ($isunknown({pix_in_tready, pix_out_tvalid})) note_error("pix_in_tready or pix_out_tvalid unknown");
    in_transfer = pix_in_tvalid && pix_in_tready;
    out_transfer = pix_out_tvalid && pix_out_tready;
    if (core_in_reset && (in_transfer || out_transfer)) note_error("handshake at a clk_core edge in core reset");

    // hold a stalled output beat
    if (out_held && !reset_window) begin
      if (pix_out_tvalid !== 1'b1) note_error("pix_out_tvalid fell before the beat was accepted");
      else if ({pix_out_tlast, pix_out_tuser, pix_out_tdata} !== out_held_beat)
        note_error("stalled output beat changed");
    end
    out_held = pix_out_tvalid && !pix_out_tready;
    out_held_beat = {pix_out_tlast, pix_out_tuser, pix_out_tdata};

    if (out_transfer && !core_in_reset) begin
      progress_cycle = core_cycle;
      check_output_beat();
    end

    if (input_closed && pix_in_tready === 1'b1)
      note_error("pix_in_tready high between a strip's last input beat and its last output beat");
    if (ready_must_hold && pix_in_tready !== 1'b1)
      note_error("pix_in_tready fell while the core was idle with its settings");

    if (in_transfer && !core_in_reset) begin
      progress_cycle = core_cycle;
      if (beat_first_of_strip) strips_started++;
      if (beat_last_of_strip) input_closed = 1;
    end

    // the input must stop once the output FIFO is full
    if (long_stall_on) begin
      long_stall_cycles++;
      if (in_transfer) begin
        long_stall_inputs++;
        if (long_stall_cycles > LONG_STALL_CYCLES - LONG_STALL_TAIL) long_stall_tail_inputs++;
      end
      if (long_stall_cycles == LONG_STALL_CYCLES) begin
        long_stall_on = 0;
        long_stalls_done++;
        progress_cycle = core_cycle;
        print_progress($sformatf("output stalled %0d cycles before beat %0d, %0d input beats taken, %0d late",
                                 LONG_STALL_CYCLES, current_beat, long_stall_inputs, long_stall_tail_inputs));
        if (!input_busy) note_error("input complete before the end of an output stall, the stall checks nothing");
        if (long_stall_tail_inputs > 0) note_error("input beats taken late in an output stall");
      end
    end
  endtask

  // The strip in progress ends at the reset. A first beat still waiting starts the next one.
  task automatic drop_for_soft_reset();
    soft_seen = 1;
    if (current_strip >= 0)
      print_progress($sformatf("software reset from %t drops strip %0d at output beat %0d", quiet_start,
                               current_strip, current_beat));
    else
      print_progress($sformatf("software reset from %t", quiet_start));
    current_strip = -1;
    expected_queue.delete();
    input_closed = 0;
    if (input_busy && strip_in_taken == 0) expected_queue.push_back(sending_strip);
  endtask

  task automatic check_output_beat();
    int strip;
    int line;
    int index;
    logic [255:0] expected;

    if ($isunknown({pix_out_tlast, pix_out_tuser})) note_error("pix_out_tlast or pix_out_tuser unknown");
    if (current_strip < 0) begin
      if (expected_queue.size() == 0) begin
        note_error("output beat with no strip in progress");
        return;
      end
      current_strip = expected_queue.pop_front();
      current_beat = 0;
    end
    strip = current_strip;
    line = current_beat / LINE_BEATS;
    index = expected_index(strip, current_beat);
    expected = expected_beats[index];

    if (pix_out_tuser !== (current_beat == 0))
      note_error($sformatf("strip %0d line %0d beat %0d: pix_out_tuser %b", strip, line, current_beat % LINE_BEATS,
                           pix_out_tuser));
    if (pix_out_tlast !== (current_beat % LINE_BEATS == LINE_BEATS - 1))
      note_error($sformatf("strip %0d line %0d beat %0d: pix_out_tlast %b", strip, line, current_beat % LINE_BEATS,
                           pix_out_tlast));

    // compare pixel by pixel
    for (int k = 0; k < BEAT_PIXELS; k++) begin
      pixels_compared++;
      if (pix_out_tdata[32 * k +: 32] !== expected[32 * k +: 32]) begin
        mismatches++;
        if (mismatches <= SHOWN_MISMATCHES && !run_over)
          $display("[%t] MISMATCH strip %0d line %0d pixel %0d: got %h expected %h", $realtime, strip, line,
                   (current_beat % LINE_BEATS) * BEAT_PIXELS + k, pix_out_tdata[32 * k +: 32], expected[32 * k +: 32]);
      end
    end

    if (current_beat % LINE_BEATS == LINE_BEATS - 1) begin
      lines_done++;
      line_end_strip.push_back(strip);
      line_end_cycle.push_back(core_cycle);
      if (lines_done % (lines_done < 256 ? 16 : 512) == 0) print_progress($sformatf("%0d lines out", lines_done));
    end
    current_beat++;
    output_serial++;
    if (current_beat == LINE_BEATS * strip_lines[strip]) begin
      strips_done++;
      strip_done_time = core_edge_time;
      current_strip = -1;
      input_closed = 0;
      print_progress($sformatf("strip %0d done, %0d lines", strip, strip_lines[strip]));
    end
  endtask

  // register port monitor, sampled late in each clk_cfg cycle
  bit cfg_taken = 0;
  bit cfg_taken_write = 0;
  int irq_quiet_until = -1;

  always @(negedge clk_cfg) begin
    #4.0;
    watch_cfg_cycle();
  end

  task automatic watch_cfg_cycle();
    bit expected_ack;

    expected_ack = cfg_taken && !cfg_in_reset;
    if (checks_on) begin
      if ($isunknown({cfg_ack, cfg_irq})) note_error("cfg_ack or cfg_irq unknown");
      if (cfg_ack !== expected_ack)
        note_error($sformatf("cfg_ack %b where %b was due", cfg_ack, expected_ack));
      if (cfg_ack === 1'b1) begin
        progress_cycle = core_cycle;
        if (cfg_taken_write && cfg_rdata !== 32'h0) note_error($sformatf("write acknowledged with data %h", cfg_rdata));
      end
      if (irq_quiet_until >= 0 && strips_done < irq_quiet_until && cfg_irq === 1'b1)
        note_error("cfg_irq raised with no strip completed");
    end
    cfg_taken = cfg_req && !cfg_ack && !cfg_in_reset;
    cfg_taken_write = cfg_we;
  endtask

  // L2 crossing, checked against the input of two clk_l2 cycles before
  bit l2_on = 0;
  logic [575:0] l2_history[$];
  longint l2_checked = 0;

  always @(negedge clk_l2) begin
    if (l2_on) begin
      for (int k = 0; k < 16; k++) l2_w_data[32 * k +: 32] = random_word();
      l2_w_ctrl = {random_word(), random_word()};
    end
    #0.4;
    if (!l2_on) begin
      l2_history.delete();
    end else begin
      l2_history.push_back({l2_w_ctrl, l2_w_data});
      if (l2_history.size() > 3) void'(l2_history.pop_front());
      if (l2_history.size() == 3) begin
        l2_checked++;
        if ({l2_e_ctrl, l2_e_data} !== l2_history[0]) note_error("l2_e differs from l2_w of two clk_l2 cycles before");
      end
    end
  end

  // case files
  task automatic read_words(string path, output logic [255:0] words[$]);
    int fd;
    int code;
    string text;
    logic [255:0] word;

    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) fail_now($sformatf("cannot open %s", path));
    while (!$feof(fd)) begin
      text = "";
      code = $fgets(text, fd);
      if (code == 0) break;
      if (text.len() >= 2 && text.substr(0, 1) == "//") continue;
      code = $sscanf(text, "%h", word);
      if (code == 1) words.push_back(word);
    end
    $fclose(fd);
  endtask

  // A strip with a period stores that many input lines, repeated down the
  // strip, and its output in full except for the repeated middle.
  task automatic load_case();
    logic [255:0] words[$];
    int beats;
    int stored_in;
    int stored_out;

    read_words({case_dir, "/", case_name, ".cfg.hex"}, words);
    if (words.size() < 2 || words[0] != 256'(words.size() - 1))
      fail_now($sformatf("%s.cfg.hex: strip count does not match its lines", case_name));
    strip_total = int'(words[0]);
    beats = 0;
    stored_in = 0;
    stored_out = 0;
    for (int s = 0; s < strip_total; s++) begin
      int height = int'(words[s + 1][19:8]);
      int period = int'(words[s + 1][31:20]);
      int lines = height == 0 ? 1 : height;
      strip_height.push_back(height);
      strip_lines.push_back(lines);
      strip_threshold.push_back(int'(words[s + 1][7:0]));
      strip_period.push_back(period);
      input_base.push_back(stored_in);
      expected_base.push_back(stored_out);
      if (period > 0 && lines < 2 * REPEAT_MARGIN + period)
        fail_now($sformatf("%s.cfg.hex: strip %0d of %0d lines is too short for a period of %0d", case_name, s, lines,
                           period));
      beats += LINE_BEATS * lines;
      stored_in += LINE_BEATS * (period > 0 ? period : lines);
      stored_out += LINE_BEATS * (period > 0 ? 2 * REPEAT_MARGIN + period : lines);
    end
    read_words({case_dir, "/", case_name, ".in.hex"}, input_beats);
    read_words({case_dir, "/", case_name, ".out.hex"}, expected_beats);
    if (input_beats.size() != stored_in || expected_beats.size() != stored_out)
      fail_now($sformatf("case %s: %0d input and %0d expected beats stored, %0d and %0d read", case_name, stored_in,
                         stored_out, input_beats.size(), expected_beats.size()));
    $display("[%t] %s: case %s, %0d strips, %0d beats", $realtime, test_name, case_name, strip_total, beats);
  endtask

  function automatic int input_index(int strip, int beat);
    int period = strip_period[strip];
    if (period == 0) return input_base[strip] + beat;
    return input_base[strip] + ((beat / LINE_BEATS) % period) * LINE_BEATS + beat % LINE_BEATS;
  endfunction

  function automatic int expected_index(int strip, int beat);
    int period = strip_period[strip];
    int lines = strip_lines[strip];
    int line = beat / LINE_BEATS;
    int stored;

    if (period == 0) return expected_base[strip] + beat;
    if (line < REPEAT_MARGIN + period) stored = line;
    else if (line >= lines - REPEAT_MARGIN) stored = REPEAT_MARGIN + period + line - (lines - REPEAT_MARGIN);
    else stored = REPEAT_MARGIN + (line - REPEAT_MARGIN) % period;
    return expected_base[strip] + stored * LINE_BEATS + beat % LINE_BEATS;
  endfunction

  // lane count from the case folder, written with the model's default, or from +lanes
  task automatic load_lanes();
    logic [255:0] words[$];

    if ($value$plusargs("lanes=%d", lanes)) begin
      if (lanes < 1 || lanes > 512) fail_now($sformatf("+lanes=%0d out of range", lanes));
      line_cycle_limit = (512 + lanes - 1) / lanes;
    end else begin
      read_words({case_dir, "/lanes.hex"}, words);
      if (words.size() < 3) fail_now($sformatf("%s/lanes.hex holds %0d words, 3 or more expected", case_dir,
                                               words.size()));
      lanes = int'(words[0]);
      line_cycle_limit = int'(words[2]);
      if (lanes < 1 || lanes > 512 || line_cycle_limit != (512 + lanes - 1) / lanes)
        fail_now($sformatf("%s/lanes.hex: %0d cycles a line do not follow from %0d lanes", case_dir,
                           line_cycle_limit, lanes));
    end
    $display("[%t] %s: %0d lanes, at most %0d cycles a line", $realtime, test_name, lanes, line_cycle_limit);
  endtask

  // first strip whose settings differ from the reset values
  function automatic int pick_strip();
    for (int s = 0; s < strip_total; s++)
      if (strip_threshold[s] != THRESHOLD_RESET && strip_height[s] != HEIGHT_RESET) return s;
    return 0;
  endfunction

  // register port host
  bit cfg_chained = 0;
  bit cfg_now = 0;
  realtime cfg_take_time = 0;

  function automatic logic [31:0] listed_bits(logic [7:0] address);
    case (address)
      ADDR_ID: return 32'hFFFF_FFFF;
      ADDR_CONTROL: return 32'h7;
      ADDR_THRESHOLD: return 32'hFF;
      ADDR_HEIGHT: return 32'hFFF;
      ADDR_STATUS: return 32'h7;
      ADDR_IRQ_STATUS: return 32'h3;
      ADDR_STRIP_COUNT: return 32'hFFFF;
      ADDR_ERROR_COUNT: return 32'hFFFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic cfg_idle_inputs();
    cfg_req = 1'b0;
    cfg_we = random_word() % 2 == 1;
    cfg_addr = 8'(random_word());
    cfg_wdata = random_word();
  endtask

  // next sample point, one nanosecond before a clk_cfg edge
  task automatic cfg_to_sample();
    realtime wait_time = cfg_edge_time + 9.0 - $realtime;
    while (wait_time < 0.001) wait_time += 10.0;
    #(wait_time);
  endtask

  task automatic cfg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                            input bit chain = 0);
    int waited = 0;

    if (cfg_now) begin
      realtime since_edge = $realtime - cfg_edge_time;
      if (since_edge > 8.5) #(10.5 - since_edge);
      else if (since_edge < 0.5) #(0.5 - since_edge);
    end else if (!cfg_chained) begin
      @(negedge clk_cfg);
    end
    cfg_now = 0;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    forever begin
      cfg_to_sample();
      if (cfg_ack === 1'b1) begin
        cfg_take_time = cfg_edge_time;
        break;
      end
      waited++;
      if (waited > CFG_ACK_LIMIT) fail_now($sformatf("no cfg_ack for address %h", address));
    end
    read_data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_chained = chain;
    if (!chain) cfg_idle_inputs();
  endtask

  task automatic cfg_write(logic [7:0] address, logic [31:0] data, bit chain = 0);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored, chain);
  endtask

  task automatic cfg_read(logic [7:0] address, output logic [31:0] data, input bit chain = 0);
    cfg_access(1'b0, address, 32'h0, data, chain);
    if ((data & ~listed_bits(address)) != 0)
      note_error($sformatf("address %h reads %h, unlisted bits set", address, data));
    if (address == ADDR_STATUS && (data & CORE_RESET) != 0 && (data & STRIP_ACTIVE) != 0)
      note_error("STATUS.STRIP_ACTIVE set while STATUS.CORE_RESET is 1");
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== value) note_error($sformatf("%s: address %h reads %h, expected %h", what, address, data, value));
  endtask

  // wait for the core to hold the newest settings
  task automatic wait_settings();
    logic [31:0] status;
    for (int k = 0; k < POLL_LIMIT; k++) begin
      cfg_read(ADDR_STATUS, status);
      if ((status & (CORE_RESET | SETTINGS_PENDING)) == 0) return;
    end
    fail_now($sformatf("STATUS stays %h, settings never reach the core", status));
  endtask

  task automatic program_strip(int strip, logic [31:0] control);
    cfg_write(ADDR_CONTROL, control, 1);
    cfg_write(ADDR_THRESHOLD, strip_threshold[strip], 1);
    cfg_write(ADDR_HEIGHT, strip_height[strip]);
    wait_settings();
  endtask

  task automatic expect_irq(bit level, int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_cfg);
      #4.0;
      if (cfg_irq === level) return;
    end
    note_error($sformatf("cfg_irq not %b within %0d clk_cfg cycles", level, cycles));
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(negedge clk_cfg);
  endtask

  // input stream host
  task automatic input_idle_beat();
    pix_in_tvalid = 1'b0;
    pix_in_tdata = random_beat();
    pix_in_tlast = random_word() % 2 == 1;
    pix_in_tuser = random_word() % 2 == 1;
    beat_first_of_strip = 0;
    beat_last_of_strip = 0;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      input_idle_beat();
      @(negedge clk_core);
    end
  endtask

  // A gap ends early once a core reset has cut the strip off, so that the
  // sender never resumes a dropped strip after the reset.
  task automatic input_gap(int count);
    for (int k = 0; k < count && !input_cut; k++) begin
      input_idle_beat();
      @(negedge clk_core);
    end
  endtask

  // present one beat until it is taken, or until a core reset has cut the strip off
  task automatic put_beat(logic [255:0] data, logic last, logic user, output bit taken);
    pix_in_tvalid = 1'b1;
    pix_in_tdata = data;
    pix_in_tlast = last;
    pix_in_tuser = user;
    taken = 0;
    forever begin
      bit cut_off;
      #(core_period * 0.4);
      taken = pix_in_tvalid && pix_in_tready && !core_in_reset;
      cut_off = (input_abort && core_in_reset) || input_drop;
      @(negedge clk_core);
      if (taken || cut_off) break;
    end
    input_idle_beat();
  endtask

  int fault_kind[int];

  // call at a clk_core falling edge
  task automatic send_strip(int strip, int pace, output bit aborted);
    int beats = LINE_BEATS * strip_lines[strip];
    bit taken;

    aborted = 0;
    input_abort = 0;
    input_cut = 0;
    sending_strip = strip;
    while (drop_pending) @(negedge clk_core);
    expected_queue.push_back(strip);
    for (int b = 0; b < beats; b++) begin
      logic last = (b % LINE_BEATS == LINE_BEATS - 1);
      logic user = (b == 0);

      if (pace == PACE_RANDOM && b > 0 && !input_abort) begin
        if (random_range(0, 199) == 0) input_gap(random_range(20, 150));
        else if (random_range(0, 4) == 0) input_gap(random_range(1, 3));
      end
      if (pace == PACE_PHASED && b > 0 && !input_abort) begin
        int line = b / LINE_BEATS;
        if ((b % LINE_BEATS) % GEARBOX_BEATS == line % GEARBOX_BEATS)
          input_gap(GAP_LENGTHS[(line / GEARBOX_BEATS) % 3]);
      end
      if (input_cut) begin
        aborted = 1;
        break;
      end
      if (fault_kind.exists(b)) begin
        if (fault_kind[b] == FAULT_EARLY_LAST) last = 1;
        if (fault_kind[b] == FAULT_MISSING_LAST) last = 0;
        if (fault_kind[b] == FAULT_USER) user = 1;
      end
      beat_first_of_strip = (b == 0);
      beat_last_of_strip = (b == beats - 1);
      put_beat(input_beats[input_index(strip, b)], last, user, taken);
      if (!taken) begin
        aborted = 1;
        break;
      end
      strip_in_taken++;

      // stop after the beat held through a software reset
      if (input_stop && soft_seen) begin
        aborted = 1;
        break;
      end

      // keep offering beats until the core is in reset, so that its gating is tested
      if (input_abort) continue;
      if (pace == PACE_RANDOM && b % LINE_BEATS == LINE_BEATS - 1) input_gap(random_range(0, 3) == 0 ? 2 : 1);
    end
    input_busy = 0;
  endtask

  task automatic start_strip(int strip, int pace);
    realtime since_edge = $realtime - core_edge_time;

    if (since_edge < core_period / 2.0 - 0.002 || since_edge > core_period / 2.0 + 0.002) @(negedge clk_core);
    input_busy = 1;
    strip_in_taken = 0;
    input_stop = 0;
    input_drop = 0;
    fork
      begin
        bit aborted;
        send_strip(strip, pace, aborted);
      end
    join_none
  endtask

  function automatic int output_beats_now();
    return current_strip >= 0 ? current_beat : 0;
  endfunction

  task automatic wait_strips(int count);
    while (strips_done < count) @(negedge clk_core);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_input_done();
    while (input_busy) @(negedge clk_core);
  endtask

  // strips back to back, each programmed while the one before runs
  task automatic run_strips(int first, int count, int pace, logic [31:0] control);
    int target = strips_done + count;

    program_strip(first, control);
    for (int s = first; s < first + count; s++) begin
      int started = strips_started;
      start_strip(s, pace);
      while (strips_started == started) @(negedge clk_cfg);
      if (s + 1 < first + count) begin
        cfg_write(ADDR_THRESHOLD, strip_threshold[s + 1], 1);
        cfg_write(ADDR_HEIGHT, strip_height[s + 1]);
        wait_settings();
      end
      wait_input_done();
    end
    wait_strips(target);
  endtask

  // beat well inside a line, away from tlast and the next line's first beat
  function automatic int mid_line_beat(int beats);
    int line = random_range(0, beats / LINE_BEATS - 1);
    return line * LINE_BEATS + random_range(LINE_BEATS / 4, 3 * LINE_BEATS / 4);
  endfunction

  // reset pulses away from the clock edges
  task automatic core_off_edge();
    @(posedge clk_core);
    #(core_period * (0.15 + 0.7 * random_range(0, 99) / 100.0));
  endtask

  task automatic core_reset_pulse(real width);
    realtime since_edge;

    rst_core_n = 1'b0;
    input_abort = 1;
    #(width);
    since_edge = $realtime - core_edge_time;
    if (since_edge < 0.05 || since_edge > core_period - 0.05) #0.1;
    rst_core_n = 1'b1;
  endtask

  // keep a first beat offered while the core is in reset
  task automatic restart_in_reset(int strip, int pace);
    wait_input_done();
    while (core_in_reset !== 1'b1) @(negedge clk_core);
    start_strip(strip, pace);
  endtask

  task automatic release_cfg_reset_off_edge();
    realtime since_edge = $realtime - cfg_edge_time;
    if (since_edge < 0.5) #(0.5 - since_edge);
    if (since_edge > 8.5) #(10.5 - since_edge);
    rst_cfg_n = 1'b1;
  endtask

  // settings, counters and interrupts after a strip
  task automatic expect_counts(int strips, int framing_errors, logic [31:0] irq_bits, string what);
    expect_register(ADDR_STRIP_COUNT, strips, what);
    expect_register(ADDR_ERROR_COUNT, framing_errors, what);
    expect_register(ADDR_IRQ_STATUS, irq_bits, what);
  endtask

  task automatic clear_irq(logic [31:0] bits);
    cfg_write(ADDR_IRQ_STATUS, bits);
  endtask

  // runs
  task automatic run_workload();
    int first_line = -1;
    int last_line = -1;
    int count = 0;

    ready_mode = READY_ALWAYS;
    run_strips(0, strip_total, PACE_FULL, ENABLE | IRQ_DONE_EN);
    cfg_cycles(10);
    expect_counts(strip_total, 0, STRIP_DONE, "after the workload");
    expect_irq(1'b1, 2);

    // steady-state line period of the first strip
    for (int k = 0; k < line_end_strip.size(); k++) begin
      if (line_end_strip[k] == 0) begin
        count++;
        if (count == 2) first_line = k;
        last_line = k;
      end
    end
    if (count < 4) begin
      note_error("strip 0 has too few lines to measure the line period");
    end else begin
      longint span = line_end_cycle[last_line] - line_end_cycle[first_line];
      longint intervals = longint'(last_line) - longint'(first_line);
      longint period = (span + intervals - 1) / intervals;
      print_progress($sformatf("%0d cycles over %0d line periods", span, intervals));
      $display("FIGURE line_cycles %0d", period);
      if (period > line_cycle_limit)
        note_error($sformatf("%0d cycles a line, above the %0d that %0d lanes allow", period, line_cycle_limit, lanes));
    end
  endtask

  task automatic run_random();
    ready_mode = READY_RANDOM;
    run_strips(0, strip_total, PACE_RANDOM, ENABLE | IRQ_DONE_EN);
    cfg_cycles(10);
    expect_counts(strip_total, 0, STRIP_DONE, "after the strips");
    expect_irq(1'b1, 2);
    clear_irq(STRIP_DONE);
    expect_irq(1'b0, 2);
  endtask

  task automatic run_frame_end();
    ready_mode = READY_ALWAYS;
    if (strip_total > 1) begin
      run_strips(0, strip_total - 1, PACE_FULL, ENABLE | IRQ_DONE_EN);
      cfg_cycles(10);
      clear_irq(STRIP_DONE);
      expect_irq(1'b0, 2);
    end

    // last strip of the frame, nothing behind it
    irq_quiet_until = strip_total;
    program_strip(strip_total - 1, ENABLE | IRQ_DONE_EN);
    start_strip(strip_total - 1, PACE_FULL);
    wait_strips(strip_total);
    print_progress("last line of the frame received");
    expect_irq(1'b1, 10);
    irq_quiet_until = -1;
    expect_counts(strip_total, 0, STRIP_DONE, "after the frame");
    expect_register(ADDR_STATUS, 0, "after the frame");
  endtask

  task automatic run_edges();
    logic [31:0] control = ENABLE | IRQ_DONE_EN;

    if (strip_total < 3) fail_now($sformatf("case %s has %0d strips, 3 needed", case_name, strip_total));

    // edge columns at full rate
    ready_mode = READY_ALWAYS;
    run_strips(0, 1, PACE_FULL, control);
    print_progress("edge columns at full rate checked");

    // gaps and stalls at every gearbox phase
    ready_mode = READY_PHASED;
    run_strips(1, 1, PACE_PHASED, control);
    print_progress("input gaps and output stalls at every gearbox phase checked");

    // output stalls long enough to fill the output FIFO
    ready_mode = READY_LONG;
    run_strips(2, 1, PACE_FULL, control);
    if (long_stalls_done != LONG_STALLS)
      note_error($sformatf("%0d of %0d long output stalls made", long_stalls_done, LONG_STALLS));
    ready_mode = READY_ALWAYS;
    cfg_cycles(10);
    expect_counts(3, 0, STRIP_DONE, "after the edge strips");
  endtask

  task automatic run_heights();
    ready_mode = READY_ALWAYS;
    for (int s = 0; s < strip_total; s++) begin
      run_strips(s, 1, strip_lines[s] == 1 ? PACE_RANDOM : PACE_FULL, ENABLE | IRQ_DONE_EN);
      print_progress($sformatf("strip %0d with STRIP_HEIGHT %0d checked", s, strip_height[s]));
    end
    cfg_cycles(10);
    expect_counts(strip_total, 0, STRIP_DONE, "after the strips");
  endtask

  task automatic run_l2();
    l2_on = 1;
    ready_mode = READY_RANDOM;
    run_strips(0, strip_total, PACE_RANDOM, ENABLE | IRQ_DONE_EN);
    print_progress($sformatf("%0d L2 cycles checked", l2_checked));

    // a STRIP_HEIGHT of 0 runs one line
    for (int s = 0; s < strip_total; s++) begin
      if (strip_lines[s] == 1) begin
        strip_height[s] = 0;
        run_strips(s, 1, PACE_RANDOM, ENABLE | IRQ_DONE_EN);
        print_progress($sformatf("strip %0d run with STRIP_HEIGHT 0", s));
        break;
      end
    end

    // the crossing has no reset
    core_off_edge();
    core_reset_pulse(7.3);
    #2.9;
    rst_cfg_n = 1'b0;
    #23.0;
    release_cfg_reset_off_edge();
    cfg_cycles(20);
    print_progress($sformatf("%0d L2 cycles checked through both resets", l2_checked));
    if (l2_checked < 100) note_error("too few L2 cycles checked");
    l2_on = 0;
  endtask

  task automatic run_registers();
    int first = 0;
    int second = strip_total > 1 ? 1 : 0;
    logic [31:0] data;

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "reset value");
    expect_register(ADDR_CONTROL, 0, "reset value");
    expect_register(ADDR_THRESHOLD, THRESHOLD_RESET, "reset value");
    expect_register(ADDR_HEIGHT, HEIGHT_RESET, "reset value");
    wait_settings();
    expect_register(ADDR_STATUS, 0, "status at rest");
    expect_counts(0, 0, 0, "reset value");
    for (int address = 'h20; address < 'h100; address += 4) expect_register(8'(address), 0, "unused address");
    print_progress("reset values read");

    // write masks
    cfg_write(ADDR_CONTROL, 32'hFFFF_FFF8);
    expect_register(ADDR_CONTROL, 0, "write mask");
    cfg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 32'h7, "write mask");
    cfg_write(ADDR_THRESHOLD, 32'hFFFF_FF5A);
    expect_register(ADDR_THRESHOLD, 32'h5A, "write mask");
    cfg_write(ADDR_HEIGHT, 32'hFFFF_F123);
    expect_register(ADDR_HEIGHT, 32'h123, "write mask");
    cfg_write(ADDR_CONTROL, 0);
    wait_settings();

    // read-only and unused addresses ignore writes
    cfg_write(ADDR_ID, 32'h0, 1);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    cfg_write(ADDR_STRIP_COUNT, 32'hFFFF_FFFF, 1);
    cfg_write(ADDR_ERROR_COUNT, 32'hFFFF_FFFF, 1);
    cfg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    for (int address = 'h20; address < 'h100; address += 4) cfg_write(8'(address), 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 0, "after writes to read-only and unused addresses");
    expect_register(ADDR_ID, ID_VALUE, "after writes to read-only and unused addresses");
    expect_register(ADDR_CONTROL, 0, "after writes to read-only and unused addresses");
    expect_register(ADDR_THRESHOLD, 32'h5A, "after writes to read-only and unused addresses");
    expect_register(ADDR_HEIGHT, 32'h123, "after writes to read-only and unused addresses");
    expect_counts(0, 0, 0, "after writes to read-only and unused addresses");
    for (int address = 'h20; address < 'h100; address += 4)
      expect_register(8'(address), 0, "unused address after writes");
    print_progress("masks and read-only registers checked");

    // back-to-back requests
    cfg_write(ADDR_THRESHOLD, 32'h33, 1);
    cfg_read(ADDR_THRESHOLD, data, 1);
    if (data !== 32'h33) note_error($sformatf("back-to-back read of THRESHOLD gives %h", data));
    cfg_write(ADDR_HEIGHT, 32'h456, 1);
    cfg_read(ADDR_ID, data, 1);
    if (data !== ID_VALUE) note_error($sformatf("back-to-back read of ID gives %h", data));
    cfg_read(ADDR_HEIGHT, data, 1);
    if (data !== 32'h456) note_error($sformatf("back-to-back read of STRIP_HEIGHT gives %h", data));
    cfg_write(ADDR_CONTROL, ENABLE | IRQ_DONE_EN, 1);
    cfg_read(ADDR_CONTROL, data);
    if (data !== (ENABLE | IRQ_DONE_EN)) note_error($sformatf("back-to-back read of CONTROL gives %h", data));
    wait_settings();

    // settings rewritten while their copy is pending, the newest ones win
    cfg_write(ADDR_THRESHOLD, strip_threshold[first] ^ 32'h5A, 1);
    cfg_write(ADDR_HEIGHT, strip_height[first] + 5, 1);
    cfg_write(ADDR_THRESHOLD, strip_threshold[first] ^ 32'h0F, 1);
    cfg_write(ADDR_THRESHOLD, strip_threshold[first], 1);
    cfg_write(ADDR_HEIGHT, strip_height[first], 1);
    cfg_read(ADDR_STATUS, data);
    if ((data & SETTINGS_PENDING) == 0) note_error("SETTINGS_PENDING clear while a copy is pending");
    wait_settings();
    expect_register(ADDR_THRESHOLD, strip_threshold[first], "newest settings");
    expect_register(ADDR_HEIGHT, strip_height[first], "newest settings");

    // strip on the newest settings, STRIP_ACTIVE seen on the way
    begin
      bit active_seen = 0;
      start_strip(first, PACE_FULL);
      while (strips_done == 0) begin
        cfg_read(ADDR_STATUS, data);
        if ((data & STRIP_ACTIVE) != 0) active_seen = 1;
      end
      if (!active_seen) note_error("STATUS.STRIP_ACTIVE never read 1 during a strip");
    end
    cfg_cycles(10);
    expect_register(ADDR_STATUS, 0, "after the strip");
    expect_counts(1, 0, STRIP_DONE, "after the strip");
    expect_irq(1'b1, 2);

    // interrupt enables act at once, IRQ_STATUS clears on one
    cfg_write(ADDR_IRQ_STATUS, FRAME_ERROR | 32'hFFFF_FFFC);
    expect_register(ADDR_IRQ_STATUS, STRIP_DONE, "write of zero to STRIP_DONE");
    cfg_write(ADDR_CONTROL, ENABLE);
    expect_irq(1'b0, 2);
    cfg_write(ADDR_CONTROL, ENABLE | IRQ_DONE_EN);
    expect_irq(1'b1, 2);
    clear_irq(STRIP_DONE);
    expect_irq(1'b0, 2);
    expect_register(ADDR_IRQ_STATUS, 0, "after clearing STRIP_DONE");

    // a beat while idle without tuser is a framing error
    wait_settings();
    core_cycles(2);
    begin
      bit taken;
      put_beat(random_beat(), 1'b0, 1'b0, taken);
      if (!taken) note_error("idle beat not taken");
    end
    cfg_cycles(10);
    expect_counts(1, 1, FRAME_ERROR, "after an idle beat without tuser");
    expect_irq(1'b0, 2);
    cfg_write(ADDR_CONTROL, ENABLE | IRQ_ERROR_EN);
    expect_irq(1'b1, 2);
    clear_irq(FRAME_ERROR);
    expect_irq(1'b0, 2);
    expect_counts(1, 1, 0, "after clearing FRAME_ERROR");
    print_progress("interrupts checked");

    // ENABLE low holds the input
    program_strip(second, IRQ_DONE_EN);
    start_strip(second, PACE_FULL);
    core_cycles(300);
    if (strips_started != 1) note_error("a beat was taken with CONTROL.ENABLE low");
    if (pix_in_tready !== 1'b0) note_error("pix_in_tready high with CONTROL.ENABLE low");
    cfg_write(ADDR_CONTROL, ENABLE | IRQ_DONE_EN);
    wait_strips(2);
    cfg_cycles(10);
    expect_counts(2, 1, STRIP_DONE, "after the second strip");
  endtask

  task automatic run_framing();
    int strip = 0;
    int beats = LINE_BEATS * strip_lines[strip];
    int faults = 0;

    // beats while idle without tuser
    program_strip(strip, ENABLE | IRQ_ERROR_EN);
    core_cycles(2);
    for (int k = 0; k < 3; k++) begin
      bit taken;
      put_beat(random_beat(), k == 2, 1'b0, taken);
      if (!taken) note_error("idle beat not taken");
    end
    cfg_cycles(10);
    expect_counts(0, 3, FRAME_ERROR, "after idle beats");
    expect_irq(1'b1, 2);
    clear_irq(FRAME_ERROR);
    expect_irq(1'b0, 2);

    // faults inside a strip
    if (beats >= 4 * LINE_BEATS) begin
      fault_kind[LINE_BEATS + 10] = FAULT_EARLY_LAST;
      fault_kind[2 * LINE_BEATS + LINE_BEATS - 1] = FAULT_MISSING_LAST;
      fault_kind[2 * LINE_BEATS + 20] = FAULT_USER;
      fault_kind[3 * LINE_BEATS] = FAULT_USER;
      fault_kind[beats - 1] = FAULT_MISSING_LAST;
    end else begin
      fault_kind[beats - 1] = FAULT_MISSING_LAST;
      if (beats > 2) fault_kind[1] = FAULT_USER;
    end
    faults = fault_kind.num();
    print_progress($sformatf("strip with %0d framing faults", faults));
    run_strips(strip, 1, PACE_FULL, ENABLE | IRQ_ERROR_EN);
    fault_kind.delete();
    cfg_cycles(10);
    expect_counts(1, 3 + faults, STRIP_DONE | FRAME_ERROR, "after the faulty strip");
    expect_irq(1'b1, 2);
    cfg_write(ADDR_CONTROL, ENABLE);
    expect_irq(1'b0, 2);
    clear_irq(STRIP_DONE | FRAME_ERROR);

    // the framing is unchanged, so the next strip is clean
    run_strips(strip, 1, PACE_RANDOM, ENABLE | IRQ_ERROR_EN);
    cfg_cycles(10);
    expect_counts(2, 3 + faults, STRIP_DONE, "after a clean strip");
    expect_irq(1'b0, 2);

    // ERROR_COUNT saturates
    begin
      int sent = 3 + faults;
      bit taken;
      core_cycles(1);
      while (sent < 32'hFFFF + 2) begin
        put_beat(random_beat(), 1'b0, 1'b0, taken);
        if (taken) sent++;
      end
    end
    cfg_cycles(10);
    expect_register(ADDR_ERROR_COUNT, 32'hFFFF, "after 65537 framing errors");
    print_progress("error count saturated");

    // The core keeps its count through a register reset, and the first status
    // sample after the reset must not raise FRAME_ERROR.
    @(posedge clk_cfg);
    #3.0;
    print_progress("register reset with the error count saturated");
    rst_cfg_n = 1'b0;
    #25.0;
    release_cfg_reset_off_edge();
    cfg_cycles(20);
    expect_counts(0, 32'hFFFF, 0, "after a register reset");
  endtask

  // core reset at a random phase of the strip in progress
  task automatic core_reset_in_traffic(int strip, int phase, real width);
    logic [31:0] status;
    bit reset_seen = 0;
    int beats = LINE_BEATS * strip_lines[strip];
    int target;
    realtime fall_time;

    case (phase)
      0: begin
        target = mid_line_beat(beats);
        while (strip_in_taken < target && input_busy) @(negedge clk_core);
      end
      1: begin
        wait_input_done();
        target = mid_line_beat(beats);
        while (output_beats_now() < target) @(negedge clk_core);
      end
      default: begin
        while (strip_in_taken == 0) @(negedge clk_core);
        core_cycles(random_range(0, 3));
      end
    endcase
    core_off_edge();
    print_progress($sformatf("core reset at input beat %0d, output beat %0d, for %.1f ns", strip_in_taken,
                             output_beats_now(), width));
    fall_time = $realtime;
    fork
      core_reset_pulse(width);
      restart_in_reset(strip, PACE_RANDOM);
    join_none

    // STATUS reports the core reset
    for (int k = 0; k < 20 && !reset_seen; k++) begin
      cfg_read(ADDR_STATUS, status);
      if ((status & CORE_RESET) != 0) reset_seen = 1;
    end
    if (!reset_seen) note_error("STATUS.CORE_RESET not seen during a core reset");
    while (rst_core_n === 1'b0) #0.1;
    if ($realtime - fall_time < width - 0.01) note_error("bench: core reset shorter than planned");

    // register access in the first cycle after the reset
    cfg_now = 1;
    cfg_read(ADDR_STATUS, status);
    if ((status & CORE_RESET) == 0) note_error("STATUS.CORE_RESET clear in the first cycle after a core reset");
    wait_settings();
    expect_register(ADDR_IRQ_STATUS, 0, "after a core reset");
    expect_register(ADDR_ERROR_COUNT, 0, "after a core reset");
  endtask

  task automatic run_core_reset();
    int strip = pick_strip();

    ready_mode = READY_RANDOM;
    run_strips(strip, 1, PACE_RANDOM, ENABLE | IRQ_DONE_EN | IRQ_ERROR_EN);
    cfg_cycles(10);
    expect_counts(1, 0, STRIP_DONE, "first strip");
    clear_irq(STRIP_DONE);
    expect_irq(1'b0, 2);

    // each reset restarts the strip, which is the traffic for the next one
    irq_quiet_until = 2;
    start_strip(strip, PACE_RANDOM);
    for (int k = 0; k < 3; k++) begin
      real width = 60.0 + random_range(0, 1500) / 10.0;
      core_reset_in_traffic(strip, (k + seed) % 3, width);
      if (strips_done != 1) note_error("a strip cut off by a core reset was counted as done");
    end

    // the strip after the last reset runs whole
    wait_strips(2);
    print_progress("strip after the core resets checked");
    expect_irq(1'b1, 10);
    irq_quiet_until = -1;
    cfg_cycles(10);
    expect_counts(2, 0, STRIP_DONE, "after the core resets");
  endtask

  task automatic run_short_reset();
    int strip = pick_strip();
    int beats = LINE_BEATS * strip_lines[strip];
    int count = 1;

    ready_mode = READY_ALWAYS;
    run_strips(strip, 1, PACE_FULL, ENABLE | IRQ_DONE_EN);
    cfg_cycles(10);
    expect_counts(1, 0, STRIP_DONE, "first strip");

    for (int phase = 0; phase < 4; phase++) begin
      int target;
      clear_irq(STRIP_DONE);
      expect_irq(1'b0, 2);
      irq_quiet_until = count + 1;
      case (phase)
        0: core_cycles(random_range(5, 50));
        1: begin
          start_strip(strip, PACE_FULL);
          target = mid_line_beat(beats);
          while (strip_in_taken < target && input_busy) @(negedge clk_core);
        end
        2: begin
          start_strip(strip, PACE_FULL);
          wait_input_done();
          target = mid_line_beat(beats);
          while (output_beats_now() < target) @(negedge clk_core);
        end
        default: begin
          start_strip(strip, PACE_FULL);
          while (strip_in_taken == 0) @(negedge clk_core);
          core_cycles(random_range(0, 2));
        end
      endcase
      core_off_edge();
      print_progress($sformatf("3 ns core reset, phase %0d, input beat %0d", phase, strip_in_taken));
      fork
        core_reset_pulse(3.0);
        restart_in_reset(strip, PACE_FULL);
      join_none

      // no count and no interrupt for a strip cut off
      cfg_cycles(20);
      expect_counts(count, 0, 0, "after a short core reset");

      // the next strip runs on the settings sent again
      wait_strips(count + 1);
      count++;
      cfg_cycles(10);
      irq_quiet_until = -1;
      expect_irq(1'b1, 2);
      expect_counts(count, 0, STRIP_DONE, "after the strip behind a short core reset");
    end
  endtask

  task automatic run_cfg_reset();
    int strip = pick_strip();
    int target;
    logic [31:0] data;

    ready_mode = READY_RANDOM;
    run_strips(strip, 1, PACE_RANDOM, ENABLE | IRQ_DONE_EN);
    cfg_cycles(10);
    expect_counts(1, 0, STRIP_DONE, "first strip");
    clear_irq(STRIP_DONE);

    // register reset in mid-strip
    irq_quiet_until = 2;
    start_strip(strip, PACE_RANDOM);
    target = mid_line_beat(LINE_BEATS * ((strip_lines[strip] + 1) / 2));
    while (strip_in_taken < target) @(negedge clk_core);
    @(posedge clk_cfg);
    #(1.0 + random_range(0, 70) / 10.0);
    print_progress($sformatf("register reset at input beat %0d", strip_in_taken));
    rst_cfg_n = 1'b0;
    #(25.0 + random_range(0, 400) / 10.0);
    release_cfg_reset_off_edge();

    // access in the first cycle after the reset
    cfg_now = 1;
    cfg_read(ADDR_THRESHOLD, data);
    if (data !== THRESHOLD_RESET) note_error($sformatf("THRESHOLD reads %h after the register reset", data));
    expect_register(ADDR_ID, ID_VALUE, "after the register reset");
    expect_register(ADDR_CONTROL, 0, "after the register reset");
    expect_register(ADDR_HEIGHT, HEIGHT_RESET, "after the register reset");
    expect_counts(0, 0, 0, "after the register reset");
    cfg_read(ADDR_STATUS, data);
    if ((data & (CORE_RESET | SETTINGS_PENDING)) != 0)
      note_error($sformatf("STATUS %h after the register reset", data));
    if (strips_done == 1 && (data & STRIP_ACTIVE) == 0) note_error("STATUS.STRIP_ACTIVE clear in mid-strip");

    // the strip ends on its own settings, and raises the only interrupt
    program_strip(strip, ENABLE | IRQ_DONE_EN);
    if (strips_done != 1) note_error("bench: strip ended before its interrupt could be watched");
    wait_strips(2);
    expect_irq(1'b1, 10);
    irq_quiet_until = -1;
    cfg_cycles(10);
    expect_counts(1, 0, STRIP_DONE, "after the strip through the register reset");

    run_strips(strip, 1, PACE_FULL, ENABLE | IRQ_DONE_EN);
    cfg_cycles(10);
    expect_counts(2, 0, STRIP_DONE, "after the next strip");
  endtask

  // tallest strip whose settings differ from the reset values
  function automatic int tallest_strip();
    int best = pick_strip();
    for (int s = 0; s < strip_total; s++)
      if (strip_threshold[s] != THRESHOLD_RESET && strip_lines[s] > strip_lines[best]) best = s;
    return best;
  endfunction

  // beat well inside a line from line 9 on, where output lines are leaving
  function automatic int busy_beat(int lines);
    return LINE_BEATS * random_range(9, lines - 3) + random_range(LINE_BEATS / 4, 3 * LINE_BEATS / 4);
  endfunction

  // write 1 to CORE_RESET.RESET, with a read following at once
  task automatic soft_reset_write(string what);
    soft_window = 1;
    soft_seen = 0;
    quiet_cycles = 0;
    print_progress({"CORE_RESET write ", what});
    cfg_write(ADDR_CORE_RESET, RESET_REQUEST, 1);
    soft_take_time = cfg_take_time;
  endtask

  // Read STATUS back to back until CORE_RESET clears. Every read before that
  // must show CORE_RESET 1 and STRIP_ACTIVE 0, which cfg_read checks.
  task automatic soft_reset_poll();
    logic [31:0] status;
    int reads = 0;

    do begin
      cfg_read(ADDR_STATUS, status, 1);
      reads++;
      if ((status & CORE_RESET) == 0) begin
        if (reads == 1) note_error("STATUS.CORE_RESET 0 in the first read after a CORE_RESET write");
        else if (!soft_seen) note_error("STATUS.CORE_RESET 0 before the core reset showed at the ports");
      end
      if (reads > POLL_LIMIT) fail_now($sformatf("STATUS stays %h after a CORE_RESET write", status));
    end while ((status & CORE_RESET) != 0);
    cfg_chained = 0;
    cfg_idle_inputs();

    soft_window = 0;
    if (!soft_seen) begin
      note_error("no core reset seen at pix_in_tready and pix_out_tvalid after a CORE_RESET write");
    end else begin
      print_progress($sformatf("core reset at the ports %.1f ns after the write was taken, CORE_RESET clear on read %0d",
                               quiet_start - soft_take_time, reads));
      if (quiet_start > soft_take_time + REACH_NS)
        note_error($sformatf("core reset reached the ports %.1f ns after the write was taken",
                             quiet_start - soft_take_time));
    end
  endtask

  task automatic soft_reset(string what);
    soft_reset_write(what);
    soft_reset_poll();
  endtask

  // The core is idle with its settings, so pix_in_tready must stay high and
  // STATUS read 0 while reads go on.
  task automatic expect_core_settled(int reads, string what);
    logic [31:0] status;
    core_cycles(2);
    if (pix_in_tready !== 1'b1) note_error({"pix_in_tready low ", what});
    ready_must_hold = 1;
    for (int k = 0; k < reads; k++) begin
      cfg_read(ADDR_STATUS, status);
      if (status != 0) note_error($sformatf("STATUS %h %s", status, what));
    end
    ready_must_hold = 0;
  endtask

  task automatic expect_settings_kept(int strip, logic [31:0] control, string what);
    expect_register(ADDR_CONTROL, control, what);
    expect_register(ADDR_THRESHOLD, strip_threshold[strip], what);
    expect_register(ADDR_HEIGHT, strip_height[strip], what);
  endtask

  // a framing error and a first strip, so that the reset has counts to clear and keep
  task automatic soft_reset_lead_in(int strip);
    bit taken;
    program_strip(strip, ENABLE);
    core_cycles(2);
    put_beat(random_beat(), 1'b0, 1'b0, taken);
    if (!taken) note_error("idle beat not taken");
    run_strips(strip, 1, PACE_RANDOM, ENABLE | IRQ_DONE_EN | IRQ_ERROR_EN);
    cfg_cycles(10);
    expect_counts(1, 1, STRIP_DONE | FRAME_ERROR, "before the software reset");
    clear_irq(STRIP_DONE | FRAME_ERROR);
    expect_irq(1'b0, 2);
  endtask

  task automatic run_soft_reset();
    int strip = tallest_strip();
    int lines = strip_lines[strip];
    logic [31:0] control = ENABLE | IRQ_DONE_EN | IRQ_ERROR_EN;
    logic [31:0] status;
    int target;
    int started;

    if (lines < 14) fail_now($sformatf("case %s has no strip of 14 lines or more", case_name));
    ready_mode = READY_RANDOM;
    soft_reset_lead_in(strip);

    // reset in the flush, with the next strip's first beat waiting
    irq_quiet_until = strips_done + 1;
    start_strip(strip, PACE_RANDOM);
    wait_input_done();
    target = LINE_BEATS * (lines - 8 + random_range(1, 5)) + random_range(LINE_BEATS / 4, 3 * LINE_BEATS / 4);
    while (output_beats_now() < target) @(negedge clk_core);
    started = strips_started;
    start_strip(strip, PACE_RANDOM);
    cfg_read(ADDR_STATUS, status);
    if ((status & STRIP_ACTIVE) == 0) note_error("STATUS.STRIP_ACTIVE clear in the flush");
    soft_reset("in the flush, next first beat waiting");

    // the first beat goes in as soon as the settings are back
    core_cycles(2);
    if (strips_started != started + 1) note_error("first beat not taken when the settings returned");
    expect_settings_kept(strip, control, "after a software reset in the flush");
    expect_counts(1, 0, 0, "after a software reset in the flush");
    wait_strips(2);
    print_progress("strip after the software reset in the flush checked");
    expect_irq(1'b1, 10);
    irq_quiet_until = -1;
    cfg_cycles(10);
    expect_counts(2, 0, STRIP_DONE, "after the strip behind the reset");
    clear_irq(STRIP_DONE);

    // reset in mid-strip with an input beat held, which becomes one framing error
    control = ENABLE | IRQ_DONE_EN;
    cfg_write(ADDR_CONTROL, control);
    wait_settings();
    irq_quiet_until = strips_done + 1;
    start_strip(strip, PACE_FULL);
    target = busy_beat(lines);
    while (strip_in_taken < target) @(negedge clk_core);
    input_stop = 1;
    soft_reset(
      $sformatf("in mid-strip at input beat %0d, output beat %0d, input beat held", strip_in_taken, output_beats_now()));
    wait_input_done();
    cfg_cycles(10);
    expect_counts(2, 1, FRAME_ERROR, "after a software reset with an input beat held");
    clear_irq(FRAME_ERROR);
    irq_quiet_until = -1;

    run_strips(strip, 1, PACE_RANDOM, ENABLE | IRQ_DONE_EN | IRQ_ERROR_EN);
    cfg_cycles(10);
    expect_counts(3, 1, STRIP_DONE, "after the strip behind the held beat");
  endtask

  task automatic run_soft_recovery();
    int strip = tallest_strip();
    int lines = strip_lines[strip];
    logic [31:0] control = ENABLE | IRQ_DONE_EN | IRQ_ERROR_EN;
    logic [31:0] status;
    int target;

    if (lines < 14) fail_now($sformatf("case %s has no strip of 14 lines or more", case_name));
    ready_mode = READY_RANDOM;
    soft_reset_lead_in(strip);

    // recovery sequence in mid-strip
    irq_quiet_until = strips_done + 1;
    start_strip(strip, PACE_FULL);
    target = busy_beat(lines);
    while (strip_in_taken < target) @(negedge clk_core);
    cfg_write(ADDR_CONTROL, IRQ_DONE_EN | IRQ_ERROR_EN, 1);
    soft_reset_write($sformatf("in the recovery sequence at input beat %0d, output beat %0d", strip_in_taken,
                               output_beats_now()));

    // reset tile fetch, and the partial strip goes when the reset is seen
    input_drop = 1;
    wait_input_done();
    soft_reset_poll();
    expect_register(ADDR_CORE_RESET, 0, "CORE_RESET read back");
    cfg_write(ADDR_CONTROL, control);
    wait_settings();
    expect_counts(1, 0, 0, "after the recovery sequence");

    // writes with RESET at 0 change nothing in the next strip
    start_strip(strip, PACE_RANDOM);
    target = busy_beat(lines);
    while (strip_in_taken < target) @(negedge clk_core);
    print_progress("CORE_RESET writes of 0 and 0xFFFFFFFE in mid-strip");
    cfg_write(ADDR_CORE_RESET, 32'h0, 1);
    cfg_write(ADDR_CORE_RESET, 32'hFFFF_FFFE, 1);
    cfg_read(ADDR_STATUS, status);
    if ((status & CORE_RESET) != 0) note_error("STATUS.CORE_RESET 1 after writes with RESET at 0");
    expect_register(ADDR_CORE_RESET, 0, "CORE_RESET read in mid-strip");
    wait_strips(2);
    print_progress("strip after the recovery sequence checked");
    expect_irq(1'b1, 10);
    irq_quiet_until = -1;
    cfg_cycles(10);
    expect_counts(2, 0, STRIP_DONE, "after the strip behind the recovery sequence");
    clear_irq(STRIP_DONE);
    expect_irq(1'b0, 2);

    // a second write while the first is in progress, 0, 1 and 3 cycles after its acknowledge
    for (int gap = 0; gap < 3; gap++) begin
      irq_quiet_until = strips_done + 1;
      soft_reset_write("while idle, followed by a second one");
      if (gap > 0) begin
        cfg_chained = 0;
        cfg_idle_inputs();
        cfg_cycles(2 * gap - 2);
      end
      cfg_write(ADDR_CORE_RESET, RESET_REQUEST, 1);
      soft_reset_poll();
      expect_core_settled(8, $sformatf("after two CORE_RESET writes %0d cycles apart", gap == 0 ? 0 : 2 * gap - 1));
    end

    // writes while rst_core_n is low, released while the request is held and after it
    for (int late = 0; late < 2; late++) begin
      core_off_edge();
      if (late) print_progress("CORE_RESET write with rst_core_n low, released after the request");
      else print_progress("CORE_RESET write with rst_core_n low, released while the request is held");
      rst_core_n = 1'b0;
      cfg_cycles(2);
      cfg_write(ADDR_CORE_RESET, RESET_REQUEST, late);
      if (late) begin
        cfg_read(ADDR_STATUS, status);
        if ((status & CORE_RESET) == 0) note_error("STATUS.CORE_RESET 0 with rst_core_n low");
        cfg_cycles(6);
      end
      core_off_edge();
      rst_core_n = 1'b1;
      cfg_read(ADDR_STATUS, status);
      if ((status & CORE_RESET) == 0) note_error("STATUS.CORE_RESET 0 just after rst_core_n rose");
      wait_settings();
      expect_core_settled(8, "after a CORE_RESET write with rst_core_n low");
    end
    expect_counts(2, 0, 0, "after the CORE_RESET writes while idle");

    // Test mode holds the software reset off. The write leaves STATUS
    // undefined, so rst_core_n then brings the core back to a known state.
    @(negedge clk_core);
    test_mode = 1'b1;
    print_progress("CORE_RESET write in test mode");
    ready_must_hold = 1;
    cfg_write(ADDR_CORE_RESET, RESET_REQUEST);
    cfg_cycles(20);
    ready_must_hold = 0;
    @(negedge clk_core);
    test_mode = 1'b0;
    cfg_read(ADDR_STATUS, status);
    print_progress($sformatf("STATUS %h after the write in test mode", status));
    core_off_edge();
    core_reset_pulse(5.0);
    wait_settings();
    irq_quiet_until = -1;

    run_strips(strip, 1, PACE_FULL, control);
    cfg_cycles(10);
    expect_counts(3, 0, STRIP_DONE, "after the last strip");
  endtask

  task automatic run_soft_meets();
    int one_line = 0;
    int tall = tallest_strip();
    int other = 0;
    logic [31:0] data;
    logic [31:0] count;
    int done;
    int reset_count = 0;

    for (int s = strip_total - 1; s >= 0; s--) if (strip_lines[s] == 1) one_line = s;
    for (int s = strip_total - 1; s >= 0; s--) if (s != tall && s != one_line) other = s;
    if (strip_lines[one_line] != 1 || other == tall)
      fail_now($sformatf("case %s needs a strip of one line and two more", case_name));
    ready_mode = READY_ALWAYS;

    // write in the clk_cfg cycle of a strip's last output beat
    program_strip(one_line, ENABLE);
    for (int k = 0; k < 4; k++) begin
      realtime take_edge;
      realtime accept_edge;
      int edges;

      cfg_read(ADDR_STRIP_COUNT, count);
      done = strips_done;
      stall_last = 1;
      last_beat_release = 1.0e12;
      start_strip(one_line, PACE_FULL);
      while (!(current_strip >= 0 && current_beat == LINE_BEATS - 1 && pix_out_tvalid === 1'b1))
        @(negedge clk_core);

      // the write goes up at the next falling clk_cfg edge and is taken at the rising one after
      @(negedge clk_cfg);
      take_edge = $realtime + 15.0;
      edges = int'($floor((take_edge - 0.01 - core_edge_time) / core_period));
      accept_edge = core_edge_time + (edges - LAST_BEAT_OFFSETS[k]) * core_period;
      last_beat_release = accept_edge - 0.6 * core_period;
      soft_reset_write($sformatf("with the last output beat taken %0d clk_core cycles before its edge",
                                 LAST_BEAT_OFFSETS[k]));
      soft_reset_poll();
      stall_last = 0;
      if (strips_done != done + 1) begin
        note_error("strip not complete after a CORE_RESET write in the cycle of its last output beat");
      end else if (strip_done_time > soft_take_time || strip_done_time < soft_take_time - 10.0) begin
        note_error($sformatf("bench: last output beat taken %.3f ns from the write's edge",
                             strip_done_time - soft_take_time));
      end
      cfg_read(ADDR_STRIP_COUNT, data);
      if (data != count && data != count + 1)
        note_error($sformatf("STRIP_COUNT from %0d to %0d across one strip", count, data));
      if (data == count) print_progress("STRIP_COUNT leaves the strip out");
      else print_progress("STRIP_COUNT counts the strip");
      clear_irq(STRIP_DONE);
    end

    // writes while a settings bundle is in flight, 0 and 1 cycles after the last settings write
    for (int k = 0; k < 3; k++) begin
      int strip = k % 2 == 0 ? tall : other;
      program_strip(k % 2 == 0 ? other : tall, ENABLE);
      cfg_write(ADDR_THRESHOLD, strip_threshold[strip], 1);
      cfg_write(ADDR_HEIGHT, strip_height[strip], k != 1);
      if (k == 1) cfg_cycles(1);
      soft_reset(k == 1 ? "one cycle after a settings write" : "right after a settings write");
      wait_settings();
      expect_register(ADDR_THRESHOLD, strip_threshold[strip], "after a reset with a bundle in flight");
      expect_register(ADDR_HEIGHT, strip_height[strip], "after a reset with a bundle in flight");
      done = strips_done;
      start_strip(strip, PACE_FULL);
      wait_strips(done + 1);
      print_progress($sformatf("strip %0d on the settings of the bundle in flight checked", strip));
    end

    // register reset about 0.5 ns after the write's clk_cfg edge
    for (int k = 0; k < 6; k++) begin
      realtime take_edge;
      bit ready_fell = 0;

      program_strip(one_line, ENABLE);
      core_cycles(5);
      if (pix_in_tready !== 1'b1) note_error("bench: pix_in_tready low before the write");
      @(negedge clk_cfg);
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = ADDR_CORE_RESET;
      cfg_wdata = RESET_REQUEST;
      @(posedge clk_cfg);
      take_edge = $realtime;
      #(0.3 + 0.08 * k);
      rst_cfg_n = 1'b0;
      fork
        begin
          @(negedge clk_cfg);
          cfg_idle_inputs();
        end
        while ($realtime < take_edge + 15.0) begin
          @(negedge clk_core);
          if (pix_in_tready !== 1'b1) ready_fell = 1;
        end
      join
      #(20.0);
      release_cfg_reset_off_edge();
      reset_count += ready_fell;
      if (ready_fell) print_progress($sformatf("register reset %.2f ns after the write's edge, core reset", 0.3 + 0.08 * k));
      else print_progress($sformatf("register reset %.2f ns after the write's edge, core not reset", 0.3 + 0.08 * k));
      wait_settings();
      expect_register(ADDR_CONTROL, 0, "after a register reset during a CORE_RESET write");
    end
    print_progress($sformatf("core reset by %0d of 6 writes cut by a register reset", reset_count));

    // the block works normally afterwards
    program_strip(one_line, ENABLE);
    expect_core_settled(8, "after the register resets");
    run_strips(tall, 1, PACE_FULL, ENABLE | IRQ_DONE_EN);
    cfg_cycles(10);
    expect_counts(1, 0, STRIP_DONE, "after the register resets");
  endtask

  // ENABLE falling against a strip's first beat. A CONTROL write of 0, a
  // register reset alone and a CONTROL write of 0 that lands as the previous
  // strip's last output beat is accepted each meet a first beat that tile
  // fetch holds valid. The meeting steps by an eighth of a clk_core cycle over
  // four cycles, from three cycles before the edge at which pix_in_tready
  // falls for ENABLE 0. That edge is measured with no beat offered, as the
  // mean of a few writes and of a few register resets at other clock phases,
  // and at a strip end the last output beat is placed by the cycles measured
  // from it to the next first beat. Every first beat taken must start a strip
  // that completes whole on the settings that admitted it, with STRIP_DONE
  // counted and ERROR_COUNT unchanged, and every first beat not taken must
  // wait with pix_in_tready low until ENABLE is 1 again and then run. The
  // register reset sends THRESHOLD and STRIP_HEIGHT values that differ from
  // the strip's own.
  localparam int RACE_STEPS = 8;
  localparam int RACE_POINTS = 32;
  localparam real RACE_LEAD = 3.0;
  localparam int RACE_SETTLE = 40;
  localparam int RACE_LOSS_CYCLES = 2000;
  localparam int RACE_FALL_LIMIT = 200;
  localparam int RACE_CALIBRATIONS = 4;
  localparam real RACE_CFG_RESET_NS = 25.0;

  realtime race_first_edge = 0;
  int race_taken = 0;
  int race_held = 0;
  int race_failed = 0;
  logic [31:0] race_strip_count = 0;
  logic [31:0] race_error_count = 0;

  // edge at which the latest first beat of a strip was taken
  always @(strips_started) race_first_edge = core_edge_time + core_period;

  // a failing meeting, shown whatever the count of errors before
  function automatic void race_error(string text);
    if (run_over) return;
    errors++;
    race_failed++;
    $display("[%t] ERROR %s", $realtime, text);
  endfunction

  function automatic real race_cycles(realtime from, realtime to);
    return (to - from) / core_period;
  endfunction

  // cycles with their sign
  function automatic string race_signed(real cycles);
    return cycles < 0.0 ? $sformatf("%.3f", cycles) : $sformatf("+%.3f", cycles);
  endfunction

  // the edge at which pix_in_tready falls from now on, unless a first beat
  // is taken before
  task automatic race_watch_fall(int started, output realtime fall);
    fall = -1.0;
    for (int k = 0; k < RACE_FALL_LIMIT && strips_started == started; k++) begin
      @(negedge clk_core);
      if (pix_in_tready !== 1'b1 && strips_started == started) begin
        fall = core_edge_time;
        return;
      end
    end
  endtask

  // Offer a strip's first beat from the falling edge before the first rising
  // edge at or after a time, which the core sees as a beat offered at that time.
  task automatic race_offer(int strip, realtime offer);
    @(negedge clk_core);
    while (core_edge_time + core_period < offer) @(negedge clk_core);
    start_strip(strip, PACE_FULL);
  endtask

  // counts and interrupt after a meeting, added to the meeting's problems
  task automatic race_counts(logic [31:0] strips, inout string problems);
    logic [31:0] data;

    cfg_cycles(10);
    cfg_read(ADDR_STRIP_COUNT, data);
    if (data !== strips) problems = {problems, $sformatf(" STRIP_COUNT %0d, expected %0d;", data, strips)};
    race_strip_count = data;
    cfg_read(ADDR_ERROR_COUNT, data);
    if (data !== race_error_count)
      problems = {problems, $sformatf(" ERROR_COUNT from %0d to %0d;", race_error_count, data)};
    race_error_count = data;
    cfg_read(ADDR_IRQ_STATUS, data);
    if (data !== STRIP_DONE) problems = {problems, $sformatf(" IRQ_STATUS %h, expected STRIP_DONE alone;", data)};
    clear_irq(STRIP_DONE | FRAME_ERROR);
  endtask

  // Drop the expectation of a strip whose beats were all discarded.
  task automatic race_drop_lost(inout string problems);
    wait_input_done();
    problems = {problems, " no output beat, strip lost;"};
    expected_queue.delete();
    current_strip = -1;
    input_closed = 0;
  endtask

  // Wait for the strip of a meeting to complete, or find it lost.
  task automatic race_wait_strip(int done, inout string problems);
    int waited = 0;
    while (strips_done == done && (input_busy || waited < RACE_LOSS_CYCLES)) begin
      @(negedge clk_core);
      if (!input_busy) waited++;
    end
    if (strips_done == done) race_drop_lost(problems);
  endtask

  // Outcome of a meeting: a first beat taken before ENABLE was written 1
  // again, or one that waits with pix_in_tready low and goes in once it is.
  task automatic race_outcome(int started, realtime landing, realtime fall, output bit taken, inout string problems,
                              output string text);
    taken = strips_started != started;
    if (taken) begin
      race_taken++;
      text = {"first beat taken at ", race_signed(race_cycles(landing, race_first_edge)), " cycles"};
    end else begin
      race_held++;
      if (fall < 0.0) text = "first beat held";
      else text = {"first beat held, pix_in_tready fell at ", race_signed(race_cycles(landing, fall)), " cycles"};
      if (pix_in_tready !== 1'b0) problems = {problems, " first beat not taken with pix_in_tready high;"};
    end
  endtask

  task automatic race_reenable(bit taken, int started, bit all_settings, int strip, inout string problems);
    if (all_settings) begin
      cfg_write(ADDR_THRESHOLD, strip_threshold[strip], 1);
      cfg_write(ADDR_HEIGHT, strip_height[strip], 1);
    end
    cfg_write(ADDR_CONTROL, ENABLE);
    wait_settings();
    if (!taken) begin
      core_cycles(4);
      if (strips_started == started) problems = {problems, " first beat not taken once ENABLE was 1 again;"};
    end
  endtask

  function automatic string race_point_name(string kind, int point);
    return $sformatf("%s %0d at %s cycles", kind, point, race_signed(point / real'(RACE_STEPS) - RACE_LEAD));
  endfunction

  function automatic void race_report(string what, string text, string problems);
    if (problems != "") race_error($sformatf("enable_race: %s: %s:%s", what, text, problems));
    else print_progress($sformatf("%s: %s, strip complete", what, text));
  endfunction

  // CONTROL writes of 0, each taken at the next clk_cfg edge, and the mean
  // time from the write to the edge at which pix_in_tready falls with no beat
  // offered
  task automatic race_calibrate_write(output realtime delay);
    realtime take;
    realtime fall;

    delay = 0;
    for (int k = 0; k < RACE_CALIBRATIONS; k++) begin
      @(negedge clk_cfg);
      take = $realtime + 5.0;
      fork
        begin
          cfg_now = 1;
          cfg_write(ADDR_CONTROL, 0);
        end
        race_watch_fall(strips_started, fall);
      join
      if (cfg_take_time != take) note_error("bench: CONTROL write taken at another edge than planned");
      if (fall < 0.0) fail_now("pix_in_tready did not fall after a CONTROL write of 0");
      delay += (fall - take) / RACE_CALIBRATIONS;
      print_progress($sformatf("pix_in_tready falls %.3f ns after a CONTROL write of 0 is taken", fall - take));
      cfg_write(ADDR_CONTROL, ENABLE);
      wait_settings();
    end
  endtask

  // CONTROL write of 0 against a first beat offered while idle
  task automatic race_write_point(int strip, int point, realtime delay);
    string what = race_point_name("CONTROL write", point);
    string problems = "";
    string text;
    realtime take;
    realtime landing;
    realtime fall;
    int started = strips_started;
    int done = strips_done;
    bit taken;

    if (pix_in_tready !== 1'b1) problems = {problems, " pix_in_tready low before the write;"};
    @(negedge clk_cfg);
    take = $realtime + 5.0;
    landing = take + delay;
    fork
      begin
        cfg_now = 1;
        cfg_write(ADDR_CONTROL, 0);
      end
      race_offer(strip, landing + (point / real'(RACE_STEPS) - RACE_LEAD) * core_period);
      race_watch_fall(started, fall);
    join
    if (cfg_take_time != take) note_error("bench: CONTROL write taken at another edge than planned");
    while ($realtime < landing + RACE_SETTLE * core_period) @(negedge clk_core);
    race_outcome(started, landing, fall, taken, problems, text);
    race_reenable(taken, started, 0, strip, problems);
    race_wait_strip(done, problems);
    race_counts(race_strip_count + 1, problems);
    race_report(what, text, problems);
  endtask

  // a register reset alone, released at a fixed phase of clk_cfg
  task automatic race_cfg_reset(output realtime released);
    @(posedge clk_cfg);
    #3.0;
    rst_cfg_n = 1'b0;
    #(RACE_CFG_RESET_NS);
    release_cfg_reset_off_edge();
    released = $realtime;
  endtask

  task automatic race_calibrate_reset(int strip, output realtime delay);
    realtime released;
    realtime fall;

    delay = 0;
    for (int k = 0; k < RACE_CALIBRATIONS; k++) begin
      race_cfg_reset(released);
      race_watch_fall(strips_started, fall);
      if (fall < 0.0) fail_now("pix_in_tready did not fall after a register reset");
      delay += (fall - released) / RACE_CALIBRATIONS;
      print_progress($sformatf("pix_in_tready falls %.3f ns after rst_cfg_n rises", fall - released));
      program_strip(strip, ENABLE);
    end
    cfg_read(ADDR_STRIP_COUNT, race_strip_count);
  endtask

  // register reset against a first beat offered while idle
  task automatic race_reset_point(int strip, int point, realtime delay);
    string what = race_point_name("register reset", point);
    string problems = "";
    string text;
    realtime released;
    realtime landing;
    realtime fall;
    int started = strips_started;
    int done = strips_done;
    bit taken;

    if (pix_in_tready !== 1'b1) problems = {problems, " pix_in_tready low before the reset;"};
    race_cfg_reset(released);
    landing = released + delay;
    fork
      race_offer(strip, landing + (point / real'(RACE_STEPS) - RACE_LEAD) * core_period);
      race_watch_fall(started, fall);
    join
    while ($realtime < landing + RACE_SETTLE * core_period) @(negedge clk_core);
    race_outcome(started, landing, fall, taken, problems, text);
    race_reenable(taken, started, 1, strip, problems);
    race_wait_strip(done, problems);
    race_counts(1, problems);
    race_report(what, text, problems);
  endtask

  // Hold a strip's last output beat until released, or find the strip lost.
  task automatic race_hold_last(int strip, int done, inout string problems);
    int waited = 0;
    stall_last = 1;
    last_beat_release = 1.0e12;
    while (!(current_strip >= 0 && current_beat == LINE_BEATS * strip_lines[strip] - 1 && pix_out_tvalid === 1'b1)
           && strips_done == done && waited < RACE_LOSS_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    if (strips_done != done || waited == RACE_LOSS_CYCLES) problems = {problems, " last output beat not held;"};
  endtask

  // CONTROL write of 0 against the next strip's first beat, waiting while
  // the strip before ends. Each strip's last output beat is released at a
  // swept time, and the strip whose first beat waited is the one before at
  // the next meeting. Meeting -1 measures the cycles from the last output beat
  // to the next first beat with ENABLE at 1.
  task automatic race_strip_end(int strip, realtime delay);
    real lag = 0.0;
    string what = "";
    string problems;
    string text;

    program_strip(strip, ENABLE);
    cfg_read(ADDR_STRIP_COUNT, race_strip_count);
    start_strip(strip, PACE_FULL);
    for (int point = -1; point < RACE_POINTS; point++) begin
      realtime take;
      realtime landing;
      realtime accept;
      int started;
      int done;
      bit taken;

      // the strip before has all its input, the next first beat waits
      wait_input_done();
      started = strips_started;
      done = strips_done;
      problems = "";
      start_strip(strip, PACE_FULL);
      race_hold_last(strip, done, problems);
      if (point < 0) begin
        last_beat_release = 0;
        wait_strips(done + 1);
        while (strips_started == started) @(negedge clk_core);
        lag = $floor(race_cycles(strip_done_time + core_period, race_first_edge) + 0.5);
        print_progress($sformatf("next first beat taken %0.0f cycles after the last output beat", lag));
        stall_last = 0;
        race_strip_count++;
        continue;
      end
      what = race_point_name("CONTROL write at a strip end", point);

      // the write and the release of the last output beat
      @(negedge clk_cfg);
      take = $realtime + 5.0;
      landing = take + delay;
      accept = landing - lag * core_period + (point / real'(RACE_STEPS) - RACE_LEAD) * core_period;
      last_beat_release = accept - 0.5 * core_period;
      cfg_now = 1;
      cfg_write(ADDR_CONTROL, 0);
      while ($realtime < landing + RACE_SETTLE * core_period || $realtime < accept + RACE_SETTLE * core_period)
        @(negedge clk_core);
      if (strips_done != done + 1) problems = {problems, " last output beat not accepted;"};
      stall_last = 0;
      race_outcome(started, landing, -1.0, taken, problems, text);
      text = {"last output beat accepted at ", race_signed(race_cycles(landing, strip_done_time + core_period)),
              " cycles, ", text};
      race_reenable(taken, started, 0, strip, problems);

      // After a failed meeting the chain starts again from a new strip.
      wait_input_done();
      race_counts(race_strip_count + 1, problems);
      race_report(what, text, problems);
      if (problems != "") begin
        problems = "";
        race_wait_strip(strips_done, problems);
        cfg_cycles(10);
        cfg_read(ADDR_STRIP_COUNT, race_strip_count);
        cfg_read(ADDR_ERROR_COUNT, race_error_count);
        clear_irq(STRIP_DONE | FRAME_ERROR);
        print_progress({"strips start again after a failed meeting,", problems == "" ? " the strip ran" : problems});
        start_strip(strip, PACE_FULL);
      end
    end

    // the last strip ends whole
    problems = "";
    race_wait_strip(strips_done, problems);
    race_counts(race_strip_count + 1, problems);
    if (problems != "") race_error({"enable_race: the strip after the last meeting:", problems});
  endtask

  // A sweep that takes every first beat, or none, has missed the edge.
  int race_all_taken = 0;
  int race_all_held = 0;
  int race_all_failed = 0;

  task automatic race_summary(string kind);
    print_progress($sformatf("%s: %0d first beats taken, %0d held, %0d meetings failed", kind, race_taken, race_held,
                             race_failed));
    if (race_taken == 0 || race_held == 0) note_error($sformatf("%s: sweep missed the edge of ENABLE 0", kind));
    race_all_taken += race_taken;
    race_all_held += race_held;
    race_all_failed += race_failed;
    race_taken = 0;
    race_held = 0;
    race_failed = 0;
  endtask

  task automatic run_enable_race();
    int strip = 1;
    realtime write_delay;
    realtime reset_delay;

    if (strip_total < 2) fail_now($sformatf("case %s has no second strip", case_name));
    ready_mode = READY_ALWAYS;
    program_strip(strip, ENABLE);
    cfg_read(ADDR_ERROR_COUNT, race_error_count);

    race_calibrate_write(write_delay);
    cfg_read(ADDR_STRIP_COUNT, race_strip_count);
    for (int point = 0; point < RACE_POINTS; point++) race_write_point(strip, point, write_delay);
    race_summary("CONTROL writes");

    race_calibrate_reset(strip, reset_delay);
    for (int point = 0; point < RACE_POINTS; point++) race_reset_point(strip, point, reset_delay);
    race_summary("register resets");

    race_strip_end(strip, write_delay);
    race_summary("CONTROL writes at a strip end");
    print_progress($sformatf("%0d meetings, %0d first beats taken, %0d held, %0d failed", 3 * RACE_POINTS,
                             race_all_taken, race_all_held, race_all_failed));
  endtask

  // case of each run, unless +case names one
  function automatic string default_case(string name);
    case (name)
      "random": return $sformatf("random%0d", seed);
      "core_reset": return "random1";
      "cfg_reset": return "random2";
      "registers": return "threshold";
      "framing": return "workload";
      "l2": return "small";
      "frame_end": return "frame_end";
      "short_reset": return "small";
      "edges": return "edges";
      "heights": return "heights";
      "soft_reset": return "random1";
      "soft_recovery": return "random1";
      "soft_meets": return "small";
      "enable_race": return "small";
      default: return "workload";
    endcase
  endfunction

  function automatic real run_watchdog_us(string name);
    return name == "heights" ? 1200.0 : 400.0;
  endfunction

  // watchdog
  initial begin
    string name;
    string then_name;
    real limit;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    limit = run_watchdog_us(name);
    if ($value$plusargs("then=%s", then_name)) limit += run_watchdog_us(then_name);
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = limit;
    #(watchdog_us * 1000.0);
    fail_now($sformatf("watchdog at %.0f us", watchdog_us));
  end

  // Clear every piece of run state for a second part. The case is read
  // again even when it is the same, because some runs rewrite strip heights.
  task automatic clear_run_state();
    checks_on = 0;
    strips_done = 0;
    strips_started = 0;
    lines_done = 0;
    pixels_compared = 0;
    mismatches = 0;

    strip_total = 0;
    strip_height.delete();
    strip_lines.delete();
    strip_threshold.delete();
    strip_period.delete();
    input_base.delete();
    expected_base.delete();
    input_beats.delete();
    expected_beats.delete();

    expected_queue.delete();
    current_strip = -1;
    current_beat = 0;
    line_end_strip.delete();
    line_end_cycle.delete();
    input_closed = 0;
    strip_in_taken = 0;
    input_abort = 0;
    input_cut = 0;
    input_stop = 0;
    input_drop = 0;
    sending_strip = -1;
    fault_kind.delete();

    ready_phase = 0;
    ready_percent = 0;
    output_serial = 0;
    stall_key = -1;
    stall_left = 0;
    long_stall_on = 0;
    long_stall_cycles = 0;
    long_stall_inputs = 0;
    long_stall_tail_inputs = 0;
    long_stalls_done = 0;
    stall_last = 0;
    last_beat_release = 0;

    soft_window = 0;
    soft_seen = 0;
    quiet_cycles = 0;
    quiet_start = 0;
    soft_take_time = 0;
    ready_must_hold = 0;
    strip_done_time = 0;

    irq_quiet_until = -1;
    cfg_chained = 0;
    cfg_now = 0;
    cfg_take_time = 0;
    l2_on = 0;
    l2_checked = 0;

    race_taken = 0;
    race_held = 0;
    race_failed = 0;
    race_strip_count = 0;
    race_error_count = 0;
    race_all_taken = 0;
    race_all_held = 0;
    race_all_failed = 0;
  endtask

  // Assert both resets with quiet inputs, load the case and release the
  // resets at unrelated phases.
  task automatic power_up();
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    $display("[%t] %s: seed %0d, clk_core period %.3f ns", $realtime, test_name, seed, core_period);

    // quiet inputs, both resets asserted
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    l2_w_data = '0;
    l2_w_ctrl = '0;
    ready_mode = READY_ALWAYS;
    input_idle_beat();
    cfg_idle_inputs();
    load_lanes();
    load_case();

    // release the resets
    #20.0;
    core_off_edge();
    rst_core_n = 1'b1;
    #7.0;
    @(posedge clk_cfg);
    #3.7;
    rst_cfg_n = 1'b1;
    while (core_in_reset !== 1'b0 || cfg_in_reset !== 1'b0) @(negedge clk_cfg);
    checks_on = 1;
    progress_cycle = core_cycle;
    print_progress("out of reset");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "registers": run_registers();
      "framing": run_framing();
      "l2": run_l2();
      "frame_end": run_frame_end();
      "short_reset": run_short_reset();
      "edges": run_edges();
      "heights": run_heights();
      "soft_reset": run_soft_reset();
      "soft_recovery": run_soft_recovery();
      "soft_meets": run_soft_meets();
      "enable_race": run_enable_race();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    // no beat may follow the last strip
    ready_mode = READY_ALWAYS;
    core_cycles(300);
    if (current_strip >= 0 || expected_queue.size() != 0) note_error("output of the last strip incomplete");
  endtask

  // main sequence
  initial begin
    string then_name = "";

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    void'($value$plusargs("then=%s", then_name));
    if (then_name != "") $display("[%t] part 1 of 2: %s, then %s", $realtime, test_name, then_name);

    power_up();
    run_test();

    // A second part runs only after the first has passed. It starts from
    // power-up as if it had been started alone.
    if (then_name != "") begin
      if (input_busy) note_error("input stream still busy at the end of the first part");
      $display("[%t] %s: part 1 of 2 ends with strips %0d, lines %0d, pixels compared %0d, mismatches %0d, errors %0d",
               $realtime, test_name, strips_done, lines_done, pixels_compared, mismatches, errors);
      if (errors != 0 || mismatches != 0 || pixels_compared == 0) end_run();
      $display("[%t] part 2 of 2: %s from power-up after %s", $realtime, then_name, test_name);
      test_name = then_name;
      clear_run_state();
      power_up();
      run_test();
    end
    end_run();
  end

endmodule
