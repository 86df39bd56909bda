// Memory wrapper and clock gate bench

`timescale 1ns/1ps

module mlaa_mem_tb;

  logic         clk = 1'b0;
  int           errors = 0;

  logic         color_rd_en = 1'b0;
  logic [5:0]   color_rd_addr = '0;
  logic         color_wr_en = 1'b0;
  logic [5:0]   color_wr_addr = '0;
  logic [255:0] color_wr_data = '0;
  logic [255:0] color_rd_data;
  logic [255:0] color_model [64];

  logic         record_rd_en = 1'b0;
  logic [7:0]   record_rd_addr = '0;
  logic         record_wr_en = 1'b0;
  logic [7:0]   record_wr_addr = '0;
  logic [63:0]  record_wr_data = '0;
  logic [63:0]  record_rd_data;
  logic [63:0]  record_model [256];

  logic         run_rd_en = 1'b0;
  logic [5:0]   run_rd_addr = '0;
  logic         run_wr_en = 1'b0;
  logic [5:0]   run_wr_addr = '0;
  logic [63:0]  run_wr_data = '0;
  logic [63:0]  run_rd_data;
  logic [63:0]  run_model [64];

  logic         mask_wr_en = 1'b0;
  logic [5:0]   mask_wr_addr = '0;
  logic [63:0]  mask_wr_data = '0;
  logic [63:0]  mask_wr_mask = '0;
  logic         mask_rd_en = 1'b0;
  logic [5:0]   mask_rd_addr = '0;
  logic [63:0]  mask_rd_data;

  logic         gate_enable = 1'b0;
  logic         gate_test = 1'b0;
  logic         gated_clk;
  logic [7:0]   free_count = '0;
  logic [7:0]   gated_copy = '0;
  int           gated_edges = 0;

  always #0.476 clk = ~clk;

  mlaa_sram_64x256 u_color (
    .clk     (clk),
    .rd_en   (color_rd_en),
    .rd_addr (color_rd_addr),
    .wr_en   (color_wr_en),
    .wr_addr (color_wr_addr),
    .wr_data (color_wr_data),
    .rd_data (color_rd_data)
  );

  mlaa_sram_256x64 u_record (
    .clk     (clk),
    .rd_en   (record_rd_en),
    .rd_addr (record_rd_addr),
    .wr_en   (record_wr_en),
    .wr_addr (record_wr_addr),
    .wr_data (record_wr_data),
    .rd_data (record_rd_data)
  );

  mlaa_rf_64x64 u_run (
    .clk     (clk),
    .rd_en   (run_rd_en),
    .rd_addr (run_rd_addr),
    .rd_data (run_rd_data),
    .wr_en   (run_wr_en),
    .wr_addr (run_wr_addr),
    .wr_data (run_wr_data)
  );

  fakeregfile_64x64 u_masked (
    .rclk      (clk),
    .ren_in    (mask_rd_en),
    .raddr_in  (mask_rd_addr),
    .rdata_out (mask_rd_data),
    .wclk      (clk),
    .wen_in    (mask_wr_en),
    .waddr_in  (mask_wr_addr),
    .wdata_in  (mask_wr_data),
    .wmask_in  (mask_wr_mask)
  );

  mlaa_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  // A register on the gated clock must take the value from before the edge.
  always @(posedge clk) begin
    free_count <= free_count + 8'd1;
  end

  always @(posedge gated_clk) begin
    gated_copy <= free_count;
    gated_edges++;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 10) begin
        $display("BENCH FAIL at %0t: %s", $realtime, message);
      end
    end
  endtask

  function automatic logic [255:0] random_256();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[part*32 +: 32] = $urandom();
    end
    return word;
  endfunction

  task automatic next_cycle;
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    $display("mem bench: color memory");
    next_cycle();
    for (int pass = 0; pass < 3; pass++) begin
      for (int address = 0; address < 64; address++) begin
        color_model[address] = pass == 0 ? '1 : (pass == 1 ? '0 : random_256());
        color_wr_en = 1'b1;
        color_wr_addr = 6'(address);
        color_wr_data = color_model[address];
        next_cycle();
      end
      color_wr_en = 1'b0;
      for (int address = 0; address < 64; address++) begin
        color_rd_en = 1'b1;
        color_rd_addr = 6'(63 - address);
        next_cycle();
        color_rd_en = 1'b0;
        check(color_rd_data === color_model[63 - address],
              $sformatf("color word %0d read %h", 63 - address, color_rd_data));
      end
    end

    $display("mem bench: edge record memory");
    for (int pass = 0; pass < 3; pass++) begin
      for (int address = 0; address < 256; address++) begin
        record_model[address] = pass == 0 ? '1 : (pass == 1 ? '0 : {$urandom(), $urandom()});
        record_wr_en = 1'b1;
        record_wr_addr = 8'(address);
        record_wr_data = record_model[address];
        next_cycle();
      end
      record_wr_en = 1'b0;
      for (int address = 0; address < 256; address++) begin
        record_rd_en = 1'b1;
        record_rd_addr = 8'(address ^ 'h5A);
        next_cycle();
        record_rd_en = 1'b0;
        check(record_rd_data === record_model[address ^ 'h5A],
              $sformatf("record word %0d read %h", address ^ 'h5A, record_rd_data));
      end
    end

    $display("mem bench: run table, reads beside writes");
    for (int address = 0; address < 64; address++) begin
      run_model[address] = {$urandom(), $urandom()};
      run_wr_en = 1'b1;
      run_wr_addr = 6'(address);
      run_wr_data = run_model[address];
      next_cycle();
    end
    for (int cycle = 0; cycle < 400; cycle++) begin
      logic [5:0] read_address;
      read_address = 6'($urandom_range(63));
      run_rd_en = 1'b1;
      run_rd_addr = read_address;
      run_wr_en = 1'($urandom_range(1));
      run_wr_addr = read_address + 6'($urandom_range(62) + 1);
      run_wr_data = {$urandom(), $urandom()};
      if (run_wr_en) begin
        run_model[run_wr_addr] = run_wr_data;
      end
      next_cycle();
      check(run_rd_data === run_model[read_address],
            $sformatf("run word %0d read %h", read_address, run_rd_data));
    end
    run_rd_en = 1'b0;
    run_wr_en = 1'b0;

    $display("mem bench: register file write mask");
    mask_wr_en = 1'b1;
    mask_wr_addr = 6'd9;
    mask_wr_data = '1;
    mask_wr_mask = '1;
    next_cycle();
    mask_wr_data = '0;
    mask_wr_mask = 64'h0000_FFFF_0000_FFFF;
    next_cycle();
    mask_wr_data = 64'h1234_0000_0000_0000;
    mask_wr_mask = 64'hFFFF_0000_0000_0000;
    next_cycle();
    mask_wr_en = 1'b0;
    mask_rd_en = 1'b1;
    mask_rd_addr = 6'd9;
    next_cycle();
    mask_rd_en = 1'b0;
    check(mask_rd_data === 64'h1234_0000_FFFF_0000, $sformatf("masked word read %h", mask_rd_data));

    $display("mem bench: clock gate");
    next_cycle();
    gated_edges = 0;
    repeat (10) next_cycle();
    check(gated_edges == 0, $sformatf("%0d gated edges while disabled", gated_edges));
    gate_enable = 1'b1;
    next_cycle();
    for (int cycle = 0; cycle < 10; cycle++) begin
      next_cycle();
      check(gated_copy === free_count - 8'd1, "gated register took a value from after the edge");
    end
    check(gated_edges == 11, $sformatf("%0d gated edges in 11 enabled cycles", gated_edges));
    gate_enable = 1'b0;
    #0.3;
    gate_enable = 1'b1;
    #0.1;
    gate_enable = 1'b0;
    gated_edges = 0;
    repeat (5) next_cycle();
    check(gated_edges == 0, "enable pulse while the clock is high let an edge through");
    gate_test = 1'b1;
    repeat (5) next_cycle();
    check(gated_edges == 5, $sformatf("%0d gated edges in 5 test-enabled cycles", gated_edges));
    gate_test = 1'b0;

    if ($test$plusargs("collide")) begin
      $display("mem bench: read and write together, an assertion must fail");
      color_rd_en = 1'b1;
      color_wr_en = 1'b1;
      next_cycle();
      color_rd_en = 1'b0;
      color_wr_en = 1'b0;
      record_rd_en = 1'b1;
      record_wr_en = 1'b1;
      next_cycle();
      record_rd_en = 1'b0;
      record_wr_en = 1'b0;
      run_rd_en = 1'b1;
      run_wr_en = 1'b1;
      run_rd_addr = 6'd3;
      run_wr_addr = 6'd3;
      next_cycle();
      run_rd_en = 1'b0;
      run_wr_en = 1'b0;
      next_cycle();
    end

    if ($test$plusargs("unknown")) begin
      $display("mem bench: accesses at unknown addresses, an assertion must fail");
      color_rd_en = 1'b1;
      color_rd_addr = 6'bx;
      next_cycle();
      color_rd_en = 1'b0;
      color_wr_en = 1'b1;
      color_wr_addr = 6'bx;
      next_cycle();
      color_wr_en = 1'b0;
      record_rd_en = 1'b1;
      record_rd_addr = 8'bx;
      next_cycle();
      record_rd_en = 1'b0;
      run_wr_en = 1'b1;
      run_wr_addr = 6'bx;
      next_cycle();
      run_wr_en = 1'b0;
      next_cycle();
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
