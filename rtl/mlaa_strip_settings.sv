// Settings of a strip's first beat

module mlaa_strip_settings (
  input  logic        clk,
  input  logic [7:0]  set_threshold,
  input  logic [11:0] set_height,
  output logic [7:0]  strip_threshold,
  output logic [11:0] strip_height
);

  // pix_in_tready is granted from the shadow copy in one cycle, the beat is
  // transferred at the next edge, and the start decision takes it from the
  // port register one cycle later. THRESHOLD and STRIP_HEIGHT are delayed by
  // those two cycles, so a strip runs on the bundle that granted its first
  // beat even when a new bundle lands in between. Only the values at a start
  // decision are read, so the flops need no reset.
  logic [7:0]  held_threshold;
  logic [11:0] held_height;

  always_ff @(posedge clk) begin
    held_threshold <= set_threshold;
    held_height <= set_height;
    strip_threshold <= held_threshold;
    strip_height <= held_height;
  end

endmodule
