// Vertical run search

module mlaa_vsearch #(
  parameter int LANES = mlaa_pkg::LANES,
  localparam int GROUPS = (mlaa_pkg::STRIP_WIDTH + LANES - 1) / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                           clk,
  input  logic                           core_rst,
  input  logic                           test_en,
  input  logic                           f_valid,
  input  logic [mlaa_pkg::LINE_BITS-1:0] f_line,
  input  logic [GROUP_BITS-1:0]          f_group,
  input  logic [LANES-1:0]               f_left,
  input  logic [LANES-1:0]               f_top,
  output logic                           v_valid,
  output logic [mlaa_pkg::LINE_BITS-1:0] v_line,
  output logic [GROUP_BITS-1:0]          v_group,
  output logic [LANES*8-1:0]             v_records,
  output logic [LANES-1:0]               v_top_below,
  output logic [LANES-1:0]               v_left_below,
  output logic [LANES*3-1:0]             v_down,
  output logic [LANES*2-1:0]             v_down_shape
);

  // The run table is read four cycles after the flag stage, which brings the
  // search out at the flag stage plus seven and leaves the record buffer its
  // read of line y - 8 ahead of the horizontal search.
  localparam int PAD = 4;
  localparam int DEPTH = 8;

  logic                           window_valid;
  logic [mlaa_pkg::LINE_BITS-1:0] window_line;
  logic [GROUP_BITS-1:0]          window_group;
  logic                           window_first;
  logic [LANES*9-1:0]             window_left;
  logic [LANES*8-1:0]             window_top;

  logic [DEPTH-1:0]               previous_top;
  logic [LANES*DEPTH-1:0]         cross_a;
  logic [LANES*DEPTH-1:0]         cross_b;
  logic [LANES*DEPTH*2-1:0]       cross_shape;
  logic [LANES*8-1:0]             records;
  logic [LANES*3-1:0]             down;
  logic [LANES*2-1:0]             down_shape;
  logic                           search_gated_clk;

  // delay the flag stream to the table read
  for (genvar stage = 1; stage <= PAD; stage++) begin : g_pad
    logic                           prior_valid;
    logic [mlaa_pkg::LINE_BITS-1:0] prior_line;
    logic [GROUP_BITS-1:0]          prior_group;
    logic [LANES-1:0]               prior_left;
    logic [LANES-1:0]               prior_top;
    logic                           valid;
    logic [mlaa_pkg::LINE_BITS-1:0] line;
    logic [GROUP_BITS-1:0]          group;
    logic [LANES-1:0]               left;
    logic [LANES-1:0]               top;
    logic                           gated_clk;

    if (stage == 1) begin : g_take
      assign prior_valid = f_valid;
      assign prior_line = f_line;
      assign prior_group = f_group;
      assign prior_left = f_left;
      assign prior_top = f_top;
    end else begin : g_pass
      assign prior_valid = g_pad[stage-1].valid;
      assign prior_line = g_pad[stage-1].line;
      assign prior_group = g_pad[stage-1].group;
      assign prior_left = g_pad[stage-1].left;
      assign prior_top = g_pad[stage-1].top;
    end

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      (prior_valid | core_rst),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line <= prior_line;
      group <= prior_group;
      left <= prior_left;
      top <= prior_top;
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        valid <= 1'b0;
      end else begin
        valid <= prior_valid;
      end
    end
  end

  // read and rewrite the column entries
  mlaa_runtable #(.LANES(LANES)) u_runtable (
    .clk       (clk),
    .core_rst  (core_rst),
    .test_en   (test_en),
    .in_valid  (g_pad[PAD].valid),
    .in_line   (g_pad[PAD].line),
    .in_group  (g_pad[PAD].group),
    .in_left   (g_pad[PAD].left),
    .in_top    (g_pad[PAD].top),
    .out_valid (window_valid),
    .out_line  (window_line),
    .out_group (window_group),
    .out_first (window_first),
    .out_left  (window_left),
    .out_top   (window_top)
  );

  // pair each top flag with the one of the column to its left
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cross
    assign cross_b[lane*DEPTH +: DEPTH] = window_top[lane*DEPTH +: DEPTH];

    if (lane == 0) begin : g_first
      assign cross_a[0 +: DEPTH] = window_first ? '0 : previous_top;
    end else begin : g_next
      assign cross_a[lane*DEPTH +: DEPTH] = window_top[(lane-1)*DEPTH +: DEPTH];
    end
  end

  mlaa_classify #(.N(LANES*DEPTH)) u_classify (
    .a     (cross_a),
    .b     (cross_b),
    .shape (cross_shape)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [DEPTH:0]     left;
    logic [2*DEPTH-1:0] shapes;
    logic               up_run;
    logic [2:0]         up_length;
    logic               down_run;
    logic [2:0]         down_length;
    logic [2:0]         down_end;

    assign left = window_left[lane*(DEPTH+1) +: DEPTH+1];
    assign shapes = cross_shape[lane*2*DEPTH +: 2*DEPTH];

    // count set left flags above line y and below line y - 8
    always_comb begin
      up_run = 1'b1;
      up_length = 3'd0;
      for (int back = 1; back < DEPTH; back++) begin
        up_run = up_run & left[back];
        if (up_run) begin
          up_length = 3'(back);
        end
      end
    end

    always_comb begin
      down_run = 1'b1;
      down_length = 3'd0;
      for (int back = DEPTH - 1; back >= 1; back--) begin
        down_run = down_run & left[back];
        if (down_run) begin
          down_length = 3'(DEPTH - back);
        end
      end
    end

    assign down_end = 3'(DEPTH - 1) - down_length;

    // take the crossing at the run ends, nothing where the flag is clear
    assign records[lane*8] = window_top[lane*DEPTH];
    assign records[lane*8+1] = left[0];
    assign records[lane*8+2] = left[1];
    assign records[lane*8+3 +: 3] = left[0] ? up_length : 3'd0;
    assign records[lane*8+6 +: 2] = left[0] ? shapes[2*up_length +: 2] : 2'd0;

    assign down[lane*3 +: 3] = left[DEPTH] ? down_length : 3'd0;
    assign down_shape[lane*2 +: 2] = left[DEPTH] ? shapes[2*down_end +: 2] : 2'd0;
  end

  // search stage registers
  mlaa_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (window_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (search_gated_clk)
  );

  always_ff @(posedge search_gated_clk) begin
    previous_top <= window_top[(LANES-1)*DEPTH +: DEPTH];
    v_line <= window_line;
    v_group <= window_group;
    v_records <= records;
    for (int lane = 0; lane < LANES; lane++) begin
      v_top_below[lane] <= window_top[lane*DEPTH+DEPTH-1];
      v_left_below[lane] <= window_left[lane*(DEPTH+1)+DEPTH-1];
    end
    v_down <= down;
    v_down_shape <= down_shape;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= window_valid;
    end
  end

endmodule
