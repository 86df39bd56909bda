// Synchronizer

module mlaa_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The flops have only an inverted output, so each stage stores the complement of the
  // stage before it and no gate sits between two stages.
  logic [STAGES:0][WIDTH-1:0] chain;

  assign chain[0] = d;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      DFFHQNx1_ASAP7_75t_R u_flop (
        .CLK (clk),
        .D   (chain[stage][bit_index]),
        .QN  (chain[stage+1][bit_index])
      );
    end
  end

  // restore polarity after an odd count
  if (STAGES % 2 == 0) begin : g_even
    assign q = chain[STAGES];
  end else begin : g_odd
    assign q = ~chain[STAGES];
  end

endmodule
