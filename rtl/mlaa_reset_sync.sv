// Reset synchronizer

module mlaa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic request,
  output logic rst_out,
  output logic port_rst
);

  logic reset_n_1;
  logic reset_2;
  logic reset_3;
  logic reset_3_n;
  logic reset_4_n;
  logic port_reset_n;

  // First flop is forced low by SETN and loads the tie-low D inverted once released.
  // Second flop is forced high by RESETN and copies the first inverted, so its output
  // is an active-high reset that asserts at once and releases on a clock edge.
  DFFASRHQNx1_ASAP7_75t_R u_async_1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (reset_n_1)
  );

  DFFASRHQNx1_ASAP7_75t_R u_async_2 (
    .CLK    (clk),
    .D      (reset_n_1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (reset_2)
  );

  // Retime to clock edges. The last stage holds the complement so that both plain
  // flops map to QN-only cells without an inverter.
  // A synchronous request enters both plain stages and the port copy, so that a
  // request of one cycle still holds every reset output for two cycles.
  always_ff @(posedge clk) begin
    reset_3 <= reset_2 | request;
    reset_4_n <= reset_3_n & ~request;
  end

  assign reset_3_n = ~reset_3;
  assign rst_out = ~reset_4_n;

  // Copy the last stage for the port gates alone, so that the port paths start at a flop
  // with a fanout of one or two instead of the reset tree.
  always_ff @(posedge clk) begin
    port_reset_n <= reset_3_n & ~request;
  end

  assign port_rst = ~port_reset_n;

endmodule
