// Blender testbench

module mlaa_blend_tb #(
  parameter int N = mlaa_pkg::LANES
);

  localparam int LATENCY = mlaa_pkg::BLEND_LAT;
  localparam int CHANNELS = 4 * N;
  localparam int SWEEP = 256 * 256 * 32;
  localparam int RANDOM_CYCLES = 1000000;

  logic            clk;
  logic            core_rst;
  logic            test_en;
  logic            in_valid;
  logic [N*32-1:0] center;
  logic [N*32-1:0] top;
  logic [N*32-1:0] bottom;
  logic [N*32-1:0] left;
  logic [N*32-1:0] right;
  logic [N*20-1:0] weights;
  logic            out_valid;
  logic [N*32-1:0] pixels;

  logic            model_valid [LATENCY];
  logic [N*32-1:0] model_pixels [LATENCY];
  logic            checking;
  int              errors;
  int              checked;
  int              low_clamps;
  int              high_clamps;

  mlaa_blend #(.N(N)) dut (
    .clk       (clk),
    .core_rst  (core_rst),
    .test_en   (test_en),
    .in_valid  (in_valid),
    .center    (center),
    .top       (top),
    .bottom    (bottom),
    .left      (left),
    .right     (right),
    .weights   (weights),
    .out_valid (out_valid),
    .pixels    (pixels)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Blend one channel by the formula of the specification. The weight word
  // holds the top weight in bits 19:15, then bottom, left and right.
  function automatic logic [7:0] expected_channel(input int lane, input int channel);
    int own;
    int accumulator;
    int result;
    int weight [4];
    int neighbor [4];
    own = int'(center[lane*32+channel*8 +: 8]);
    neighbor[0] = int'(top[lane*32+channel*8 +: 8]);
    neighbor[1] = int'(bottom[lane*32+channel*8 +: 8]);
    neighbor[2] = int'(left[lane*32+channel*8 +: 8]);
    neighbor[3] = int'(right[lane*32+channel*8 +: 8]);
    weight[0] = int'(weights[lane*20+15 +: 5]);
    weight[1] = int'(weights[lane*20+10 +: 5]);
    weight[2] = int'(weights[lane*20+5 +: 5]);
    weight[3] = int'(weights[lane*20 +: 5]);
    accumulator = 64 * own;
    for (int k = 0; k < 4; k++) begin
      accumulator += weight[k] * (neighbor[k] - own);
    end
    result = (accumulator + 32) >>> 6;
    if (result < 0) begin
      low_clamps++;
      result = 0;
    end else if (result > 255) begin
      high_clamps++;
      result = 255;
    end
    return 8'(result);
  endfunction

  // Check the registered outputs, take the inputs that the caller has set up
  // and advance the model to the state after the next rising edge.
  task automatic step(input logic valid, input logic reset);
    logic [N*32-1:0] expected;
    if (checking) begin
      if (out_valid !== model_valid[LATENCY-1]) begin
        errors++;
        if (errors <= 10) $display("ERROR: out_valid %b, expected %b", out_valid, model_valid[LATENCY-1]);
      end else if (out_valid) begin
        checked++;
        if (pixels !== model_pixels[LATENCY-1]) begin
          errors++;
          if (errors <= 10) $display("ERROR: pixels %h, expected %h", pixels, model_pixels[LATENCY-1]);
        end
      end
    end
    in_valid = valid;
    core_rst = reset;
    test_en = ($urandom_range(0, 15) == 0);
    for (int lane = 0; lane < N; lane++) begin
      for (int channel = 0; channel < 4; channel++) begin
        expected[lane*32+channel*8 +: 8] = expected_channel(lane, channel);
      end
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      model_valid[stage] = model_valid[stage-1] & ~reset;
      model_pixels[stage] = model_pixels[stage-1];
    end
    model_valid[0] = valid & ~reset;
    model_pixels[0] = expected;
    if (reset) checking = 1'b1;
  endtask

  function automatic logic [7:0] extreme();
    return $urandom_range(0, 1) != 0 ? 8'd255 : 8'd0;
  endfunction

  function automatic logic [4:0] random_weight(input int mode);
    case (mode)
      0: return 5'($urandom_range(0, 31));
      1: return $urandom_range(0, 1) != 0 ? 5'd30 : 5'd0;
      default: return 5'($urandom_range(0, 30));
    endcase
  endfunction

  function automatic logic [7:0] random_channel(input int mode);
    case (mode)
      0: return 8'($urandom());
      1: return extreme();
      default: return $urandom_range(0, 1) != 0 ? 8'($urandom_range(0, 8)) : 8'($urandom_range(247, 255));
    endcase
  endfunction

  task automatic randomize_inputs(input int mode);
    for (int index = 0; index < CHANNELS; index++) begin
      center[index*8 +: 8] = random_channel(mode);
      top[index*8 +: 8] = random_channel(mode);
      bottom[index*8 +: 8] = random_channel(mode);
      left[index*8 +: 8] = random_channel(mode);
      right[index*8 +: 8] = random_channel(mode);
    end
    for (int slot = 0; slot < 4 * N; slot++) begin
      weights[slot*5 +: 5] = random_weight(mode);
    end
  endtask

  initial begin
    int next;
    logic [7:0] own;
    logic [7:0] other;
    logic [4:0] weight;
    int slot;
    errors = 0;
    checked = 0;
    low_clamps = 0;
    high_clamps = 0;
    checking = 1'b0;
    core_rst = 1'b1;
    in_valid = 1'b0;
    test_en = 1'b0;
    randomize_inputs(0);

    // Flush the stages from power-up by the reset alone, with no valid input
    // and no test clock. The reset enables every stage's clock gate.
    repeat (LATENCY + 1) @(negedge clk);
    if ($isunknown(pixels)) begin
      $fatal(1, "blend: FAIL, pixels unknown after a reset without input");
    end

    // hold reset for a few cycles
    repeat (4) begin
      @(negedge clk);
      step(1'b1, 1'b1);
    end

    // Sweep center, neighbor and weight for one neighbor at a time, with the
    // other weights 0, one combination per channel.
    for (slot = 0; slot < 4; slot++) begin
      $display("blend: sweep of neighbor slot %0d over %0d combinations", slot, SWEEP);
      next = 0;
      while (next < SWEEP) begin
        @(negedge clk);
        randomize_inputs(0);
        weights = '0;
        for (int lane = 0; lane < N; lane++) begin
          weight = 5'((next + lane * 4) >> 16);
          weights[lane*20+slot*5 +: 5] = weight;
          for (int channel = 0; channel < 4; channel++) begin
            own = 8'(next + lane * 4 + channel);
            other = 8'((next + lane * 4 + channel) >> 8);
            center[lane*32+channel*8 +: 8] = own;
            case (slot)
              0: right[lane*32+channel*8 +: 8] = other;
              1: left[lane*32+channel*8 +: 8] = other;
              2: bottom[lane*32+channel*8 +: 8] = other;
              default: top[lane*32+channel*8 +: 8] = other;
            endcase
          end
        end
        step(1'b1, 1'b0);
        next += CHANNELS;
      end
    end

    // Sweep center, a common neighbor value and a common weight over all
    // four neighbors, which reaches both clamps.
    $display("blend: sweep of equal neighbors over %0d combinations", SWEEP);
    next = 0;
    while (next < SWEEP) begin
      @(negedge clk);
      for (int lane = 0; lane < N; lane++) begin
        weight = 5'((next + lane * 4) >> 16);
        weights[lane*20 +: 20] = {4{weight}};
        for (int channel = 0; channel < 4; channel++) begin
          own = 8'(next + lane * 4 + channel);
          other = 8'((next + lane * 4 + channel) >> 8);
          center[lane*32+channel*8 +: 8] = own;
          top[lane*32+channel*8 +: 8] = other;
          bottom[lane*32+channel*8 +: 8] = other;
          left[lane*32+channel*8 +: 8] = other;
          right[lane*32+channel*8 +: 8] = other;
        end
      end
      step(1'b1, 1'b0);
      next += CHANNELS;
    end

    // all weights 30 against the extreme neighbors
    $display("blend: corner cases");
    for (int pattern = 0; pattern < 4; pattern++) begin
      @(negedge clk);
      weights = {(4 * N){5'd30}};
      center = {(4 * N){pattern[0] ? 8'd255 : 8'd0}};
      top = {(4 * N){pattern[1] ? 8'd255 : 8'd0}};
      bottom = top;
      left = top;
      right = top;
      step(1'b1, 1'b0);
    end

    // random cycles with gaps and resets, mixing full-range, extreme and
    // near-extreme values
    $display("blend: %0d random cycles", RANDOM_CYCLES);
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      @(negedge clk);
      randomize_inputs($urandom_range(0, 2));
      step($urandom_range(0, 15) != 0, $urandom_range(0, 999) == 0);
    end

    // drain the pipeline
    repeat (LATENCY + 1) begin
      @(negedge clk);
      step(1'b0, 1'b0);
    end

    if (checked < 5 * SWEEP / CHANNELS) begin
      errors++;
      $display("ERROR: only %0d results checked", checked);
    end
    if (low_clamps == 0 || high_clamps == 0) begin
      errors++;
      $display("ERROR: a clamp was never reached");
    end
    if (errors != 0) begin
      $fatal(1, "blend: FAIL, %0d errors", errors);
    end
    $display("blend: PASS, %0d results checked, %0d low and %0d high clamps", checked, low_clamps, high_clamps);
    $finish;
  end

endmodule
