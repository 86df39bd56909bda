// Scan chain shift test

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;
  localparam int COMPARED_BITS = 256;
  localparam int SHOWN_MISMATCHES = 4;

  logic clk = 1'b0;
  logic [255:0] pix_in_tdata = '0;
  logic pix_in_tvalid = 1'b0;
  wire pix_in_tready;
  logic pix_in_tlast = 1'b0;
  logic pix_in_tuser = 1'b0;
  wire [255:0] pix_out_tdata;
  wire pix_out_tvalid;
  logic pix_out_tready = 1'b1;
  wire pix_out_tlast;
  wire pix_out_tuser;
  logic [511:0] l2_w_data = '0;
  logic [63:0] l2_w_ctrl = '0;
  wire [511:0] l2_e_data;
  wire [63:0] l2_e_ctrl;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_irq;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Every clock runs at 10 ns in shift, in phase, with the resets released.
  gourdon_mlaa dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .clk_l2         (clk),
    .clk_cfg        (clk),
    .rst_cfg_n      (1'b1),
    .pix_in_tdata   (pix_in_tdata),
    .pix_in_tvalid  (pix_in_tvalid),
    .pix_in_tready  (pix_in_tready),
    .pix_in_tlast   (pix_in_tlast),
    .pix_in_tuser   (pix_in_tuser),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tready (pix_out_tready),
    .pix_out_tlast  (pix_out_tlast),
    .pix_out_tuser  (pix_out_tuser),
    .l2_w_data      (l2_w_data),
    .l2_w_ctrl      (l2_w_ctrl),
    .l2_e_data      (l2_e_data),
    .l2_e_ctrl      (l2_e_ctrl),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_irq        (cfg_irq),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int longest;
    int errors;
    int cycles;
    logic [31:0] state;

    // read the chain lengths and inversions
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      value = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan: no length for chain %0d", chain);
        errors++;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value) || value < 0 || value > 1) begin
        $display("scan: no inversion for chain %0d", chain);
        errors++;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    if (errors) begin
      $error("scan: FAIL, chain description incomplete");
      $finish;
    end

    // draw a pseudo-random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int bit_index = 0; bit_index < longest + COMPARED_BITS; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain].push_back(state[0]);
      end
    end
    cycles = longest + COMPARED_BITS;
    $display("scan: shifting %0d cycles, longest chain %0d", cycles, longest);

    // Drive each bit before its rising edge and compare between edges. After
    // cycle n the output holds the bit that went in at cycle n - length + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - length[chain] + 1;
        if (sent >= 0 && sent < COMPARED_BITS) begin
          logic expected;
          expected = pattern[chain][sent] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN_MISMATCHES) begin
              $display("scan: chain %0d bit %0d reads %b, %b expected", chain, sent, scan_out[chain], expected);
            end
          end
        end
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d length %5d %s %0d bits compared, %0d mismatches: %s", chain, length[chain],
               invert[chain] ? "inverting    " : "non-inverting", compared[chain], mismatches[chain],
               (mismatches[chain] == 0 && compared[chain] == COMPARED_BITS) ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || compared[chain] != COMPARED_BITS) errors++;
    end
    if (errors == 0) begin
      $display("scan: PASS");
    end else begin
      $error("scan: FAIL, %0d chains", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $error("scan: FAIL, the run did not end");
    $finish;
  end

endmodule
