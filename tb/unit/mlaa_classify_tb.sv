// Classifier testbench

module mlaa_classify_tb #(
  parameter int N = mlaa_pkg::LANES
);

  logic [N-1:0]   a;
  logic [N-1:0]   b;
  logic [2*N-1:0] shape;
  int             errors;

  mlaa_classify #(.N(N)) dut (
    .a     (a),
    .b     (b),
    .shape (shape)
  );

  initial begin
    logic [1:0] expected;
    errors = 0;

    // apply every pair of flag vectors
    $display("classify: exhaustive run over %0d flag pairs", 1 << (2 * N));
    for (int value = 0; value < (1 << (2 * N)); value++) begin
      {a, b} = (2 * N)'(value);
      #1;
      for (int lane = 0; lane < N; lane++) begin
        if (a[lane] && !b[lane]) begin
          expected = 2'd1;
        end else if (!a[lane] && b[lane]) begin
          expected = 2'd2;
        end else begin
          expected = 2'd0;
        end
        if (shape[2*lane +: 2] !== expected) begin
          errors++;
          if (errors <= 10) $display("ERROR: a %b b %b lane %0d shape %0d, expected %0d", a, b, lane, shape[2*lane +: 2],
                                     expected);
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "classify: FAIL, %0d errors", errors);
    end
    $display("classify: PASS");
    $finish;
  end

endmodule
