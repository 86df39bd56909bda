// L2 return bus pipeline

module mlaa_l2_pipe (
  input  logic         clk_l2,
  input  logic [511:0] l2_w_data,
  input  logic [63:0]  l2_w_ctrl,
  output logic [511:0] l2_e_data,
  output logic [63:0]  l2_e_ctrl
);

  // Each stage is read through its inverted output so that synthesis can use one
  // QN-only flop a bit with no inverter. The second stage holds the complement.
  logic [575:0] stage_1;
  logic [575:0] stage_1_n;
  logic [575:0] stage_2;

  always_ff @(posedge clk_l2) begin
    stage_1 <= {l2_w_ctrl, l2_w_data};
    stage_2 <= stage_1_n;
  end

  assign stage_1_n = ~stage_1;
  assign {l2_e_ctrl, l2_e_data} = ~stage_2;

endmodule
