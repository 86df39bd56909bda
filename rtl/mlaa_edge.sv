// Luma contrast flags

module mlaa_edge #(
  parameter int N = mlaa_pkg::LANES
) (
  input  logic           clk,
  input  logic           core_rst,
  input  logic           test_en,
  input  logic           in_valid,
  input  logic [N*8-1:0] luma,
  input  logic [7:0]     luma_left,
  input  logic [N*8-1:0] luma_above,
  input  logic           has_left,
  input  logic           has_above,
  input  logic [N-1:0]   is_blank,
  input  logic [7:0]     threshold,
  output logic           out_valid,
  output logic [N-1:0]   flag_left,
  output logic [N-1:0]   flag_top
);

  logic           gated_clk;
  logic [N*8-1:0] left_luma;
  logic [N-1:0]   left_edge;
  logic [N-1:0]   top_edge;
  logic [N-1:0]   left_next;
  logic [N-1:0]   top_next;

  // Return 1 when x - y - t - 1 is not negative, that is x > y + t. The three
  // operands are summed in carry-save form and only the sign of the result is
  // formed, with the + 1 in the free low bit of the carry row.
  function automatic logic exceeds(input logic [7:0] x, input logic [7:0] y, input logic [7:0] t);
    logic [9:0] first;
    logic [9:0] second;
    logic [9:0] third;
    logic [9:0] sum;
    logic [9:0] carry;
    logic       sign;
    first = {2'b00, x};
    second = {2'b11, ~y};
    third = {2'b11, ~t};
    sum = first ^ second ^ third;
    carry = {(first[8:0] & second[8:0]) | (first[8:0] & third[8:0]) | (second[8:0] & third[8:0]), 1'b1};
    sign = sum[9] ^ carry[9] ^ (sum[8:0] > ~carry[8:0]);
    return ~sign;
  endfunction

  // line up each lane with the pixel on its left
  assign left_luma = {luma[N*8-9:0], luma_left};

  for (genvar lane = 0; lane < N; lane++) begin : g_lane
    logic [7:0] here;
    logic [7:0] left;
    logic [7:0] above;

    assign here = luma[lane*8 +: 8];
    assign left = left_luma[lane*8 +: 8];
    assign above = luma_above[lane*8 +: 8];

    // compare both ways against the threshold
    assign left_edge[lane] = exceeds(here, left, threshold) | exceeds(left, here, threshold);
    assign top_edge[lane] = exceeds(here, above, threshold) | exceeds(above, here, threshold);
  end

  // clear flags at the strip border and in blank lanes
  assign left_next = left_edge & ~is_blank & {{(N-1){1'b1}}, has_left};
  assign top_next = top_edge & ~is_blank & {N{has_above}};

  // gate the flag register
  mlaa_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    flag_left <= left_next;
    flag_top <= top_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
