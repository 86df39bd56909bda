// Clock gate for proofs

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The proofs turn every flop into a free input, so the gate needs no latch.
  assign GCLK = CLK & (ENA | SE);

endmodule
