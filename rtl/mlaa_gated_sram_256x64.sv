// Gated edge record memory

module mlaa_gated_sram_256x64 #(
  parameter bit AHEAD = 1'b1
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_en,
  input  logic         access_next,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [63:0]  wr_data,
  output logic [63:0]  rd_data
);

  logic enable_q;
  logic enable;
  logic gated_clk;

  // Register the next cycle's access beside the gate. Where the unit cannot
  // know it a cycle early (AHEAD at 0), the gate's latch takes this cycle's.
  always_ff @(posedge clk) begin
    enable_q <= access_next;
  end

  assign enable = AHEAD ? enable_q : (rd_en | wr_en);

  mlaa_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | core_rst),
    .test_enable (test_en),
    .gated_clk   (gated_clk)
  );

  mlaa_sram_256x64 u_ram (
    .clk     (gated_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (rd_data)
  );

  // Hold the gate checks off until the first reset, because a two-state
  // simulation starts the enable flops and the reset synchronizer at random
  // values.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  // gate open in exactly the access cycles
  gate_on_access: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || test_en !== 1'b0 || !reset_seen)
    (rd_en | wr_en) === 1'b1 |-> enable === 1'b1);
  gate_off_idle: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || test_en !== 1'b0 || !reset_seen)
    (rd_en | wr_en) === 1'b0 |-> enable === 1'b0);

endmodule
