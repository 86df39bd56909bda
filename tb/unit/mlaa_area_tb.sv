// Area unit testbench

module mlaa_area_tb #(
  parameter int N = mlaa_pkg::LANES
);

  localparam int LATENCY = mlaa_pkg::AREA_LAT;
  localparam int EDGES = 4 * N;
  localparam int COMBINATIONS = 2 * 16 * 16 * 4 * 4;
  localparam int RANDOM_CYCLES = 200000;

  logic            clk;
  logic            core_rst;
  logic            test_en;
  logic            in_valid;
  logic [N*52-1:0] edges;
  logic            out_valid;
  logic [N*20-1:0] weights;

  logic            model_valid [LATENCY];
  logic [N*20-1:0] model_weights [LATENCY];
  logic            checking;
  int              errors;
  int              checked;
  int              nonzero;
  int              largest;

  mlaa_area #(.N(N)) dut (
    .clk       (clk),
    .core_rst  (core_rst),
    .test_en   (test_en),
    .in_valid  (in_valid),
    .edges     (edges),
    .out_valid (out_valid),
    .weights   (weights)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Weight of one edge from the formulas of the specification. Slot 0 is the
  // right edge, 1 the left, 2 the bottom and 3 the top of a lane.
  function automatic int expected_weight(input logic [12:0] edge_word, input int slot);
    int present;
    int near_a;
    int near_b;
    int shape_a;
    int shape_b;
    int wanted;
    int length;
    int recip;
    int near_shape;
    int difference;
    present = int'(edge_word[12]);
    near_a = int'(edge_word[11:8]);
    near_b = int'(edge_word[7:4]);
    shape_a = int'(edge_word[3:2]);
    shape_b = int'(edge_word[1:0]);
    wanted = (slot % 2 == 0) ? 1 : 2;
    length = near_a + near_b + 1;
    recip = (2048 + length / 2) / length;
    if (present == 0 || near_a == near_b) return 0;
    near_shape = (near_a < near_b) ? shape_a : shape_b;
    if (near_shape != wanted) return 0;
    difference = (near_a > near_b) ? near_a - near_b : near_b - near_a;
    return (difference * recip + 32) >> 6;
  endfunction

  task automatic step(input logic valid, input logic reset, input logic [N*52-1:0] value);
    logic [N*20-1:0] expected;
    int weight;
    @(negedge clk);
    if (checking) begin
      if (out_valid !== model_valid[LATENCY-1]) begin
        errors++;
        if (errors <= 10) $display("ERROR: out_valid %b, expected %b", out_valid, model_valid[LATENCY-1]);
      end else if (out_valid) begin
        checked++;
        if (weights !== model_weights[LATENCY-1]) begin
          errors++;
          if (errors <= 10) $display("ERROR: weights %h, expected %h", weights, model_weights[LATENCY-1]);
        end
      end
    end
    in_valid = valid;
    core_rst = reset;
    edges = value;
    test_en = ($urandom_range(0, 15) == 0);
    for (int slot = 0; slot < EDGES; slot++) begin
      weight = expected_weight(value[slot*13 +: 13], slot % 4);
      expected[slot*5 +: 5] = 5'(weight);
      if (valid && !reset && weight != 0) nonzero++;
      if (weight > largest) largest = weight;
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      model_valid[stage] = model_valid[stage-1] & ~reset;
      model_weights[stage] = model_weights[stage-1];
    end
    model_valid[0] = valid & ~reset;
    model_weights[0] = expected;
    if (reset) checking = 1'b1;
  endtask

  function automatic logic [N*52-1:0] random_edges();
    logic [N*52-1:0] value;
    for (int slot = 0; slot < EDGES; slot++) begin
      value[slot*13 +: 13] = 13'($urandom());
    end
    return value;
  endfunction

  initial begin
    logic [N*52-1:0] value;
    int next;
    errors = 0;
    checked = 0;
    nonzero = 0;
    largest = 0;
    checking = 1'b0;
    core_rst = 1'b1;
    in_valid = 1'b0;
    test_en = 1'b0;
    edges = '0;

    // compare the reciprocal table with its formula, since many wrong entries
    // would still round to the same weights
    for (int length = 1; length < 32; length++) begin
      if (dut.reciprocal(5'(length)) !== 12'((2048 + length / 2) / length)) begin
        errors++;
        $display("ERROR: reciprocal of %0d is %0d", length, dut.reciprocal(5'(length)));
      end
    end

    // hold reset for a few cycles
    repeat (4) step(1'b1, 1'b1, random_edges());

    // Give every slot each present bit, distance pair and shape pair once,
    // shapes 0 to 3, each slot starting at its own offset.
    $display("area: exhaustive run over %0d edge words in each of %0d slots", COMBINATIONS, EDGES);
    next = 0;
    while (next < COMBINATIONS) begin
      if ($urandom_range(0, 7) == 0) begin
        step(1'b0, 1'b0, random_edges());
      end else begin
        for (int slot = 0; slot < EDGES; slot++) begin
          value[slot*13 +: 13] = 13'((next + slot * 1031) % COMBINATIONS);
        end
        step(1'b1, 1'b0, value);
        next++;
      end
    end

    // random edges with gaps and resets
    $display("area: %0d random cycles", RANDOM_CYCLES);
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      step($urandom_range(0, 15) != 0, $urandom_range(0, 999) == 0, random_edges());
    end

    // drain the pipeline
    repeat (LATENCY + 1) step(1'b0, 1'b0, random_edges());

    if (checked < COMBINATIONS) begin
      errors++;
      $display("ERROR: only %0d results checked", checked);
    end
    if (largest != 30) begin
      errors++;
      $display("ERROR: largest expected weight %0d, not 30", largest);
    end
    if (errors != 0) begin
      $fatal(1, "area: FAIL, %0d errors", errors);
    end
    $display("area: PASS, %0d results checked, %0d nonzero weights", checked, nonzero);
    $finish;
  end

endmodule
