// Settings and status crossings

module mlaa_cdc_bundle (
  // register side
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_rst,
  input  logic        bundle_req,
  input  logic        bundle_restore,
  input  logic        bundle_enable,
  input  logic [7:0]  bundle_threshold,
  input  logic [11:0] bundle_height,
  output logic        bundle_ack,
  input  logic        core_reset_request,
  output logic        cfg_settings_valid,
  output logic        cfg_strip_toggle,
  output logic        cfg_sample_valid,
  output logic        cfg_strip_active,
  output logic [15:0] cfg_error_count,
  output logic        cfg_error_event,

  // core side
  input  logic        clk_core,
  input  logic        core_rst,
  output logic        settings_valid,
  output logic        set_enable,
  output logic [7:0]  set_threshold,
  output logic [11:0] set_height,
  output logic        core_reset_core,
  input  logic        strip_done,
  input  logic        strip_active,
  input  logic        frame_error
);

  logic        cfg_held;
  logic        bundle_req_crossing;
  logic        bundle_req_core;
  logic        bundle_taken;
  logic        bundle_capture;
  logic        bundle_landed;
  logic        set_restore;
  logic        strip_toggle;
  logic [15:0] error_count;
  logic        sample_req;
  logic        sample_ack;
  logic        sample_ack_crossing;
  logic        sample_ack_core;
  logic        sample_req_cfg;
  logic        sample_start;
  logic        sample_capture;
  logic        sample_fresh;
  logic        sample_seen;
  logic        sample_valid;
  logic        sample_active;
  logic [15:0] sample_count;
  logic        received_valid;
  logic        core_reset_crossing;
  logic        received_active;
  logic [15:0] received_count;

  // Hold the register side's requests low towards the core from the fall of rst_cfg_n
  // until cfg_rst ends. At power-up those flops need a few clk_cfg cycles to leave their
  // unknown state, and the core may be out of reset by then.
  assign cfg_held = ~rst_cfg_n | cfg_rst;

  // settings bundle into the core
  assign bundle_req_crossing = bundle_req & ~cfg_held;

  mlaa_sync u_bundle_req_sync (
    .clk (clk_core),
    .d   (bundle_req_crossing),
    .q   (bundle_req_core)
  );

  assign bundle_capture = bundle_req_core & ~bundle_taken;

  // software core reset into the core
  assign core_reset_crossing = core_reset_request & ~cfg_held;

  mlaa_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (core_reset_crossing),
    .q   (core_reset_core)
  );

  // The acknowledge has no reset and always follows the request. Clearing it in a core
  // reset could end a handshake early and let the holding copy change under a capture.
  always_ff @(posedge clk_core) begin
    bundle_taken <= bundle_req_core;
  end

  always_ff @(posedge clk_core) begin
    if (bundle_capture) begin
      set_enable <= bundle_enable;
      set_threshold <= bundle_threshold;
      set_height <= bundle_height;
      set_restore <= bundle_restore;
    end
  end

  always_ff @(posedge clk_core) begin
    bundle_landed <= bundle_capture & ~core_rst;
  end

  // Only a bundle sent after the register side saw the flag clear sets it again. A bundle
  // already in flight at a core reset updates the shadow copy alone, so the flag stays
  // clear until the register side has seen the reset.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      settings_valid <= 1'b0;
    end else if (bundle_landed && set_restore) begin
      settings_valid <= 1'b1;
    end
  end

  mlaa_sync u_bundle_ack_sync (
    .clk (clk_cfg),
    .d   (bundle_taken),
    .q   (bundle_ack)
  );

  mlaa_sync u_settings_valid_sync (
    .clk (clk_cfg),
    .d   (settings_valid),
    .q   (cfg_settings_valid)
  );

  // strip-done toggle, one stage slower than the flag
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      strip_toggle <= 1'b0;
    end else if (strip_done) begin
      strip_toggle <= ~strip_toggle;
    end
  end

  mlaa_sync #(.STAGES(3)) u_strip_toggle_sync (
    .clk (clk_cfg),
    .d   (strip_toggle),
    .q   (cfg_strip_toggle)
  );

  // framing errors, saturating
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      error_count <= '0;
    end else if (frame_error && error_count != 16'hFFFF) begin
      error_count <= error_count + 16'd1;
    end
  end

  // Status samples out of the core, one after another, by a four-phase handshake. The
  // sample is loaded only while request and acknowledge are both low, and it is held from
  // the request until the acknowledge. A core reset neither clears the request nor loads
  // the sample, so a handshake under way finishes with the sample loaded before the reset,
  // and the first sample after it follows.
  // The acknowledge is held low while rst_cfg_n is low, when the register side's flops may
  // still be unknown, and is forced high while cfg_rst holds the register side and
  // rst_cfg_n is high, which gives the request a known value at power-up. A held low
  // acknowledge only delays the core. A forced high one starts no sample, and the register
  // side takes none until cfg_rst ends, by when the dropped request has crossed.
  assign sample_ack_crossing = rst_cfg_n & (sample_ack | cfg_rst);

  mlaa_sync u_sample_ack_sync (
    .clk (clk_core),
    .d   (sample_ack_crossing),
    .q   (sample_ack_core)
  );

  assign sample_start = ~sample_req & ~sample_ack_core & ~core_rst;

  always_ff @(posedge clk_core) begin
    if (sample_start) begin
      sample_req <= 1'b1;
    end else if (sample_ack_core) begin
      sample_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sample_start) begin
      sample_valid <= settings_valid;
      sample_active <= strip_active;
      sample_count <= error_count;
    end
  end

  // status samples into the register side
  mlaa_sync u_sample_req_sync (
    .clk (clk_cfg),
    .d   (sample_req),
    .q   (sample_req_cfg)
  );

  assign sample_capture = sample_req_cfg & ~sample_ack;

  // mirror of the request, for the same reason as the bundle acknowledge
  always_ff @(posedge clk_cfg) begin
    sample_ack <= sample_req_cfg;
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      received_valid <= 1'b0;
      received_active <= 1'b0;
      received_count <= '0;
      sample_fresh <= 1'b0;
    end else begin
      sample_fresh <= sample_capture;
      if (sample_capture) begin
        received_valid <= sample_valid;
        received_active <= sample_active;
        received_count <= sample_count;
      end
    end
  end

  // Compare each sample with the last one. A sample from a core without settings starts
  // a new count, and so does the first sample after a register reset.
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      cfg_error_count <= '0;
      cfg_error_event <= 1'b0;
      sample_seen <= 1'b0;
    end else begin
      cfg_error_event <= 1'b0;
      if (sample_fresh) begin
        cfg_error_count <= received_count;
        cfg_error_event <= sample_seen & received_valid & (received_count != cfg_error_count);
        sample_seen <= 1'b1;
      end
    end
  end

  assign cfg_sample_valid = received_valid;
  assign cfg_strip_active = received_active;

endmodule
