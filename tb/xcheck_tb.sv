// Unknown control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  // clock half periods in ns
  localparam real CORE_HALF = 0.476;
  localparam real L2_HALF = 0.5;
  localparam real CFG_HALF = 5.0;

  // Checking starts this many cycles of each output's own clock after the
  // resets are asserted: two flops with asynchronous clear, two plain flops,
  // the output register and three cycles of margin.
  localparam int SETTLE_CYCLES = 8;

  localparam int RESET_CFG_CYCLES = 20;
  localparam int IDLE_CORE_CYCLES = 600;
  localparam int AFTER_CORE_CYCLES = 600;
  localparam int ACK_LIMIT = 16;
  localparam int SHOWN_EVENTS = 10;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h14;
  localparam logic [7:0] ADDR_CORE_RESET = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_4141;

  logic clk_core = 1'b0;
  logic clk_l2 = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n;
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

  gourdon_mlaa dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(L2_HALF) clk_l2 = ~clk_l2;
  always #(CFG_HALF) clk_cfg = ~clk_cfg;

  // Cycle counts since the resets were asserted
  int core_cycle = 0;
  int cfg_cycle = 0;
  int core_checked = 0;
  int cfg_checked = 0;
  int unknown_events = 0;
  int errors = 0;
  bit checking = 1'b0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_cfg) cfg_cycle <= cfg_cycle + 1;

  function automatic void report_unknown(string name, int cycle, string clock);
    unknown_events++;
    if (unknown_events <= SHOWN_EVENTS) begin
      $display("xcheck: %s is unknown at %s cycle %0d (%0t)", name, clock, cycle, $realtime);
    end
  endfunction

  // check the core outputs between edges
  always @(negedge clk_core) begin
    if (checking && core_cycle >= SETTLE_CYCLES) begin
      core_checked++;
      if ($isunknown(pix_in_tready)) report_unknown("pix_in_tready", core_cycle, "clk_core");
      if ($isunknown(pix_out_tvalid)) report_unknown("pix_out_tvalid", core_cycle, "clk_core");
      if ($isunknown(pix_out_tlast)) report_unknown("pix_out_tlast", core_cycle, "clk_core");
      if ($isunknown(pix_out_tuser)) report_unknown("pix_out_tuser", core_cycle, "clk_core");
    end
  end

  // check the register port outputs between edges
  always @(negedge clk_cfg) begin
    if (checking && cfg_cycle >= SETTLE_CYCLES) begin
      cfg_checked++;
      if ($isunknown(cfg_ack)) report_unknown("cfg_ack", cfg_cycle, "clk_cfg");
      if ($isunknown(cfg_irq)) report_unknown("cfg_irq", cfg_cycle, "clk_cfg");
    end
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      #0.1;
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_LIMIT);
    read_data = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      $display("xcheck: no acknowledge for address 0x%02h within %0d cycles", address, ACK_LIMIT);
      errors++;
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    $display("xcheck: %s 0x%02h data 0x%08h after %0d cycles", write ? "write" : "read ", address,
             write ? data : read_data, waited);
  endtask

  initial begin
    logic [31:0] data;

    // hold both resets from the first edge
    $timeformat(-9, 3, " ns", 0);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pix_in_tdata = '0;
    pix_in_tvalid = 1'b0;
    pix_in_tlast = 1'b0;
    pix_in_tuser = 1'b0;
    pix_out_tready = 1'b1;
    l2_w_data = '0;
    l2_w_ctrl = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    checking = 1'b1;
    $display("xcheck: resets asserted, outputs checked from cycle %0d of each clock", SETTLE_CYCLES);

    // release the resets
    repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("xcheck: resets released at clk_core cycle %0d, clk_cfg cycle %0d", core_cycle, cfg_cycle);

    // stay idle
    repeat (IDLE_CORE_CYCLES) @(posedge clk_core);
    $display("xcheck: idle until clk_core cycle %0d", core_cycle);

    // access the registers
    access(1'b0, ADDR_ID, '0, data);
    if (data !== ID_VALUE) begin
      $display("xcheck: ID reads 0x%08h, 0x%08h expected", data, ID_VALUE);
      errors++;
    end
    access(1'b1, ADDR_THRESHOLD, 32'h20, data);
    access(1'b1, ADDR_CONTROL, 32'h7, data);
    access(1'b0, ADDR_CONTROL, '0, data);
    if (data !== 32'h7) begin
      $display("xcheck: CONTROL reads 0x%08h, 0x00000007 expected", data);
      errors++;
    end
    access(1'b0, ADDR_STATUS, '0, data);
    access(1'b1, ADDR_IRQ_STATUS, 32'h3, data);
    access(1'b0, ADDR_IRQ_STATUS, '0, data);

    // let the settings reach the core
    repeat (AFTER_CORE_CYCLES) @(posedge clk_core);
    access(1'b0, ADDR_STATUS, '0, data);
    $display("xcheck: pix_in_tready is %b with the engine enabled", pix_in_tready);

    // software reset through the register port
    access(1'b1, ADDR_CORE_RESET, 32'h1, data);
    access(1'b0, ADDR_STATUS, '0, data);
    if (data[0] !== 1'b1) begin
      $display("xcheck: STATUS reads 0x%08h after the CORE_RESET write, CORE_RESET 1 expected", data);
      errors++;
    end

    // let the settings reach the core again
    repeat (AFTER_CORE_CYCLES) @(posedge clk_core);
    access(1'b0, ADDR_STATUS, '0, data);
    if (data[0] !== 1'b0) begin
      $display("xcheck: STATUS reads 0x%08h after the software reset, CORE_RESET 0 expected", data);
      errors++;
    end
    $display("xcheck: pix_in_tready is %b after the software reset", pix_in_tready);

    checking = 1'b0;
    $display("xcheck: %0d clk_core and %0d clk_cfg cycles checked, %0d unknown values, %0d other errors",
             core_checked, cfg_checked, unknown_events, errors);
    if (unknown_events == 0 && errors == 0 && core_checked > 0 && cfg_checked > 0) begin
      $display("xcheck: PASS");
    end else begin
      $error("xcheck: FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $error("xcheck: FAIL, the run did not end");
    $finish;
  end

endmodule
