// Neighbor blender

module mlaa_blend #(
  parameter int N = mlaa_pkg::LANES
) (
  input  logic            clk,
  input  logic            core_rst,
  input  logic            test_en,
  input  logic            in_valid,
  input  logic [N*32-1:0] center,
  input  logic [N*32-1:0] top,
  input  logic [N*32-1:0] bottom,
  input  logic [N*32-1:0] left,
  input  logic [N*32-1:0] right,
  input  logic [N*20-1:0] weights,
  output logic            out_valid,
  output logic [N*32-1:0] pixels
);

  // one term per neighbor of a lane, one channel per color of a lane
  localparam int TERMS = 4 * N;
  localparam int CHANNELS = 4 * N;

  logic                   difference_clk;
  logic                   compress_clk;
  logic                   resolve_clk;
  logic                   difference_valid;
  logic                   compress_valid;
  logic [TERMS*8-1:0]     digit_next;
  logic [TERMS*8-1:0]     digit_q;
  logic [CHANNELS*36-1:0] difference_next;
  logic [CHANNELS*36-1:0] difference_q;
  logic [CHANNELS*10-1:0] base_next;
  logic [CHANNELS*10-1:0] base_q;
  logic [CHANNELS*32-1:0] partial_next;
  logic [CHANNELS*32-1:0] partial_q;
  logic [N*32-1:0]        pixel_next;

  function automatic logic [15:0] majority(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // Recode each weight into radix-4 digits, w = b0 + 4 b1 + 16 b2, with
  // b0 and b1 in -2..2 and b2 in 0..2. Each digit is kept as a one flag, a
  // two flag and a negative flag, packed {two2, one2, neg1, two1, one1, neg0,
  // two0, one0}. A negative flag on a zero digit is harmless, because the
  // inverted zero row and its + 1 cancel. The term index is lane * 4 + slot,
  // with slot 0 the right neighbor, 1 the left, 2 the bottom and 3 the top,
  // as in the weight word.
  for (genvar term = 0; term < TERMS; term++) begin : g_recode
    logic [4:0] weight;

    assign weight = weights[term*5 +: 5];
    assign digit_next[term*8] = weight[0];
    assign digit_next[term*8+1] = weight[1] & ~weight[0];
    assign digit_next[term*8+2] = weight[1];
    assign digit_next[term*8+3] = weight[1] ^ weight[2];
    assign digit_next[term*8+4] = (weight[3] & ~weight[2] & ~weight[1]) | (~weight[3] & weight[2] & weight[1]);
    assign digit_next[term*8+5] = weight[3];
    assign digit_next[term*8+6] = weight[3] ^ weight[4];
    assign digit_next[term*8+7] = weight[3] & weight[4];
  end

  // The channel index is lane * 4 + color.
  for (genvar index = 0; index < CHANNELS; index++) begin : g_difference
    logic [7:0] own;
    logic [7:0] neighbor [4];

    assign own = center[index*8 +: 8];
    assign neighbor[0] = right[index*8 +: 8];
    assign neighbor[1] = left[index*8 +: 8];
    assign neighbor[2] = bottom[index*8 +: 8];
    assign neighbor[3] = top[index*8 +: 8];

    // subtract the center from each neighbor
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign difference_next[index*36+slot*9 +: 9] = {1'b0, neighbor[slot]} - {1'b0, own};
    end

    // Add 352 to the center, so that 64 * (c + 352) + 32 is the center term
    // together with the rounding and the sign constants of all twelve rows.
    assign base_next[index*10 +: 10] = {2'b00, own} + 10'd352;
  end

  for (genvar index = 0; index < CHANNELS; index++) begin : g_compress
    logic [35:0] difference;
    logic [31:0] digit;
    logic [15:0] row [13];
    logic [15:0] level1 [9];
    logic [15:0] level2 [6];
    logic [15:0] level3 [4];
    logic [15:0] level4 [3];

    assign difference = difference_q[index*36 +: 36];
    assign digit = digit_q[(index/4)*32 +: 32];

    // Form three rows per neighbor, b_i * d at weight 4^i, as 10-bit values
    // with the sign bit inverted. A negative digit inverts the row, and its
    // + 1 goes into a free low bit of the next row of the same neighbor.
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic [7:0] flags;
      logic [9:0] single;
      logic [9:0] double;
      logic [9:0] product [3];

      assign flags = digit[slot*8 +: 8];
      assign single = {difference[slot*9+8], difference[slot*9 +: 9]};
      assign double = {difference[slot*9 +: 9], 1'b0};
      assign product[0] = (({10{flags[0]}} & single) | ({10{flags[1]}} & double)) ^ {10{flags[2]}};
      assign product[1] = (({10{flags[3]}} & single) | ({10{flags[4]}} & double)) ^ {10{flags[5]}};
      assign product[2] = ({10{flags[6]}} & single) | ({10{flags[7]}} & double);
      assign row[slot*3] = {6'd0, ~product[0][9], product[0][8:0]};
      assign row[slot*3+1] = {4'd0, ~product[1][9], product[1][8:0], 1'b0, flags[2]};
      assign row[slot*3+2] = {2'd0, ~product[2][9], product[2][8:0], 1'b0, flags[5], 2'd0};
    end
    assign row[12] = {base_q[index*10 +: 10], 1'b1, 5'd0};

    // compress 13 rows to 9
    for (genvar group = 0; group < 4; group++) begin : g_level1
      assign level1[2*group] = row[3*group] ^ row[3*group+1] ^ row[3*group+2];
      assign level1[2*group+1] = majority(row[3*group], row[3*group+1], row[3*group+2]) << 1;
    end
    assign level1[8] = row[12];

    // compress 9 rows to 6
    for (genvar group = 0; group < 3; group++) begin : g_level2
      assign level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      assign level2[2*group+1] = majority(level1[3*group], level1[3*group+1], level1[3*group+2]) << 1;
    end

    // compress 6 rows to 4
    for (genvar group = 0; group < 2; group++) begin : g_level3
      assign level3[2*group] = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
      assign level3[2*group+1] = majority(level2[3*group], level2[3*group+1], level2[3*group+2]) << 1;
    end

    // compress 4 rows to 3
    assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
    assign level4[1] = majority(level3[0], level3[1], level3[2]) << 1;
    assign level4[2] = level3[3];

    // compress 3 rows to 2
    assign partial_next[index*32 +: 16] = level4[0] ^ level4[1] ^ level4[2];
    assign partial_next[index*32+16 +: 16] = majority(level4[0], level4[1], level4[2]) << 1;
  end

  for (genvar index = 0; index < CHANNELS; index++) begin : g_resolve
    logic [15:0] sum;
    logic [15:0] carry;
    logic        low_carry;
    logic [9:0]  rounded;

    assign sum = partial_q[index*32 +: 16];
    assign carry = partial_q[index*32+16 +: 16];

    // Add bits 15 to 6 only, with the carry out of the rounded-off bits. For
    // any weights of 0 to 31 the rounded sum lies between -15268 and 31652,
    // so 16 bits hold it exactly.
    assign low_carry = sum[5:0] > ~carry[5:0];
    assign rounded = sum[15:6] + carry[15:6] + {9'd0, low_carry};

    // clamp to 0 and 255
    assign pixel_next[index*8 +: 8] = rounded[9] ? 8'd0 : rounded[8] ? 8'd255 : rounded[7:0];
  end

  // gate each stage
  mlaa_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (in_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (difference_clk)
  );

  mlaa_clock_gate u_compress_gate (
    .clk         (clk),
    .enable      (difference_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (compress_clk)
  );

  mlaa_clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (compress_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge difference_clk) begin
    digit_q <= digit_next;
    difference_q <= difference_next;
    base_q <= base_next;
  end

  always_ff @(posedge compress_clk) begin
    partial_q <= partial_next;
  end

  always_ff @(posedge resolve_clk) begin
    pixels <= pixel_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      difference_valid <= 1'b0;
      compress_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      difference_valid <= in_valid;
      compress_valid <= difference_valid;
      out_valid <= compress_valid;
    end
  end

endmodule
