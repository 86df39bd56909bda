// Color line memory

module mlaa_sram_64x256 (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  localparam int DEPTH = 64;

  logic       access;
  logic [5:0] address;

  assign access = rd_en | wr_en;
  assign address = wr_en ? wr_addr : rd_addr;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (wr_en),
    .addr_in (address),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // single port, one access a cycle
  one_access: assert property (@(posedge clk) !(rd_en === 1'b1 && wr_en === 1'b1));

  // every address inside the macro
  read_inside: assert property (@(posedge clk) rd_en === 1'b1 |-> !$isunknown(rd_addr) && int'(rd_addr) < DEPTH);
  write_inside: assert property (@(posedge clk) wr_en === 1'b1 |-> !$isunknown(wr_addr) && int'(wr_addr) < DEPTH);

endmodule
