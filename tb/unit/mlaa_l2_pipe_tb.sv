// L2 pipeline bench

`timescale 1ns/1ps

module mlaa_l2_pipe_tb;

  logic         clk_l2 = 1'b0;
  logic [511:0] l2_w_data = '0;
  logic [63:0]  l2_w_ctrl = '0;
  logic [511:0] l2_e_data;
  logic [63:0]  l2_e_ctrl;
  logic [575:0] sent [3];
  int           errors = 0;
  int           checks = 0;

  always #0.5 clk_l2 = ~clk_l2;

  mlaa_l2_pipe u_pipe (
    .clk_l2    (clk_l2),
    .l2_w_data (l2_w_data),
    .l2_w_ctrl (l2_w_ctrl),
    .l2_e_data (l2_e_data),
    .l2_e_ctrl (l2_e_ctrl)
  );

  function automatic logic [575:0] random_word();
    logic [575:0] word;
    for (int part = 0; part < 18; part++) begin
      word[part*32 +: 32] = $urandom();
    end
    return word;
  endfunction

  // Drive one word after a clock edge and check the word sent two cycles earlier.
  task automatic step(input logic [575:0] word, input bit compare);
    @(posedge clk_l2);
    #0.2;
    if (compare) begin
      checks++;
      if ({l2_e_ctrl, l2_e_data} !== sent[1]) begin
        errors++;
        if (errors < 5) begin
          $display("BENCH FAIL at %0t: got %h, expected %h", $realtime, {l2_e_ctrl, l2_e_data},
                   sent[1]);
        end
      end
    end
    sent[1] = sent[0];
    sent[0] = word;
    {l2_w_ctrl, l2_w_data} = word;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("l2 bench: fill");
    step('0, 1'b0);
    step('0, 1'b0);

    $display("l2 bench: walking one and walking zero");
    for (int bit_index = 0; bit_index < 576; bit_index++) begin
      step(576'd1 << bit_index, 1'b1);
    end
    for (int bit_index = 0; bit_index < 576; bit_index++) begin
      step(~(576'd1 << bit_index), 1'b1);
    end

    $display("l2 bench: random words");
    for (int cycle = 0; cycle < 2000; cycle++) begin
      step(random_word(), 1'b1);
    end
    step('0, 1'b1);
    step('0, 1'b1);

    $display("l2 bench: %0d words compared", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
