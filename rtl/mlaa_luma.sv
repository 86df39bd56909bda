// Pixel luma

module mlaa_luma #(
  parameter int N = mlaa_pkg::LANES
) (
  input  logic            clk,
  input  logic            core_rst,
  input  logic            test_en,
  input  logic            in_valid,
  // Alpha takes no part in the luma.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N*32-1:0] in_pixels,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            out_valid,
  output logic [N*8-1:0]  out_luma
);

  logic           gated_clk;
  logic [N*8-1:0] luma;

  function automatic logic [15:0] majority(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  for (genvar lane = 0; lane < N; lane++) begin : g_lane
    logic [15:0] red;
    logic [15:0] green;
    logic [15:0] blue;
    logic [15:0] row [13];
    logic [15:0] level1 [9];
    logic [15:0] level2 [6];
    logic [15:0] level3 [4];
    logic [15:0] level4 [3];
    logic [15:0] sum;
    logic [15:0] carry;
    logic        low_carry;

    assign red = {8'd0, in_pixels[lane*32 +: 8]};
    assign green = {8'd0, in_pixels[lane*32+8 +: 8]};
    assign blue = {8'd0, in_pixels[lane*32+16 +: 8]};

    // expand 77 R, 150 G and 29 B into shifted rows
    assign row[0] = red << 6;
    assign row[1] = red << 3;
    assign row[2] = red << 2;
    assign row[3] = red;
    assign row[4] = green << 7;
    assign row[5] = green << 4;
    assign row[6] = green << 2;
    assign row[7] = green << 1;
    assign row[8] = blue << 4;
    assign row[9] = blue << 3;
    assign row[10] = blue << 2;
    assign row[11] = blue;
    assign row[12] = 16'd128;

    // compress 13 rows to 9
    assign level1[0] = row[0] ^ row[4] ^ row[5];
    assign level1[1] = majority(row[0], row[4], row[5]) << 1;
    assign level1[2] = row[1] ^ row[8] ^ row[9];
    assign level1[3] = majority(row[1], row[8], row[9]) << 1;
    assign level1[4] = row[2] ^ row[6] ^ row[10];
    assign level1[5] = majority(row[2], row[6], row[10]) << 1;
    assign level1[6] = row[3] ^ row[7] ^ row[11];
    assign level1[7] = majority(row[3], row[7], row[11]) << 1;
    assign level1[8] = row[12];

    // compress 9 rows to 6
    assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
    assign level2[1] = majority(level1[0], level1[1], level1[2]) << 1;
    assign level2[2] = level1[3] ^ level1[4] ^ level1[5];
    assign level2[3] = majority(level1[3], level1[4], level1[5]) << 1;
    assign level2[4] = level1[6] ^ level1[7] ^ level1[8];
    assign level2[5] = majority(level1[6], level1[7], level1[8]) << 1;

    // compress 6 rows to 4
    assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
    assign level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
    assign level3[2] = level2[3] ^ level2[4] ^ level2[5];
    assign level3[3] = majority(level2[3], level2[4], level2[5]) << 1;

    // compress 4 rows to 3
    assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
    assign level4[1] = majority(level3[0], level3[1], level3[2]) << 1;
    assign level4[2] = level3[3];

    // compress 3 rows to 2
    assign sum = level4[0] ^ level4[1] ^ level4[2];
    assign carry = majority(level4[0], level4[1], level4[2]) << 1;

    // add the high bytes with the carry out of the low byte
    assign low_carry = sum[7:0] > ~carry[7:0];
    assign luma[lane*8 +: 8] = sum[15:8] + carry[15:8] + {7'd0, low_carry};
  end

  // gate the luma register
  mlaa_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_luma <= luma;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
