// Luma unit testbench

module mlaa_luma_tb #(
  parameter int N = mlaa_pkg::LANES
);

  localparam int LATENCY = mlaa_pkg::LUMA_LAT;
  localparam int COMBINATIONS = 1 << 24;
  localparam int RANDOM_CYCLES = 200000;

  logic            clk;
  logic            core_rst;
  logic            test_en;
  logic            in_valid;
  logic [N*32-1:0] in_pixels;
  logic            out_valid;
  logic [N*8-1:0]  out_luma;

  logic            model_valid [LATENCY];
  logic [N*8-1:0]  model_luma [LATENCY];
  logic            checking;
  int              errors;
  int              checked;

  mlaa_luma #(.N(N)) dut (
    .clk       (clk),
    .core_rst  (core_rst),
    .test_en   (test_en),
    .in_valid  (in_valid),
    .in_pixels (in_pixels),
    .out_valid (out_valid),
    .out_luma  (out_luma)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [7:0] expected_luma(input logic [23:0] pixel);
    int red;
    int green;
    int blue;
    red = int'(pixel[7:0]);
    green = int'(pixel[15:8]);
    blue = int'(pixel[23:16]);
    return 8'((77 * red + 150 * green + 29 * blue + 128) / 256);
  endfunction

  // Check the outputs, apply one cycle of inputs and advance the model to
  // the state after the next rising edge.
  task automatic step(input logic valid, input logic reset, input logic [N*32-1:0] pixels);
    logic [N*8-1:0] luma;
    @(negedge clk);
    if (checking) begin
      if (out_valid !== model_valid[LATENCY-1]) begin
        errors++;
        if (errors <= 10) $display("ERROR: out_valid %b, expected %b", out_valid, model_valid[LATENCY-1]);
      end else if (out_valid) begin
        checked++;
        if (out_luma !== model_luma[LATENCY-1]) begin
          errors++;
          if (errors <= 10) $display("ERROR: luma %h, expected %h", out_luma, model_luma[LATENCY-1]);
        end
      end
    end
    in_valid = valid;
    core_rst = reset;
    in_pixels = pixels;
    test_en = ($urandom_range(0, 15) == 0);
    for (int lane = 0; lane < N; lane++) begin
      luma[lane*8 +: 8] = expected_luma(pixels[lane*32 +: 24]);
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      model_valid[stage] = model_valid[stage-1] & ~reset;
      model_luma[stage] = model_luma[stage-1];
    end
    model_valid[0] = valid & ~reset;
    model_luma[0] = luma;
    if (reset) checking = 1'b1;
  endtask

  function automatic logic [N*32-1:0] random_pixels();
    logic [N*32-1:0] pixels;
    for (int lane = 0; lane < N; lane++) begin
      pixels[lane*32 +: 32] = $urandom();
    end
    return pixels;
  endfunction

  initial begin
    logic [N*32-1:0] pixels;
    int next;
    errors = 0;
    checked = 0;
    checking = 1'b0;
    in_valid = 1'b0;
    core_rst = 1'b1;
    test_en = 1'b0;
    in_pixels = '0;

    // hold reset for a few cycles
    repeat (4) step(1'b1, 1'b1, random_pixels());

    // cover every R, G, B combination once, with gaps
    $display("luma: exhaustive run over %0d colors, %0d lanes", COMBINATIONS, N);
    next = 0;
    while (next < COMBINATIONS) begin
      if ($urandom_range(0, 7) == 0) begin
        step(1'b0, 1'b0, random_pixels());
      end else begin
        for (int lane = 0; lane < N; lane++) begin
          pixels[lane*32 +: 32] = {8'($urandom()), 24'(next + lane)};
        end
        step(1'b1, 1'b0, pixels);
        next += N;
        if (next % (1 << 22) == 0) $display("luma: %0d colors applied, %0d errors", next, errors);
      end
    end

    // random pixels with gaps and resets
    $display("luma: %0d random cycles", RANDOM_CYCLES);
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      step($urandom_range(0, 15) != 0, $urandom_range(0, 999) == 0, random_pixels());
    end

    // drain the pipeline
    repeat (LATENCY + 1) step(1'b0, 1'b0, random_pixels());

    if (checked < COMBINATIONS / N) begin
      errors++;
      $display("ERROR: only %0d results checked", checked);
    end
    if (errors != 0) begin
      $fatal(1, "luma: FAIL, %0d errors", errors);
    end
    $display("luma: PASS, %0d results checked", checked);
    $finish;
  end

endmodule
