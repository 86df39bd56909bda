// Gated memory bench

`timescale 1ns/1ps

module mlaa_gated_mem_tb;

  localparam int CYCLES = 5000;
  localparam int BANK = 0;
  localparam int RECORD = 1;
  localparam int RUN = 2;
  localparam int PINS = 8;
  localparam int PORTS = 6;
  localparam int PRINT_LIMIT = 5;

  typedef struct {
    bit           read;
    bit           write;
    int           read_address;
    int           write_address;
    logic [255:0] data;
  } access_t;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic test_en = 1'b0;

  always #0.476 clk = ~clk;

  // color bank ports
  logic         bank_next = 1'b0;
  logic         bank_rd_en = 1'b0;
  logic [5:0]   bank_rd_addr = '0;
  logic         bank_wr_en = 1'b0;
  logic [5:0]   bank_wr_addr = '0;
  logic [255:0] bank_wr_data = '0;
  logic [255:0] bank_rd_data [2];

  // edge record ports
  logic         record_next = 1'b0;
  logic         record_rd_en = 1'b0;
  logic [7:0]   record_rd_addr = '0;
  logic         record_wr_en = 1'b0;
  logic [7:0]   record_wr_addr = '0;
  logic [63:0]  record_wr_data = '0;
  logic [63:0]  record_rd_data [2];

  // run table ports
  logic         run_read_next = 1'b0;
  logic         run_write_next = 1'b0;
  logic         run_rd_en = 1'b0;
  logic [5:0]   run_rd_addr = '0;
  logic         run_wr_en = 1'b0;
  logic [5:0]   run_wr_addr = '0;
  logic [63:0]  run_wr_data = '0;
  logic [63:0]  run_rd_data [2];

  // AHEAD at 1 and at 0 for each memory
  mlaa_gated_sram_64x256 #(.AHEAD(1'b1)) u_bank_1 (
    .clk (clk), .core_rst (core_rst), .test_en (test_en), .access_next (bank_next),
    .rd_en (bank_rd_en), .rd_addr (bank_rd_addr), .wr_en (bank_wr_en), .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data), .rd_data (bank_rd_data[1])
  );

  mlaa_gated_sram_64x256 #(.AHEAD(1'b0)) u_bank_0 (
    .clk (clk), .core_rst (core_rst), .test_en (test_en), .access_next (1'b0),
    .rd_en (bank_rd_en), .rd_addr (bank_rd_addr), .wr_en (bank_wr_en), .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data), .rd_data (bank_rd_data[0])
  );

  mlaa_gated_sram_256x64 #(.AHEAD(1'b1)) u_record_1 (
    .clk (clk), .core_rst (core_rst), .test_en (test_en), .access_next (record_next),
    .rd_en (record_rd_en), .rd_addr (record_rd_addr), .wr_en (record_wr_en), .wr_addr (record_wr_addr),
    .wr_data (record_wr_data), .rd_data (record_rd_data[1])
  );

  mlaa_gated_sram_256x64 #(.AHEAD(1'b0)) u_record_0 (
    .clk (clk), .core_rst (core_rst), .test_en (test_en), .access_next (1'b0),
    .rd_en (record_rd_en), .rd_addr (record_rd_addr), .wr_en (record_wr_en), .wr_addr (record_wr_addr),
    .wr_data (record_wr_data), .rd_data (record_rd_data[0])
  );

  mlaa_gated_rf_64x64 #(.AHEAD(1'b1)) u_run_1 (
    .clk (clk), .core_rst (core_rst), .test_en (test_en),
    .read_next (run_read_next), .write_next (run_write_next),
    .rd_en (run_rd_en), .rd_addr (run_rd_addr), .rd_data (run_rd_data[1]),
    .wr_en (run_wr_en), .wr_addr (run_wr_addr), .wr_data (run_wr_data)
  );

  mlaa_gated_rf_64x64 #(.AHEAD(1'b0)) u_run_0 (
    .clk (clk), .core_rst (core_rst), .test_en (test_en),
    .read_next (1'b0), .write_next (1'b0),
    .rd_en (run_rd_en), .rd_addr (run_rd_addr), .rd_data (run_rd_data[0]),
    .wr_en (run_wr_en), .wr_addr (run_wr_addr), .wr_data (run_wr_data)
  );

  // macro clock pins and read ports
  string pin_name [PINS] = '{
    "bank (AHEAD 1) gate", "bank (AHEAD 0) gate",
    "record (AHEAD 1) gate", "record (AHEAD 0) gate",
    "run table (AHEAD 1) read gate", "run table (AHEAD 1) write gate",
    "run table (AHEAD 0) read gate", "run table (AHEAD 0) write gate"
  };
  string port_name [PORTS] = '{
    "bank (AHEAD 1)", "bank (AHEAD 0)", "record (AHEAD 1)", "record (AHEAD 0)",
    "run table (AHEAD 1)", "run table (AHEAD 0)"
  };
  logic [PINS-1:0] macro_clock;
  int              edges [PINS];
  int              unknown_edges [PINS];

  assign macro_clock = {u_run_0.write_clk, u_run_0.read_clk, u_run_1.write_clk, u_run_1.read_clk,
                        u_record_0.gated_clk, u_record_1.gated_clk, u_bank_0.gated_clk, u_bank_1.gated_clk};

  // Count the rising edges at every macro clock pin. An edge to X is counted
  // apart, so an unknown gate never passes for an open one.
  for (genvar pin = 0; pin < PINS; pin++) begin : count
    always @(posedge macro_clock[pin]) begin
      if (macro_clock[pin] === 1'b1) begin
        edges[pin]++;
      end else begin
        unknown_edges[pin]++;
      end
    end
  end

  // failures, a few printed of each kind
  typedef enum int {EDGE_MISSED, EDGE_IDLE, EDGE_RESET, EDGE_TEST, EDGE_EXTRA, EDGE_UNKNOWN,
                    READ_DATA, HOLD_DATA, COVERAGE, KINDS} failure_t;
  int errors = 0;
  int failures [KINDS];

  task automatic fail(input failure_t kind, input string message);
    errors++;
    failures[kind]++;
    if (failures[kind] <= PRINT_LIMIT) begin
      $display("BENCH FAIL at %0t: %s", $realtime, message);
    end
  endtask

  // schedule state, this cycle's accesses and the next cycle's
  access_t      now [3];
  access_t      next [3];
  bit           reset_now = 1'b1;
  bit           reset_next;
  bit           test_now = 1'b0;
  bit           test_next;
  int           reset_left = 3;
  int           test_left = 0;
  bit           busy [4];
  int           run_left [4];

  logic [255:0] model [3][256];
  bit           written [3][256];
  int           written_count [3];
  int           depth [3] = '{64, 256, 64};

  logic [255:0] expected [3];
  bit           expect_edge [PINS];
  logic [255:0] held [PORTS];
  bit           held_known [PORTS];

  // coverage
  int reads = 0;
  int writes = 0;
  int together = 0;
  int back_to_back = 0;
  int idle_runs = 0;
  int reset_cycles = 0;
  int reset_periods = 0;
  int test_cycles = 0;
  int test_periods = 0;
  int test_accesses = 0;
  int reset_accesses = 0;
  int after_reset = 0;

  function automatic logic [255:0] random_word(input int kind);
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[part*32 +: 32] = $urandom();
    end
    return kind == BANK ? word : {192'b0, word[63:0]};
  endfunction

  // Alternate idle runs and bursts on a stream, now and then a long idle run
  function automatic bit stream_step(input int stream);
    if (run_left[stream] == 0) begin
      busy[stream] = !busy[stream];
      if (busy[stream]) begin
        run_left[stream] = $urandom_range(12, 1);
      end else begin
        run_left[stream] = $urandom_range(7) == 0 ? $urandom_range(30, 10) : $urandom_range(6, 1);
      end
    end
    run_left[stream]--;
    return busy[stream];
  endfunction

  function automatic int written_address(input int kind);
    int address;
    do begin
      address = $urandom_range(depth[kind] - 1);
    end while (!written[kind][address]);
    return address;
  endfunction

  // Plan one cycle's accesses of a memory. Most reset cycles stay idle, so
  // the core-reset term alone must open the gate.
  function automatic access_t plan(input int kind, input bit in_reset);
    access_t access = '{default: '0};
    bit read_burst;
    bit write_burst;

    if (kind == RUN) begin
      read_burst = stream_step(2);
      write_burst = stream_step(3);
    end else begin
      read_burst = stream_step(kind);
      write_burst = read_burst;
    end
    if (in_reset && $urandom_range(7) != 0) begin
      return access;
    end

    access.data = random_word(kind);
    access.write_address = $urandom_range(depth[kind] - 1);
    if (kind == RUN) begin
      access.read = read_burst && written_count[kind] > 0;
      access.write = write_burst;
    end else if (read_burst) begin
      access.read = written_count[kind] > 0 && $urandom_range(99) < 55;
      access.write = !access.read;
    end
    if (access.read) begin
      access.read_address = written_address(kind);
    end

    // The register file cannot read the word written on the same edge.
    if (access.read && access.write && access.read_address == access.write_address) begin
      access.write_address = (access.read_address + $urandom_range(depth[kind] - 1, 1)) % depth[kind];
    end
    return access;
  endfunction

  // Plan the next cycle's reset and test periods, then its accesses
  task automatic plan_next;
    if (reset_left > 0) begin
      reset_left--;
      reset_next = 1'b1;
    end else if ($urandom_range(149) == 0) begin
      reset_left = $urandom_range(5);
      reset_next = 1'b1;
    end else begin
      reset_next = 1'b0;
    end
    if (test_left > 0) begin
      test_left--;
      test_next = 1'b1;
    end else if ($urandom_range(149) == 0) begin
      test_left = $urandom_range(11);
      test_next = 1'b1;
    end else begin
      test_next = 1'b0;
    end
    for (int kind = 0; kind < 3; kind++) begin
      next[kind] = plan(kind, reset_next);
    end
  endtask

  // Drive this cycle's accesses with the next cycle's on the next-cycle inputs
  task automatic drive;
    core_rst = reset_now;
    test_en = test_now;

    bank_rd_en = now[BANK].read;
    bank_rd_addr = 6'(now[BANK].read_address);
    bank_wr_en = now[BANK].write;
    bank_wr_addr = 6'(now[BANK].write_address);
    bank_wr_data = now[BANK].data;
    bank_next = next[BANK].read | next[BANK].write;

    record_rd_en = now[RECORD].read;
    record_rd_addr = 8'(now[RECORD].read_address);
    record_wr_en = now[RECORD].write;
    record_wr_addr = 8'(now[RECORD].write_address);
    record_wr_data = now[RECORD].data[63:0];
    record_next = next[RECORD].read | next[RECORD].write;

    run_rd_en = now[RUN].read;
    run_rd_addr = 6'(now[RUN].read_address);
    run_wr_en = now[RUN].write;
    run_wr_addr = 6'(now[RUN].write_address);
    run_wr_data = now[RUN].data[63:0];
    run_read_next = next[RUN].read;
    run_write_next = next[RUN].write;
  endtask

  // Update the reference memories and note what the cycle must show
  task automatic expect_cycle;
    bit gate_forced;

    gate_forced = reset_now || test_now;
    for (int kind = 0; kind < 3; kind++) begin
      if (now[kind].read) begin
        expected[kind] = model[kind][now[kind].read_address];
        reads++;
      end
      if (now[kind].write) begin
        model[kind][now[kind].write_address] = now[kind].data;
        if (!written[kind][now[kind].write_address]) begin
          written_count[kind]++;
        end
        written[kind][now[kind].write_address] = 1'b1;
        writes++;
      end
      if (test_now && (now[kind].read || now[kind].write)) begin
        test_accesses++;
      end
      if (reset_now && (now[kind].read || now[kind].write)) begin
        reset_accesses++;
      end
    end
    if (now[RUN].read && now[RUN].write) begin
      together++;
    end

    for (int pin = 0; pin < 4; pin++) begin
      expect_edge[pin] = now[pin / 2].read || now[pin / 2].write || gate_forced;
    end
    expect_edge[4] = now[RUN].read || gate_forced;
    expect_edge[5] = now[RUN].write || gate_forced;
    expect_edge[6] = expect_edge[4];
    expect_edge[7] = expect_edge[5];
  endtask

  function automatic logic [255:0] read_data(input int port);
    case (port)
      0:       return bank_rd_data[1];
      1:       return bank_rd_data[0];
      2:       return {192'b0, record_rd_data[1]};
      3:       return {192'b0, record_rd_data[0]};
      4:       return {192'b0, run_rd_data[1]};
      default: return {192'b0, run_rd_data[0]};
    endcase
  endfunction

  function automatic string hex(input int kind, input logic [255:0] word);
    return kind == BANK ? $sformatf("%h", word) : $sformatf("%h", word[63:0]);
  endfunction

  // Check the edges of the cycle just ended, then the read data
  task automatic check_cycle(input int cycle);
    for (int pin = 0; pin < PINS; pin++) begin
      if (unknown_edges[pin] != 0) begin
        fail(EDGE_UNKNOWN, $sformatf("%s clock unknown in cycle %0d", pin_name[pin], cycle));
      end else if (expect_edge[pin] && edges[pin] == 0) begin
        if (reset_now) begin
          fail(EDGE_RESET, $sformatf("%s closed in a reset cycle (cycle %0d)", pin_name[pin], cycle));
        end else if (test_now) begin
          fail(EDGE_TEST, $sformatf("%s closed in a test cycle (cycle %0d)", pin_name[pin], cycle));
        end else begin
          fail(EDGE_MISSED, $sformatf("%s missed an access (cycle %0d)", pin_name[pin], cycle));
        end
      end else if (!expect_edge[pin] && edges[pin] != 0) begin
        fail(EDGE_IDLE, $sformatf("%s open in an idle cycle (cycle %0d)", pin_name[pin], cycle));
      end else if (edges[pin] > 1) begin
        fail(EDGE_EXTRA, $sformatf("%s passed %0d edges in cycle %0d", pin_name[pin], edges[pin], cycle));
      end
      edges[pin] = 0;
      unknown_edges[pin] = 0;
    end

    // A read's data is due now. Without an edge the output must hold.
    for (int port = 0; port < PORTS; port++) begin
      int kind;
      int read_pin;
      logic [255:0] data;

      kind = port / 2;
      read_pin = port < 4 ? port : (port == 4 ? 4 : 6);
      data = read_data(port);
      if (now[kind].read) begin
        if (data !== expected[kind]) begin
          fail(READ_DATA, $sformatf("%s read of word %0d returned %s, expected %s (cycle %0d)",
                                    port_name[port], now[kind].read_address, hex(kind, data),
                                    hex(kind, expected[kind]), cycle));
        end
        held[port] = data;
        held_known[port] = 1'b1;
      end else if (expect_edge[read_pin]) begin
        held_known[port] = 1'b0;
      end else if (held_known[port] && data !== held[port]) begin
        fail(HOLD_DATA, $sformatf("%s read data changed in a cycle without an edge (cycle %0d)",
                                  port_name[port], cycle));
      end
    end
  endtask

  task automatic count_cycle(input int cycle, input access_t previous [3], input bit reset_before);
    for (int kind = 0; kind < 3; kind++) begin
      bit active;
      bit active_previous;

      active = now[kind].read || now[kind].write;
      active_previous = previous[kind].read || previous[kind].write;
      if (active && active_previous) begin
        back_to_back++;
      end
      if (!active && active_previous && !reset_now) begin
        idle_runs++;
      end
      if (active && reset_before) begin
        after_reset++;
      end
    end
    if (reset_now) begin
      reset_cycles++;
      if (!reset_before) begin
        reset_periods++;
      end
    end
    if (test_now) begin
      test_cycles++;
    end
  endtask

  task automatic require(input int count, input string what);
    if (count == 0) begin
      fail(COVERAGE, $sformatf("no %s in %0d cycles", what, CYCLES));
    end
  endtask

  initial begin
    access_t previous [3];
    bit reset_before;
    bit test_before;

    $timeformat(-9, 1, " ns", 0);
    for (int kind = 0; kind < 3; kind++) begin
      now[kind] = '{default: '0};
    end

    // power up in reset
    $display("gated mem bench: %0d cycles of random accesses, reset and test periods", CYCLES);
    plan_next();
    previous = now;
    reset_before = 1'b0;
    test_before = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive();
      expect_cycle();
      count_cycle(cycle, previous, reset_before);
      if (test_now && !test_before) begin
        test_periods++;
      end

      @(posedge clk);
      #0.1;
      check_cycle(cycle);

      previous = now;
      reset_before = reset_now;
      test_before = test_now;
      now = next;
      reset_now = reset_next;
      test_now = test_next;
      plan_next();

      if ((cycle + 1) % 500 == 0) begin
        $display("gated mem bench: cycle %0d, %0d reads, %0d writes, %0d reset and %0d test cycles, %0d errors",
                 cycle + 1, reads, writes, reset_cycles, test_cycles, errors);
      end
    end

    // schedule coverage
    $display("gated mem bench: %0d back-to-back, %0d idle runs, %0d run-table read and write together",
             back_to_back, idle_runs, together);
    $display("gated mem bench: %0d reset periods, %0d test periods, %0d accesses in reset, %0d in test, %0d right after reset",
             reset_periods, test_periods, reset_accesses, test_accesses, after_reset);
    require(back_to_back, "back-to-back accesses");
    require(idle_runs, "idle runs");
    require(together, "run-table read and write together");
    require(reset_periods - 1, "reset period after power-up");
    require(test_periods, "test period");
    require(test_accesses, "access in a test cycle");
    require(reset_accesses, "access in a reset cycle");
    require(after_reset, "access right after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
