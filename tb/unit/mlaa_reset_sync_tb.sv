// Reset synchronizer bench

`timescale 1ns/1ps

module mlaa_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic request = 1'b0;
  logic rst_out;
  logic port_rst;

  int errors = 0;
  int cycle = 0;
  bit running = 1'b0;

  always #0.476 clk = ~clk;

  mlaa_reset_sync u_sync (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .request  (request),
    .rst_out  (rst_out),
    .port_rst (port_rst)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("BENCH FAIL at %0t: %s", $realtime, message);
      errors++;
    end
  endtask

  // Reference: two flops with asynchronous clear, then two plain stages that
  // the request enters together.
  logic [1:0] release_model;
  logic       stage_3;
  logic       stage_4;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) release_model <= 2'b00;
    else release_model <= {release_model[0], 1'b1};
  end

  always @(posedge clk) begin
    stage_3 <= !release_model[1] | request;
    stage_4 <= stage_3 | request;
    cycle <= cycle + 1;
  end

  // compare both outputs between edges
  always @(negedge clk) begin
    if (running) begin
      check(!$isunknown({rst_out, port_rst}), "unknown reset output");
      check(rst_out === stage_4, $sformatf("rst_out %b, expected %b", rst_out, stage_4));
      check(port_rst === stage_4, $sformatf("port_rst %b, expected %b", port_rst, stage_4));
    end
  end

  // Drive a request for some cycles from a falling edge, as a flop on clk
  // would, and count the cycles in which each output is high.
  task automatic pulse_request(input int cycles, input int expected);
    int high_out = 0;
    int high_port = 0;
    @(negedge clk);
    request = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      high_out += rst_out;
      high_port += port_rst;
    end
    request = 1'b0;
    repeat (cycles + 6) begin
      @(negedge clk);
      high_out += rst_out;
      high_port += port_rst;
    end
    $display("reset sync bench: %0d-cycle request, rst_out high %0d cycles, port_rst %0d", cycles, high_out,
             high_port);
    check(high_out == expected, $sformatf("%0d-cycle request held rst_out for %0d cycles, expected %0d", cycles,
                                          high_out, expected));
    check(high_port == expected, $sformatf("%0d-cycle request held port_rst for %0d cycles, expected %0d", cycles,
                                           high_port, expected));
  endtask

  // Pull the pin low between edges and count the cycles of reset after the
  // release.
  task automatic pin_reset(input real width);
    int after = 0;
    bit seen = 1'b0;
    @(posedge clk);
    #0.3;
    rst_n_in = 1'b0;
    #(width);
    rst_n_in = 1'b1;
    while (after < 20) begin
      @(posedge clk);
      #0.1;
      after++;
      if (rst_out === 1'b1) seen = 1'b1;
      else if (seen) break;
    end
    check(seen, $sformatf("%.1f ns pin reset never raised rst_out", width));
    $display("reset sync bench: %.1f ns pin reset, rst_out falls %0d edges after the release", width, after);
    check(after == 4, $sformatf("rst_out fell %0d edges after the pin release, expected 4", after));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-up with the pin low
    $display("reset sync bench: power-up");
    repeat (3) @(posedge clk);
    #0.2;
    running = 1'b1;
    check(rst_out === 1'b1 && port_rst === 1'b1, "outputs low with the pin low");
    rst_n_in = 1'b1;
    repeat (6) @(posedge clk);
    #0.2;
    check(rst_out === 1'b0 && port_rst === 1'b0, "outputs high after the pin release");

    // request low throughout
    $display("reset sync bench: no request");
    repeat (100) begin
      @(negedge clk);
      check(rst_out === 1'b0 && port_rst === 1'b0, "reset output high with no request");
    end

    // requests of N cycles hold both outputs for N + 1
    $display("reset sync bench: requests");
    pulse_request(1, 2);
    pulse_request(2, 3);
    pulse_request(3, 4);
    pulse_request(21, 22);
    repeat (3) pulse_request(1, 2);

    // pin resets as before, short and long
    $display("reset sync bench: pin resets");
    pin_reset(0.2);
    pin_reset(3.0);
    pin_reset(20.0);

    // a request while the pin is low and one that outlasts the pin
    $display("reset sync bench: request with the pin low");
    @(negedge clk);
    rst_n_in = 1'b0;
    request = 1'b1;
    repeat (2) @(negedge clk);
    rst_n_in = 1'b1;
    repeat (8) @(negedge clk);
    request = 1'b0;
    repeat (10) @(negedge clk);
    check(rst_out === 1'b0 && port_rst === 1'b0, "reset output high after the pin and the request");

    running = 1'b0;
    $display("reset sync bench: %0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
