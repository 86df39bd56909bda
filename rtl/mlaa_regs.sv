// Register block

module mlaa_regs (
  input  logic        clk_cfg,
  input  logic        cfg_rst,
  input  logic        port_rst,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  // software core reset
  output logic        core_reset_request,

  // settings bundle
  output logic        bundle_req,
  output logic        bundle_restore,
  output logic        bundle_enable,
  output logic [7:0]  bundle_threshold,
  output logic [11:0] bundle_height,
  input  logic        bundle_ack,

  // core status
  input  logic        settings_valid,
  input  logic        strip_toggle,
  input  logic        sample_valid,
  input  logic        strip_active,
  input  logic [15:0] error_count,
  input  logic        error_event
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_STRIP_HEIGHT = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h14;
  localparam logic [7:0] ADDR_STRIP_COUNT = 8'h18;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_CORE_RESET = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h4D4C4141;
  localparam logic [7:0] THRESHOLD_RESET = 8'h10;
  localparam logic [11:0] STRIP_HEIGHT_RESET = 12'h640;

  // Settings-valid must read set for this many cycles before strip done is compared.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic        ack_reg;
  logic [31:0] rdata_reg;
  logic        take;
  logic        write;
  logic        write_setting;
  logic [31:0] read_value;
  logic        control_enable;
  logic        irq_done_enable;
  logic        irq_error_enable;
  logic [7:0]  threshold;
  logic [11:0] strip_height;
  logic        settings_dirty;
  logic        settings_pending;
  logic        restore_due;
  logic        bundle_start;
  logic [2:0]  settle;
  logic        strip_mask;
  logic        last_toggle;
  logic        strip_event;
  logic        irq_strip_done;
  logic        irq_frame_error;
  logic [15:0] strip_count;
  logic        core_reset_write;
  logic        core_reset_hold;
  logic        core_reset_pending;

  // register port
  assign take = cfg_req & ~cfg_ack & ~cfg_rst;
  assign write = take & cfg_we;
  assign write_setting = write & (cfg_addr == ADDR_CONTROL || cfg_addr == ADDR_THRESHOLD
                                  || cfg_addr == ADDR_STRIP_HEIGHT);

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {29'd0, irq_error_enable, irq_done_enable, control_enable};
      ADDR_THRESHOLD:    read_value = {24'd0, threshold};
      ADDR_STRIP_HEIGHT: read_value = {20'd0, strip_height};
      ADDR_STATUS:       read_value = {29'd0, strip_active & settings_valid & ~core_reset_pending,
                                       settings_pending, ~settings_valid | core_reset_pending};
      ADDR_IRQ_STATUS:   read_value = {30'd0, irq_frame_error, irq_strip_done};
      ADDR_STRIP_COUNT:  read_value = {16'd0, strip_count};
      ADDR_ERROR_COUNT:  read_value = {16'd0, error_count};
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      ack_reg <= 1'b0;
      rdata_reg <= '0;
    end else begin
      ack_reg <= take;
      rdata_reg <= (take && !cfg_we) ? read_value : '0;
    end
  end

  assign cfg_ack = ack_reg & ~port_rst;
  assign cfg_rdata = rdata_reg;

  // settings registers
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      control_enable <= 1'b0;
      irq_done_enable <= 1'b0;
      irq_error_enable <= 1'b0;
      threshold <= THRESHOLD_RESET;
      strip_height <= STRIP_HEIGHT_RESET;
    end else if (write) begin
      case (cfg_addr)
        ADDR_CONTROL: begin
          control_enable <= cfg_wdata[0];
          irq_done_enable <= cfg_wdata[1];
          irq_error_enable <= cfg_wdata[2];
        end
        ADDR_THRESHOLD:    threshold <= cfg_wdata[7:0];
        ADDR_STRIP_HEIGHT: strip_height <= cfg_wdata[11:0];
        default:           ;
      endcase
    end
  end

  // bundle send
  // A resend waits until a status sample also shows the core without settings, so that
  // the error count has restarted before the flag can be set again.
  assign restore_due = ~settings_valid & ~sample_valid;
  assign bundle_start = ~bundle_req & ~bundle_ack & (settings_dirty | restore_due) & ~cfg_rst;

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      bundle_req <= 1'b0;
    end else if (bundle_start) begin
      bundle_req <= 1'b1;
    end else if (bundle_ack) begin
      bundle_req <= 1'b0;
    end
  end

  // The holding copy has no reset because it may change only between handshakes.
  always_ff @(posedge clk_cfg) begin
    if (bundle_start) begin
      bundle_enable <= control_enable;
      bundle_threshold <= threshold;
      bundle_height <= strip_height;
      bundle_restore <= restore_due;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      settings_dirty <= 1'b1;
    end else if (write_setting) begin
      settings_dirty <= 1'b1;
    end else if (bundle_start) begin
      settings_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      settings_pending <= 1'b1;
    end else if (write_setting) begin
      settings_pending <= 1'b1;
    end else if (bundle_req && bundle_ack && !settings_dirty) begin
      settings_pending <= 1'b0;
    end
  end

  // software core reset
  assign core_reset_write = write & (cfg_addr == ADDR_CORE_RESET) & cfg_wdata[0];

  // Hold the request for two cycles, so that the core side sees it on many of its edges.
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      core_reset_request <= 1'b0;
      core_reset_hold <= 1'b0;
    end else if (core_reset_write) begin
      core_reset_request <= 1'b1;
      core_reset_hold <= 1'b1;
    end else if (core_reset_hold) begin
      core_reset_hold <= 1'b0;
    end else begin
      core_reset_request <= 1'b0;
    end
  end

  // The synchronized settings-valid flag shows the reset only some cycles after the
  // write, so a pending flag covers STATUS until the flag has been seen clear.
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      core_reset_pending <= 1'b0;
    end else if (core_reset_write) begin
      core_reset_pending <= 1'b1;
    end else if (!core_reset_request && !settings_valid) begin
      core_reset_pending <= 1'b0;
    end
  end

  // strip done, masked while the core has no settings and for a few cycles after
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst || !settings_valid) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    last_toggle <= strip_toggle;
  end

  assign strip_mask = ~settings_valid | (settle != 3'd0);
  assign strip_event = ~strip_mask & (strip_toggle ^ last_toggle);

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      strip_count <= '0;
    end else if (strip_event) begin
      strip_count <= strip_count + 16'd1;
    end
  end

  // interrupt status, write 1 to clear
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      irq_strip_done <= 1'b0;
      irq_frame_error <= 1'b0;
    end else begin
      if (strip_event) begin
        irq_strip_done <= 1'b1;
      end else if (write && cfg_addr == ADDR_IRQ_STATUS && cfg_wdata[0]) begin
        irq_strip_done <= 1'b0;
      end
      if (error_event) begin
        irq_frame_error <= 1'b1;
      end else if (write && cfg_addr == ADDR_IRQ_STATUS && cfg_wdata[1]) begin
        irq_frame_error <= 1'b0;
      end
    end
  end

  assign cfg_irq = (irq_strip_done & irq_done_enable) | (irq_frame_error & irq_error_enable);

endmodule
