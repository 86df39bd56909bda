// Register block and crossing bench

`timescale 1ns/1ps

module mlaa_regs_tb;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] THRESHOLD = 8'h08;
  localparam logic [7:0] STRIP_HEIGHT = 8'h0C;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] IRQ_STATUS = 8'h14;
  localparam logic [7:0] STRIP_COUNT = 8'h18;
  localparam logic [7:0] ERROR_COUNT = 8'h1C;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        core_rst;
  logic        cfg_rst;
  logic        cfg_port_rst;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic        bundle_req;
  logic        bundle_restore;
  logic        bundle_enable;
  logic [7:0]  bundle_threshold;
  logic [11:0] bundle_height;
  logic        bundle_ack;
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
  logic        strip_done = 1'b0;
  logic        strip_active = 1'b0;
  logic        frame_error = 1'b0;
  logic        core_reset_request;
  logic        core_reset_core;

  int   errors = 0;
  bit   irq_allowed = 1'b0;
  bit   valid_must_hold = 1'b0;
  bit   running = 1'b0;
  int   captures = 0;

  always #0.476 clk_core = ~clk_core;
  always #5 clk_cfg = ~clk_cfg;

  mlaa_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .request  (core_reset_core),
    .rst_out  (core_rst)
  );

  mlaa_reset_sync u_cfg_reset (
    .clk      (clk_cfg),
    .rst_n_in (rst_cfg_n),
    .request  (1'b0),
    .rst_out  (cfg_rst),
    .port_rst (cfg_port_rst)
  );

  mlaa_regs u_regs (
    .clk_cfg          (clk_cfg),
    .cfg_rst          (cfg_rst),
    .port_rst         (cfg_port_rst),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_irq          (cfg_irq),
    .core_reset_request (core_reset_request),
    .bundle_req       (bundle_req),
    .bundle_restore   (bundle_restore),
    .bundle_enable    (bundle_enable),
    .bundle_threshold (bundle_threshold),
    .bundle_height    (bundle_height),
    .bundle_ack       (bundle_ack),
    .settings_valid   (cfg_settings_valid),
    .strip_toggle     (cfg_strip_toggle),
    .sample_valid     (cfg_sample_valid),
    .strip_active     (cfg_strip_active),
    .error_count      (cfg_error_count),
    .error_event      (cfg_error_event)
  );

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
      $display("BENCH FAIL at %0t: %s", $realtime, message);
      errors++;
    end
  endtask

  // watch the register side
  always @(posedge clk_cfg) begin
    if (running) begin
      check(!$isunknown({cfg_ack, cfg_irq, cfg_rdata}), "unknown value on the register port");
      check(!(cfg_irq && !irq_allowed), "interrupt raised");
      check(!(cfg_ack && cfg_rst), "acknowledge during a register reset");
    end
  end

  // watch the core side
  always @(posedge clk_core) begin
    if (valid_must_hold) begin
      check(settings_valid === 1'b1, "core lost its settings");
    end
    if (u_cdc.bundle_capture === 1'b1) begin
      captures++;
    end
  end

  // The core leaves reset first, so no unknown state of the register side may
  // reach it through the crossings.
  always @(posedge clk_core) begin
    if (core_rst === 1'b0) begin
      check(!$isunknown({settings_valid, u_cdc.bundle_req_core, u_cdc.sample_ack_core}),
            "unknown register-side state reached the core");
    end
  end

  // Compare the status sample with the cycle before while its request stays up.
  bit          sample_was_up = 1'b0;
  logic [17:0] sample_before;

  always @(negedge clk_core) begin
    if (sample_was_up && u_cdc.sample_req === 1'b1) begin
      check({u_cdc.sample_valid, u_cdc.sample_active, u_cdc.sample_count} === sample_before,
            "status sample changed during its handshake");
    end
    sample_was_up = u_cdc.sample_req === 1'b1;
    sample_before = {u_cdc.sample_valid, u_cdc.sample_active, u_cdc.sample_count};
  end

  // Register port, one access. Called just after a clk_cfg edge.
  task automatic access(input bit write_access, input logic [7:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    cfg_req = 1'b1;
    cfg_we = write_access;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      #1;
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 50);
    check(cfg_ack === 1'b1, "no acknowledge");
    read_data = cfg_rdata;
    if (write_access) begin
      check(cfg_rdata === 32'd0, "write returned data");
    end
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;
    check(cfg_ack === 1'b0, "acknowledge longer than one cycle");
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s read 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
    #1;
  endtask

  // Poll STATUS until the masked bits match, within a number of reads.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected,
                             input string name);
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      read_register(STATUS, value);
      reads++;
    end while ((value & mask) !== expected && reads < 200);
    check((value & mask) === expected, $sformatf("STATUS never reached %s", name));
  endtask

  task automatic wait_settled;
    wait_status(32'h3, 32'h0, "settled");
  endtask

  task automatic pulse_strip_done;
    @(posedge clk_core);
    #0.1;
    strip_done = 1'b1;
    @(posedge clk_core);
    #0.1;
    strip_done = 1'b0;
  endtask

  task automatic pulse_frame_error;
    @(posedge clk_core);
    #0.1;
    frame_error = 1'b1;
    @(posedge clk_core);
    #0.1;
    frame_error = 1'b0;
  endtask

  task automatic check_shadow(input logic enable, input logic [7:0] threshold,
                              input logic [11:0] height, input string name);
    check(settings_valid === 1'b1, {name, ": settings not valid"});
    check(set_enable === enable && set_threshold === threshold && set_height === height,
          $sformatf("%s: shadow %b/%h/%h, expected %b/%h/%h", name, set_enable, set_threshold,
                    set_height, enable, threshold, height));
  endtask

  // Finish a strip and clear its interrupt, so that the toggle ends up where it was
  // inverted.
  task automatic finish_strip;
    logic [31:0] value;
    int reads;
    irq_allowed = 1'b1;
    pulse_strip_done();
    reads = 0;
    do begin
      read_register(IRQ_STATUS, value);
      reads++;
    end while (value[0] !== 1'b1 && reads < 20);
    check(value[0] === 1'b1, "STRIP_DONE not set");
    write_register(IRQ_STATUS, 32'h1);
    irq_allowed = 1'b0;
  endtask

  task automatic count_error;
    logic [31:0] value;
    int reads;
    irq_allowed = 1'b1;
    pulse_frame_error();
    reads = 0;
    do begin
      read_register(IRQ_STATUS, value);
      reads++;
    end while (value[1] !== 1'b1 && reads < 40);
    check(value[1] === 1'b1, "FRAME_ERROR not set");
    write_register(IRQ_STATUS, 32'h2);
    irq_allowed = 1'b0;
  endtask

  // Pulse the core reset at an offset from a clk_cfg edge and check that the core
  // recovers its settings without an interrupt.
  task automatic core_reset_alone(input real offset, input real width, input string name);
    logic [31:0] value;
    logic [31:0] strips;
    bit seen_reset;
    int reads;
    read_register(STRIP_COUNT, strips);
    @(posedge clk_cfg);
    #(offset);
    $display("regs bench: %s at %0t", name, $realtime);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
    seen_reset = 1'b0;
    reads = 0;
    do begin
      read_register(STATUS, value);
      seen_reset |= value[0];
      reads++;
    end while (!(seen_reset && value[0] === 1'b0) && reads < 200);
    check(seen_reset, {name, ": CORE_RESET never read 1"});
    check(value[0] === 1'b0, {name, ": CORE_RESET stuck"});
    wait_cfg(10);
    expect_register(IRQ_STATUS, 32'h0, {name, " IRQ_STATUS"});
    expect_register(ERROR_COUNT, 32'h0, {name, " ERROR_COUNT"});
    expect_register(STRIP_COUNT, strips, {name, " STRIP_COUNT"});
    expect_register(CONTROL, 32'h7, {name, " CONTROL"});
    check_shadow(1'b1, 8'h2A, 12'h123, name);
  endtask

  int          count;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    // Release the core first and the register block after two clk_cfg edges,
    // the shortest register reset that still clears its logic.
    $display("regs bench: power-up reset, core first");
    #12;
    rst_core_n = 1'b1;
    #5;
    rst_cfg_n = 1'b1;
    wait_cfg(4);
    running = 1'b1;
    wait_settled();
    check_shadow(1'b0, 8'h10, 12'h640, "power-up");

    $display("regs bench: reset values and register accesses");
    expect_register(ID, 32'h4D4C4141, "ID");
    expect_register(CONTROL, 32'h0, "CONTROL");
    expect_register(THRESHOLD, 32'h10, "THRESHOLD");
    expect_register(STRIP_HEIGHT, 32'h640, "STRIP_HEIGHT");
    expect_register(STATUS, 32'h0, "STATUS");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS");
    expect_register(STRIP_COUNT, 32'h0, "STRIP_COUNT");
    expect_register(ERROR_COUNT, 32'h0, "ERROR_COUNT");
    write_register(THRESHOLD, 32'hFFFF_FF2A);
    expect_register(STATUS, 32'h2, "STATUS after a write");
    write_register(STRIP_HEIGHT, 32'hFFFF_F123);
    write_register(CONTROL, 32'hFFFF_FFFF);
    expect_register(THRESHOLD, 32'h2A, "THRESHOLD");
    expect_register(STRIP_HEIGHT, 32'h123, "STRIP_HEIGHT");
    expect_register(CONTROL, 32'h7, "CONTROL");
    write_register(ID, 32'h0);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(STRIP_COUNT, 32'hFFFF_FFFF);
    write_register(8'h20, 32'hFFFF_FFFF);
    expect_register(ID, 32'h4D4C4141, "ID after a write");
    expect_register(STRIP_COUNT, 32'h0, "STRIP_COUNT after a write");
    expect_register(8'h20, 32'h0, "address 0x20");
    expect_register(8'h05, 32'h0, "address 0x05");
    expect_register(8'hFC, 32'h0, "address 0xFC");
    wait_settled();
    check_shadow(1'b1, 8'h2A, 12'h123, "after writes");

    $display("regs bench: back-to-back requests");
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ID;
    count = 0;
    repeat (6) begin
      @(posedge clk_cfg);
      #1;
      count += cfg_ack;
      check(!(cfg_ack && cfg_rdata !== 32'h4D4C4141), "back-to-back read data");
    end
    cfg_req = 1'b0;
    check(count == 3, $sformatf("%0d acknowledges in six cycles, expected 3", count));
    wait_cfg(2);

    $display("regs bench: strip active and strip done");
    strip_active = 1'b1;
    wait_cfg(20);
    expect_register(STATUS, 32'h4, "STATUS while a strip runs");
    strip_active = 1'b0;
    wait_cfg(20);
    expect_register(STATUS, 32'h0, "STATUS after the strip");
    finish_strip();
    expect_register(STRIP_COUNT, 32'h1, "STRIP_COUNT");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    write_register(CONTROL, 32'h5);
    pulse_strip_done();
    wait_cfg(10);
    check(cfg_irq === 1'b0, "interrupt with IRQ_DONE_EN clear");
    expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS with IRQ_DONE_EN clear");
    write_register(IRQ_STATUS, 32'h1);
    write_register(CONTROL, 32'h7);
    finish_strip();
    expect_register(STRIP_COUNT, 32'h3, "STRIP_COUNT");

    $display("regs bench: framing errors");
    count_error();
    count_error();
    expect_register(ERROR_COUNT, 32'h2, "ERROR_COUNT");
    wait_settled();

    $display("regs bench: core reset alone");
    for (int phase = 0; phase < 24; phase++) begin
      finish_strip();
      count_error();
      wait_cfg(phase % 7);
      core_reset_alone(0.3 + 1.25 * (phase % 8), 3.0, $sformatf("3 ns core reset, phase %0d", phase));
    end
    finish_strip();
    core_reset_alone(2.0, 40.0, "40 ns core reset");
    finish_strip();
    core_reset_alone(7.0, 400.0, "400 ns core reset");

    $display("regs bench: core reset while a write is in flight");
    for (int step = 0; step < 60; step++) begin
      finish_strip();
      count_error();
      @(posedge clk_cfg);
      #1;
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = THRESHOLD;
      cfg_wdata = 32'h2A;
      @(posedge clk_cfg);
      #1;
      cfg_req = 1'b0;
      #(step < 20 ? 3.0 + step * 0.3 : (step - 20) * 0.25);
      rst_core_n = 1'b0;
      #(step < 20 ? 0.4 : 3.0);
      rst_core_n = 1'b1;
      wait_cfg(10);
      wait_settled();
      wait_cfg(10);
      expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after a reset during a write");
      expect_register(ERROR_COUNT, 32'h0, "ERROR_COUNT after a reset during a write");
      check_shadow(1'b1, 8'h2A, 12'h123, $sformatf("reset %0d during a write", step));
    end

    $display("regs bench: register reset alone");
    finish_strip();
    count_error();
    strip_active = 1'b1;
    wait_cfg(20);
    count = captures;
    valid_must_hold = 1'b1;
    @(posedge clk_cfg);
    #2;
    rst_cfg_n = 1'b0;
    #3;
    rst_cfg_n = 1'b1;
    wait_cfg(6);
    wait_settled();
    wait_cfg(20);
    check(captures == count + 1, $sformatf("%0d bundles after a register reset", captures - count));
    check_shadow(1'b0, 8'h10, 12'h640, "register reset");
    expect_register(CONTROL, 32'h0, "CONTROL after a register reset");
    expect_register(THRESHOLD, 32'h10, "THRESHOLD after a register reset");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after a register reset");
    expect_register(STRIP_COUNT, 32'h0, "STRIP_COUNT after a register reset");
    expect_register(ERROR_COUNT, 32'h1, "ERROR_COUNT after a register reset");
    expect_register(STATUS, 32'h4, "STATUS after a register reset");
    valid_must_hold = 1'b0;
    strip_active = 1'b0;

    $display("regs bench: register reset during an access");
    @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b0;
    wait_cfg(3);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = THRESHOLD;
    cfg_wdata = 32'h55;
    #30;
    rst_cfg_n = 1'b1;
    do begin
      @(posedge clk_cfg);
      #1;
    end while (cfg_ack !== 1'b1);
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;
    expect_register(THRESHOLD, 32'h55, "THRESHOLD written after a register reset");
    wait_settled();
    check_shadow(1'b0, 8'h55, 12'h640, "write after a register reset");

    $display("regs bench: error count saturates");
    write_register(CONTROL, 32'h7);
    irq_allowed = 1'b1;
    @(posedge clk_core);
    #0.1;
    frame_error = 1'b1;
    repeat (65540) @(posedge clk_core);
    #0.1;
    frame_error = 1'b0;
    wait_cfg(20);
    expect_register(ERROR_COUNT, 32'hFFFF, "ERROR_COUNT at saturation");
    write_register(IRQ_STATUS, 32'h2);
    irq_allowed = 1'b0;
    pulse_frame_error();
    wait_cfg(20);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after an error at saturation");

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
