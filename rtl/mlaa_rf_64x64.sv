// Run table register file

module mlaa_rf_64x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data
);

  localparam int DEPTH = 64;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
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

endmodule
