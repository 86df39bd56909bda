// Gated run table register file

module mlaa_gated_rf_64x64 #(
  parameter bit AHEAD = 1'b1,
  parameter bit READ_AHEAD = AHEAD,
  parameter bit WRITE_AHEAD = AHEAD
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_en,
  input  logic        read_next,
  input  logic        write_next,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data
);

  localparam int DEPTH = 64;

  logic read_enable_q;
  logic write_enable_q;
  logic read_enable;
  logic write_enable;
  logic read_clk;
  logic write_clk;

  // Register the next cycle's accesses beside the gates. Where the unit
  // cannot know a port's access a cycle early (its AHEAD at 0), that gate's
  // latch takes this cycle's.
  always_ff @(posedge clk) begin
    read_enable_q <= read_next;
    write_enable_q <= write_next;
  end

  assign read_enable = READ_AHEAD ? read_enable_q : rd_en;
  assign write_enable = WRITE_AHEAD ? write_enable_q : wr_en;

  // Each port has its own gate, because reads and writes of one macro
  // overlap in most cycles.
  mlaa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | core_rst),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  mlaa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | core_rst),
    .test_enable (test_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // The macro does not define a read of the word written on the same edge.
  no_read_of_write: assert property (@(posedge clk)
    !(rd_en === 1'b1 && wr_en === 1'b1 && (rd_addr == wr_addr) === 1'b1));

  // every address inside the macro
  read_inside: assert property (@(posedge clk) rd_en === 1'b1 |-> !$isunknown(rd_addr) && int'(rd_addr) < DEPTH);
  write_inside: assert property (@(posedge clk) wr_en === 1'b1 |-> !$isunknown(wr_addr) && int'(wr_addr) < DEPTH);

  // Hold the gate checks off until the first reset, because a two-state
  // simulation starts the enable flops and the reset synchronizer at random
  // values.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  // each gate open in exactly its port's access cycles
  read_gate_on_access: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || test_en !== 1'b0 || !reset_seen)
    rd_en === 1'b1 |-> read_enable === 1'b1);
  read_gate_off_idle: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || test_en !== 1'b0 || !reset_seen)
    rd_en === 1'b0 |-> read_enable === 1'b0);
  write_gate_on_access: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || test_en !== 1'b0 || !reset_seen)
    wr_en === 1'b1 |-> write_enable === 1'b1);
  write_gate_off_idle: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || test_en !== 1'b0 || !reset_seen)
    wr_en === 1'b0 |-> write_enable === 1'b0);

endmodule
