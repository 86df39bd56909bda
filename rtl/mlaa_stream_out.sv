// Pixel output port

module mlaa_stream_out #(
  parameter int LANES = mlaa_pkg::LANES
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                port_rst,
  input  logic                test_en,

  // launch credits
  input  logic                reserve,
  output logic                credit_ok,

  // blended groups
  input  logic                in_valid,
  input  logic [LANES*32-1:0] in_pixels,

  // strip framing
  input  logic                strip_start,
  input  logic [11:0]         active_height,
  output logic                strip_end,

  // AXI4-Stream master
  output logic [255:0]        pix_out_tdata,
  output logic                pix_out_tvalid,
  input  logic                pix_out_tready,
  output logic                pix_out_tlast,
  output logic                pix_out_tuser
);

  localparam int WORD_GROUPS = 8 / LANES;
  localparam int PHASE_BITS = $clog2(WORD_GROUPS);
  localparam int GROUP_WIDTH = LANES * 32;

  // A group reaches the buffer this many cycles after its launch: two for
  // the input and line buffers, then luma, flags, search, weights and blend.
  localparam int LATENCY = 2 + mlaa_pkg::LUMA_LAT + mlaa_pkg::EDGE_LAT + mlaa_pkg::SEARCH_LAT
                           + mlaa_pkg::AREA_LAT + mlaa_pkg::BLEND_LAT;

  // A credit returns LATENCY + WORD_GROUPS + 2 cycles after the launch
  // decision that took it. The last group of the word comes WORD_GROUPS - 1
  // cycles after the first, then spends a cycle in the buffer and one more
  // before the count shows it. Hold a word for every launch slot in that
  // time, 11 words at four lanes and 6 at two.
  localparam int RETURN_CYCLES = LATENCY + WORD_GROUPS + 2;
  localparam int WORDS = (RETURN_CYCLES + WORD_GROUPS - 1) / WORD_GROUPS;
  localparam int COUNT_BITS = $clog2(WORDS + 1);

  logic [255:0]            entry [WORDS];
  logic [WORDS-1:0]        write_select;
  logic [PHASE_BITS-1:0]   write_phase;
  logic [WORDS-1:0]        read_select;
  logic [255:0]            head;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   credits;
  logic                    word_done;
  logic                    pop;

  logic                    out_clk;
  logic                    out_valid;
  logic                    out_final;
  logic [5:0]              beat;
  logic [11:0]             line;
  logic                    first_pending;

  // write each group into its place in a word
  for (genvar index = 0; index < WORDS; index++) begin : g_entry
    for (genvar slot = 0; slot < WORD_GROUPS; slot++) begin : g_slot
      logic slot_clk;

      mlaa_clock_gate u_gate (
        .clk         (clk),
        .enable      ((in_valid & write_select[index] & (write_phase == PHASE_BITS'(slot))) | core_rst),
        .test_enable (test_en),
        .gated_clk   (slot_clk)
      );

      logic [GROUP_WIDTH-1:0] slot_q;

      always_ff @(posedge slot_clk) begin
        slot_q <= in_pixels;
      end

      assign entry[index][slot*GROUP_WIDTH +: GROUP_WIDTH] = slot_q;
    end
  end

  assign word_done = in_valid & (write_phase == PHASE_BITS'(WORD_GROUPS - 1));
  assign pop = (count != '0) & (~out_valid | pix_out_tready);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_select <= WORDS'(1);
      write_phase <= '0;
      read_select <= WORDS'(1);
      count <= '0;
      credits <= COUNT_BITS'(WORDS);
    end else begin
      if (in_valid) begin
        write_phase <= write_phase + 1'b1;
      end
      if (word_done) begin
        write_select <= {write_select[WORDS-2:0], write_select[WORDS-1]};
      end
      if (pop) begin
        read_select <= {read_select[WORDS-2:0], read_select[WORDS-1]};
      end
      count <= count + COUNT_BITS'(word_done) - COUNT_BITS'(pop);
      credits <= credits - COUNT_BITS'(reserve) + COUNT_BITS'(pop);
    end
  end

  assign credit_ok = credits != '0;

  // gate the output register
  mlaa_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop | core_rst),
    .test_enable (test_en),
    .gated_clk   (out_clk)
  );

  // pick the oldest word with an AND-OR tree
  always_comb begin
    head = '0;
    for (int index = 0; index < WORDS; index++) begin
      head = head | ({256{read_select[index]}} & entry[index]);
    end
  end

  always_ff @(posedge out_clk) begin
    pix_out_tdata <= head;
  end

  // frame the output beats
  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      pix_out_tlast <= 1'b0;
      pix_out_tuser <= 1'b0;
      out_final <= 1'b0;
      beat <= '0;
      line <= '0;
      first_pending <= 1'b0;
    end else begin
      if (pop) begin
        out_valid <= 1'b1;
        pix_out_tlast <= beat == 6'd63;
        pix_out_tuser <= first_pending;
        out_final <= (beat == 6'd63) & (line == active_height - 12'd1);
        first_pending <= 1'b0;
        beat <= beat + 6'd1;
        if (beat == 6'd63) begin
          line <= line + 12'd1;
        end
      end else if (pix_out_tready) begin
        out_valid <= 1'b0;
      end
      if (strip_start) begin
        beat <= '0;
        line <= '0;
        first_pending <= 1'b1;
      end
    end
  end

  assign strip_end = out_valid & pix_out_tready & out_final;
  assign pix_out_tvalid = out_valid & ~port_rst;

endmodule
