// Crossing shape classifier

module mlaa_classify #(
  parameter int N = mlaa_pkg::LANES
) (
  input  logic [N-1:0]   a,
  input  logic [N-1:0]   b,
  output logic [2*N-1:0] shape
);

  // code one side as 1 and the other as 2
  for (genvar lane = 0; lane < N; lane++) begin : g_lane
    assign shape[2*lane] = a[lane] & ~b[lane];
    assign shape[2*lane+1] = ~a[lane] & b[lane];
  end

endmodule
