// Edge flag unit testbench

module mlaa_edge_tb #(
  parameter int N = mlaa_pkg::LANES
);

  localparam int LATENCY = mlaa_pkg::EDGE_LAT;
  localparam int COMBINATIONS = 1 << 24;
  localparam int RANDOM_CYCLES = 1000000;

  logic           clk;
  logic           core_rst;
  logic           test_en;
  logic           in_valid;
  logic [N*8-1:0] luma;
  logic [7:0]     luma_left;
  logic [N*8-1:0] luma_above;
  logic           has_left;
  logic           has_above;
  logic [N-1:0]   is_blank;
  logic [7:0]     threshold;
  logic           out_valid;
  logic [N-1:0]   flag_left;
  logic [N-1:0]   flag_top;

  logic           model_valid [LATENCY];
  logic [N-1:0]   model_left [LATENCY];
  logic [N-1:0]   model_top [LATENCY];
  logic           checking;
  int             errors;
  int             checked;
  int             left_set;
  int             top_set;
  int             blank_cleared;

  mlaa_edge #(.N(N)) dut (
    .clk        (clk),
    .core_rst   (core_rst),
    .test_en    (test_en),
    .in_valid   (in_valid),
    .luma       (luma),
    .luma_left  (luma_left),
    .luma_above (luma_above),
    .has_left   (has_left),
    .has_above  (has_above),
    .is_blank   (is_blank),
    .threshold  (threshold),
    .out_valid  (out_valid),
    .flag_left  (flag_left),
    .flag_top   (flag_top)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic contrast(input logic [7:0] x, input logic [7:0] y, input logic [7:0] t);
    int difference;
    difference = int'(x) - int'(y);
    if (difference < 0) difference = -difference;
    return difference > int'(t);
  endfunction

  // Check the registered outputs, take the inputs that the caller has set up
  // and advance the model to the state after the next rising edge.
  task automatic step(input logic valid, input logic reset);
    logic [N-1:0] left;
    logic [N-1:0] above;
    logic [7:0]   neighbor;
    if (checking) begin
      if (out_valid !== model_valid[LATENCY-1]) begin
        errors++;
        if (errors <= 10) $display("ERROR: out_valid %b, expected %b", out_valid, model_valid[LATENCY-1]);
      end else if (out_valid) begin
        checked++;
        if (flag_left !== model_left[LATENCY-1] || flag_top !== model_top[LATENCY-1]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR: flags left %b top %b, expected %b %b", flag_left, flag_top, model_left[LATENCY-1],
                     model_top[LATENCY-1]);
          end
        end
      end
    end
    in_valid = valid;
    core_rst = reset;
    test_en = ($urandom_range(0, 15) == 0);
    for (int lane = 0; lane < N; lane++) begin
      neighbor = (lane == 0) ? luma_left : luma[(lane-1)*8 +: 8];
      if (valid && !reset && is_blank[lane] && contrast(luma[lane*8 +: 8], luma_above[lane*8 +: 8], threshold)) begin
        blank_cleared++;
      end
      left[lane] = contrast(luma[lane*8 +: 8], neighbor, threshold) && (lane > 0 || has_left) && !is_blank[lane];
      above[lane] = contrast(luma[lane*8 +: 8], luma_above[lane*8 +: 8], threshold) && has_above && !is_blank[lane];
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      model_valid[stage] = model_valid[stage-1] & ~reset;
      model_left[stage] = model_left[stage-1];
      model_top[stage] = model_top[stage-1];
    end
    model_valid[0] = valid & ~reset;
    model_left[0] = left;
    model_top[0] = above;
    if (valid && !reset) begin
      left_set += $countones(left);
      top_set += $countones(above);
    end
    if (reset) checking = 1'b1;
  endtask

  task automatic randomize_inputs();
    for (int lane = 0; lane < N; lane++) begin
      luma[lane*8 +: 8] = 8'($urandom());
      luma_above[lane*8 +: 8] = 8'($urandom());
    end
    luma_left = 8'($urandom());
    threshold = 8'($urandom());
    has_left = $urandom_range(0, 3) != 0;
    has_above = $urandom_range(0, 3) != 0;
    blank_lanes($urandom_range(0, 7));
  endtask

  // Blank every lane of a blank line, the lanes past pixel 511 of the last
  // group, or single random lanes.
  task automatic blank_lanes(int kind);
    case (kind)
      0: is_blank = '1;
      1: is_blank = {N{1'b1}} << $urandom_range(1, N - 1);
      2: is_blank = N'($urandom());
      default: is_blank = '0;
    endcase
  endtask

  // Either pause or apply the combination that the caller has placed on the
  // inputs.
  task automatic cycle(output logic applied);
    applied = 1'b0;
    if ($urandom_range(0, 7) == 0) begin
      step(1'b0, 1'b0);
    end else begin
      step(1'b1, 1'b0);
      applied = 1'b1;
    end
  endtask

  initial begin
    int next;
    logic applied;
    errors = 0;
    checked = 0;
    left_set = 0;
    top_set = 0;
    blank_cleared = 0;
    checking = 1'b0;
    core_rst = 1'b1;
    in_valid = 1'b0;
    test_en = 1'b0;
    randomize_inputs();

    // hold reset for a few cycles
    repeat (4) begin
      @(negedge clk);
      step(1'b1, 1'b1);
    end

    // Cover every luma, upper luma and threshold on the top flags, N
    // combinations a cycle, with the other inputs random.
    $display("edge: exhaustive top flags over %0d combinations, %0d lanes", COMBINATIONS, N);
    next = 0;
    while (next < COMBINATIONS) begin
      @(negedge clk);
      randomize_inputs();
      has_above = $urandom_range(0, 15) != 0;
      blank_lanes($urandom_range(0, 95));
      threshold = 8'(next >> 16);
      for (int lane = 0; lane < N; lane++) begin
        luma[lane*8 +: 8] = 8'((next + lane) >> 8);
        luma_above[lane*8 +: 8] = 8'(next + lane);
      end
      cycle(applied);
      if (applied) begin
        next += N;
        if (next % (1 << 22) == 0) $display("edge: %0d top combinations applied, %0d errors", next, errors);
      end
    end

    // cover every luma, left luma and threshold on the left flag of lane 0
    $display("edge: exhaustive left flag of lane 0 over %0d combinations", COMBINATIONS);
    next = 0;
    while (next < COMBINATIONS) begin
      @(negedge clk);
      randomize_inputs();
      has_left = $urandom_range(0, 15) != 0;
      blank_lanes($urandom_range(0, 95));
      threshold = 8'(next >> 16);
      luma[7:0] = 8'(next >> 8);
      luma_left = 8'(next);
      cycle(applied);
      if (applied) begin
        next++;
        if (next % (1 << 22) == 0) $display("edge: %0d left combinations applied, %0d errors", next, errors);
      end
    end

    // random lumas near the threshold, with gaps and resets
    $display("edge: %0d random cycles", RANDOM_CYCLES);
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      @(negedge clk);
      randomize_inputs();
      threshold = 8'($urandom_range(0, 40));
      for (int lane = 0; lane < N; lane++) begin
        luma[lane*8 +: 8] = 8'(128 + $urandom_range(0, 80) - 40);
        luma_above[lane*8 +: 8] = 8'(128 + $urandom_range(0, 80) - 40);
      end
      luma_left = 8'(128 + $urandom_range(0, 80) - 40);
      step($urandom_range(0, 15) != 0, $urandom_range(0, 999) == 0);
    end

    // drain the pipeline
    repeat (LATENCY + 1) begin
      @(negedge clk);
      step(1'b0, 1'b0);
    end

    if (checked < COMBINATIONS / N + COMBINATIONS) begin
      errors++;
      $display("ERROR: only %0d results checked", checked);
    end
    if (blank_cleared == 0) begin
      errors++;
      $display("ERROR: no flag was cleared by a blank lane");
    end
    if (errors != 0) begin
      $fatal(1, "edge: FAIL, %0d errors", errors);
    end
    $display("edge: PASS, %0d results checked, %0d left and %0d top flags set, %0d cleared by blank lanes", checked,
             left_set, top_set, blank_cleared);
    $finish;
  end

endmodule
