// Coverage weights

module mlaa_area #(
  parameter int N = mlaa_pkg::LANES
) (
  input  logic            clk,
  input  logic            core_rst,
  input  logic            test_en,
  input  logic            in_valid,
  input  logic [N*52-1:0] edges,
  output logic            out_valid,
  output logic [N*20-1:0] weights
);

  localparam int EDGES = 4 * N;

  logic                lookup_clk;
  logic                multiply_clk;
  logic                lookup_valid;
  logic [EDGES*11-1:0] recip_next;
  logic [EDGES*11-1:0] recip_q;
  logic [EDGES*4-1:0]  scale_next;
  logic [EDGES*4-1:0]  scale_q;
  logic [N*20-1:0]     weight_next;

  function automatic logic [11:0] reciprocal(input logic [4:0] length);
    logic [11:0] value;
    case (length)
      5'd1: value = 12'd2048;
      5'd2: value = 12'd1024;
      5'd3: value = 12'd683;
      5'd4: value = 12'd512;
      5'd5: value = 12'd410;
      5'd6: value = 12'd341;
      5'd7: value = 12'd293;
      5'd8: value = 12'd256;
      5'd9: value = 12'd228;
      5'd10: value = 12'd205;
      5'd11: value = 12'd186;
      5'd12: value = 12'd171;
      5'd13: value = 12'd158;
      5'd14: value = 12'd146;
      5'd15: value = 12'd137;
      5'd16: value = 12'd128;
      5'd17: value = 12'd120;
      5'd18: value = 12'd114;
      5'd19: value = 12'd108;
      5'd20: value = 12'd102;
      5'd21: value = 12'd98;
      5'd22: value = 12'd93;
      5'd23: value = 12'd89;
      5'd24: value = 12'd85;
      5'd25: value = 12'd82;
      5'd26: value = 12'd79;
      5'd27: value = 12'd76;
      5'd28: value = 12'd73;
      5'd29: value = 12'd71;
      5'd30: value = 12'd68;
      5'd31: value = 12'd66;
      default: value = 12'd0;
    endcase
    return value;
  endfunction

  function automatic logic [10:0] majority(input logic [10:0] x, input logic [10:0] y, input logic [10:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // Edge slot 0 is the right edge, 1 the left, 2 the bottom and 3 the top.
  // The right and bottom edges want near shape 1 (LEFT, UP), the left and
  // top edges near shape 2 (RIGHT, DOWN).
  for (genvar slot = 0; slot < EDGES; slot++) begin : g_lookup
    localparam logic [1:0] WANTED = (slot % 2 == 0) ? 2'd1 : 2'd2;

    logic       present;
    logic [3:0] distance_a;
    logic [3:0] distance_b;
    logic [1:0] shape_a;
    logic [1:0] shape_b;
    logic [4:0] length;
    logic [4:0] a_minus_b;
    logic [4:0] b_minus_a;
    logic       a_nearer;
    logic       b_nearer;
    logic       applies;

    assign present = edges[slot*13+12];
    assign distance_a = edges[slot*13+8 +: 4];
    assign distance_b = edges[slot*13+4 +: 4];
    assign shape_a = edges[slot*13+2 +: 2];
    assign shape_b = edges[slot*13 +: 2];

    // form the run length
    assign length = {1'b0, distance_a} + {1'b0, distance_b} + 5'd1;

    // find the nearer end and the distance difference
    assign a_minus_b = {1'b0, distance_a} - {1'b0, distance_b};
    assign b_minus_a = {1'b0, distance_b} - {1'b0, distance_a};
    assign a_nearer = a_minus_b[4];
    assign b_nearer = b_minus_a[4];

    // keep the difference only where the near shape is the wanted one
    assign applies = present & ((a_nearer & (shape_a == WANTED)) | (b_nearer & (shape_b == WANTED)));
    assign scale_next[slot*4 +: 4] = !applies ? 4'd0 : a_nearer ? b_minus_a[3:0] : a_minus_b[3:0];

    // Look up the reciprocal and store it without bit 11. That bit is set
    // only for a length of 1, where both distances are 0 and the scale is 0.
    assign recip_next[slot*11 +: 11] = 11'(reciprocal(length));
  end

  // multiply the scale by the reciprocal and round to 1/64
  for (genvar slot = 0; slot < EDGES; slot++) begin : g_multiply
    logic [3:0]  scale;
    logic [10:0] recip;
    logic [10:0] row [5];
    logic [10:0] level1 [4];
    logic [10:0] level2 [3];
    logic [10:0] sum;
    logic [10:0] carry;
    logic        low_carry;

    assign scale = scale_q[slot*4 +: 4];
    assign recip = recip_q[slot*11 +: 11];

    // form one row per scale bit and the rounding constant
    assign row[0] = {11{scale[0]}} & recip;
    assign row[1] = {11{scale[1]}} & (recip << 1);
    assign row[2] = {11{scale[2]}} & (recip << 2);
    assign row[3] = {11{scale[3]}} & (recip << 3);
    assign row[4] = 11'd32;

    // compress 5 rows to 4
    assign level1[0] = row[0] ^ row[1] ^ row[2];
    assign level1[1] = majority(row[0], row[1], row[2]) << 1;
    assign level1[2] = row[3];
    assign level1[3] = row[4];

    // compress 4 rows to 3
    assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
    assign level2[1] = majority(level1[0], level1[1], level1[2]) << 1;
    assign level2[2] = level1[3];

    // compress 3 rows to 2
    assign sum = level2[0] ^ level2[1] ^ level2[2];
    assign carry = majority(level2[0], level2[1], level2[2]) << 1;

    // The weight is below 31, so the sum stays below 2048 and eleven bits
    // hold it exactly. Only the carry out of the six fraction bits is formed.
    assign low_carry = sum[5:0] > ~carry[5:0];
    assign weight_next[slot*5 +: 5] = sum[10:6] + carry[10:6] + {4'd0, low_carry};
  end

  // gate each stage
  mlaa_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (in_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (lookup_clk)
  );

  mlaa_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (lookup_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge lookup_clk) begin
    recip_q <= recip_next;
    scale_q <= scale_next;
  end

  always_ff @(posedge multiply_clk) begin
    weights <= weight_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lookup_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
      out_valid <= lookup_valid;
    end
  end

endmodule
