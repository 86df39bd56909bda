// Flop with asynchronous reset and set, for Verilator

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input logic D,
  input logic RESETN,
  input logic SETN,
  input logic CLK
);

  // The kit's sequential UDP updates its output at once in Verilator, so the
  // next flop of a chain takes the new value on the same edge.
  logic state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) state <= 1'b0;
    else if (!SETN) state <= 1'b1;
    else state <= D;
  end

  assign QN = ~state;

endmodule
