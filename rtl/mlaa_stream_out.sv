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

  localparam int GROUPS = (mlaa_pkg::STRIP_WIDTH + LANES - 1) / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // A group reaches the buffer this many cycles after its launch: two for
  // the input and line buffers, then luma, flags, search, weights and blend.
  localparam int LATENCY = 2 + mlaa_pkg::LUMA_LAT + mlaa_pkg::EDGE_LAT + mlaa_pkg::SEARCH_LAT
                           + mlaa_pkg::AREA_LAT + mlaa_pkg::BLEND_LAT;

  // A credit taken by a launch decision is free again for the decision
  // LATENCY + 3 cycles later: one cycle to the launch register, LATENCY to
  // the buffer, one in the buffer and one before the count shows the pop.
  // Hold a word for every word that the launches in that time can complete,
  // 15 at six lanes, 10 at four and 5 at two.
  localparam int RETURN_CYCLES = LATENCY + 3;
  localparam int WORDS = words_needed();
  localparam int COUNT_BITS = $clog2(WORDS + 1);

  // The output register's gate takes pix_out_tready through pop, and a gate
  // sees the clock a subtree earlier than its flops do, so that port path
  // loses the subtree's delay. Each of eight gates takes 32 bits, which lets
  // it stand low in the clock tree.
  localparam int OUT_GATES = 8;
  localparam int OUT_BITS = 256 / OUT_GATES;

  function automatic int words_needed();
    int most;
    int count;
    most = 0;
    for (int first = 0; first < GROUPS; first++) begin
      count = 0;
      for (int index = first; index < first + RETURN_CYCLES; index++) begin
        if (mlaa_pkg::word_step(LANES, (index % GROUPS) % 8, LANES)) begin
          count++;
        end
      end
      most = (count > most) ? count : most;
    end
    return most;
  endfunction

  logic [255:0]            entry [WORDS];
  logic [WORDS-1:0]        write_select;
  logic [WORDS-1:0]        read_select;
  logic [255:0]            head;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   credits;
  logic [GROUP_BITS-1:0]   group;
  logic [31:0]             pending_next [8];
  logic [255:0]            word;
  logic                    word_done;
  logic                    pop;

  logic [OUT_GATES-1:0]    out_clk;
  logic                    out_valid;
  logic                    out_final;
  logic [5:0]              beat;
  logic [11:0]             line;
  logic                    first_pending;

  // Place of the group's first pixel in its word, and where the group ends
  // a word, for each group index modulo 8
  function automatic int group_start(input int phase);
    return (LANES * phase) % 8;
  endfunction

  function automatic logic [7:0] done_mask();
    logic [7:0] mask;
    for (int phase = 0; phase < 8; phase++) begin
      mask[phase] = mlaa_pkg::word_step(LANES, phase, LANES);
    end
    return mask;
  endfunction

  localparam logic [7:0] DONE_PHASES = done_mask();

  // count the groups of the output line
  always_ff @(posedge clk) begin
    if (core_rst | strip_start) begin
      group <= '0;
    end else if (in_valid) begin
      group <= (group == GROUP_BITS'(GROUPS - 1)) ? '0 : group + 1'b1;
    end
  end

  assign word_done = in_valid & DONE_PHASES[group[2:0]];

  // Lay each lane on its pixel of the word. A lane that runs past the word
  // end starts the next word in the same items.
  for (genvar item = 0; item < 8; item++) begin : g_item
    logic [7:0]  item_phases;
    logic [7:0]  item_kept;
    logic [31:0] item_source [8];
    logic        item_clk;
    logic [31:0] pending_q;

    for (genvar phase = 0; phase < 8; phase++) begin : g_phase
      localparam int LANE = (item - group_start(phase) + 8) % 8;

      assign item_kept[phase] = item < group_start(phase);

      if (LANE < LANES) begin : g_taken
        assign item_phases[phase] = 1'b1;
        assign item_source[phase] = in_pixels[LANE*32 +: 32];
      end else begin : g_idle
        assign item_phases[phase] = 1'b0;
        assign item_source[phase] = '0;
      end
    end

    assign pending_next[item] = item_source[group[2:0]];

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid & item_phases[group[2:0]]) | core_rst),
      .test_enable (test_en),
      .gated_clk   (item_clk)
    );

    always_ff @(posedge item_clk) begin
      pending_q <= pending_next[item];
    end

    // Items before the group's start come from the word so far.
    assign word[item*32 +: 32] = item_kept[group[2:0]] ? pending_q : pending_next[item];
  end

  // buffer the finished words
  for (genvar index = 0; index < WORDS; index++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry_q;

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((word_done & write_select[index]) | core_rst),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= word;
    end

    assign entry[index] = entry_q;
  end

  assign pop = (count != '0) & (~out_valid | pix_out_tready);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_select <= WORDS'(1);
      read_select <= WORDS'(1);
      count <= '0;
      credits <= COUNT_BITS'(WORDS);
    end else begin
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

  // gate the output register in groups of bits
  for (genvar gate = 0; gate < OUT_GATES; gate++) begin : g_out_gate
    mlaa_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (pop | core_rst),
      .test_enable (test_en),
      .gated_clk   (out_clk[gate])
    );
  end

  // pick the oldest word with an AND-OR tree
  always_comb begin
    head = '0;
    for (int index = 0; index < WORDS; index++) begin
      head = head | ({256{read_select[index]}} & entry[index]);
    end
  end

  for (genvar gate = 0; gate < OUT_GATES; gate++) begin : g_out_bits
    logic [OUT_BITS-1:0] data_q;

    always_ff @(posedge out_clk[gate]) begin
      data_q <= head[gate*OUT_BITS +: OUT_BITS];
    end

    assign pix_out_tdata[gate*OUT_BITS +: OUT_BITS] = data_q;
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
