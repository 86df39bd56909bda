// Edge record buffer

module mlaa_edgebuf #(
  parameter int LANES = mlaa_pkg::LANES,
  localparam int GROUPS = (mlaa_pkg::STRIP_WIDTH + LANES - 1) / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                           clk,
  input  logic                           core_rst,
  input  logic                           test_en,
  input  logic                           f_valid,
  input  logic [mlaa_pkg::LINE_BITS-1:0] f_line,
  input  logic [GROUP_BITS-1:0]          f_group,
  input  logic                           wr_valid,
  input  logic [mlaa_pkg::LINE_BITS-1:0] wr_line,
  input  logic [GROUP_BITS-1:0]          wr_group,
  input  logic [LANES*8-1:0]             wr_records,
  output logic [LANES*8-1:0]             rd_records
);

  localparam int WORD_RECORDS = 8;
  localparam int WORDS = mlaa_pkg::STRIP_WIDTH / WORD_RECORDS;
  localparam int LAST_PIXEL = mlaa_pkg::STRIP_WIDTH - 1;
  localparam int MACROS = 3;
  localparam int LAG = 8;

  // Reads are issued four cycles after the flag stage, writes at the flag
  // stage plus eight.
  localparam int READ_STAGE = 4;
  localparam int STAGES = READ_STAGE + 2;

  if (LANES < 2 || LANES > WORD_RECORDS) begin : g_lanes_unsupported
    $fatal(1, "mlaa_edgebuf supports 2 to 8 lanes");
  end

  logic                           line_valid;
  logic [mlaa_pkg::LINE_BITS-1:0] line_number;
  logic [GROUP_BITS-1:0]          line_group;
  logic                           first_gated_clk;
  logic [3:0]                     read_place;
  logic [9:0]                     read_first;
  logic [9:0]                     read_last;
  logic                           read_crosses;

  logic [MACROS-1:0]              read_enable;
  logic [7:0]                     read_address;
  logic [63:0]                    read_data [MACROS];
  logic [63:0]                    fetched;
  logic                           capture_gated_clk;
  logic [63:0]                    latest;
  logic [63:0]                    previous;
  logic [128+LANES*8-1:0]         buffered;
  logic                           select_gated_clk;

  logic [9:0]                     write_first;
  logic [3:0]                     write_place;
  logic [WORD_RECORDS*16-1:0]     assembly;
  logic                           write_pending;
  logic [1:0]                     write_macro;
  logic [7:0]                     write_address;
  logic                           write_half;
  logic                           address_gated_clk;
  logic [MACROS-1:0]              write_enable;
  logic [MACROS-1:0]              read_next;
  logic [MACROS-1:0]              write_next;

  // Return the slot and macro of a line, {slot, macro}, from the line plus
  // 4 * ahead modulo 12. A line 4 q + r is r + 4 (q mod 3) modulo 12, and q mod
  // 3 is the sum of its two-bit digits modulo 3, which avoids a divider.
  function automatic logic [3:0] place(input logic [mlaa_pkg::LINE_BITS-1:0] line, input logic [1:0] ahead);
    logic [mlaa_pkg::LINE_BITS:0] padded;
    logic [4:0]                   digits;
    logic [3:0]                   phase;
    padded = {1'b0, line};
    digits = 5'(ahead);
    for (int index = 2; index < mlaa_pkg::LINE_BITS; index += 2) begin
      digits = digits + 5'(padded[index +: 2]);
    end
    phase = {2'(digits % 3), line[1:0]};
    return {2'(phase / 3), 2'(phase % 3)};
  endfunction

  // take the launch
  mlaa_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (f_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (first_gated_clk)
  );

  always_ff @(posedge first_gated_clk) begin
    line_number <= f_line;
    line_group <= f_group;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= f_valid;
    end
  end

  // place line y - 8, which is y + 4 modulo 12, among the twelve record slots
  assign read_place = place(line_number, 2'd1);

  // A group reads the word of its last pixel when no earlier group of the
  // line has read it. Past pixel 511 that is word 64, which is not read but
  // enters the buffer as zeros, so the buffer keeps its pattern.
  assign read_first = 10'(LANES) * 10'(line_group);
  assign read_last = read_first + 10'(LANES - 1);
  assign read_crosses = read_first[2:0] > 3'(WORD_RECORDS - LANES);

  // carry the read address to the read stage and the group on to the select
  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_stage
    logic       prior_valid;
    logic [3:0] prior_offset;
    logic       valid;
    logic [3:0] offset;
    logic       gated_clk;

    if (stage == 2) begin : g_take
      assign prior_valid = line_valid;
      assign prior_offset = {~read_crosses, read_first[2:0]};
    end else begin : g_pass
      assign prior_valid = g_stage[stage-1].valid;
      assign prior_offset = g_stage[stage-1].offset;
    end

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      (prior_valid | core_rst),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      offset <= prior_offset;
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        valid <= 1'b0;
      end else begin
        valid <= prior_valid;
      end
    end

    if (stage <= READ_STAGE + 1) begin : g_fetch
      logic       prior_fetch;
      logic       prior_readable;
      logic [1:0] prior_macro;
      logic       fetch;
      logic       readable;
      logic [1:0] macro;

      if (stage == 2) begin : g_take
        assign prior_fetch = (read_first[2:0] == 3'd0) | read_crosses;
        assign prior_readable = (read_last[9:3] < 7'(WORDS)) & (line_number >= mlaa_pkg::LINE_BITS'(LAG));
        assign prior_macro = read_place[1:0];
      end else begin : g_pass
        assign prior_fetch = g_stage[stage-1].g_fetch.fetch;
        assign prior_readable = g_stage[stage-1].g_fetch.readable;
        assign prior_macro = g_stage[stage-1].g_fetch.macro;
      end

      always_ff @(posedge gated_clk) begin
        fetch <= prior_fetch;
        readable <= prior_readable;
        macro <= prior_macro;
      end
    end

    if (stage <= READ_STAGE) begin : g_address
      logic [1:0] prior_slot;
      logic [5:0] prior_word;
      logic [1:0] slot;
      logic [5:0] word;

      if (stage == 2) begin : g_take
        assign prior_slot = read_place[3:2];
        assign prior_word = read_last[8:3];
      end else begin : g_pass
        assign prior_slot = g_stage[stage-1].g_address.slot;
        assign prior_word = g_stage[stage-1].g_address.word;
      end

      always_ff @(posedge gated_clk) begin
        slot <= prior_slot;
        word <= prior_word;
      end
    end
  end

  // Read line y - 8 for the group that first needs the word. The macros are
  // kept idle during reset, when the valid bits may still hold their power-up
  // values.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_read_enable
    assign read_enable[macro] = g_stage[READ_STAGE].valid & ~core_rst & g_stage[READ_STAGE].g_fetch.fetch
                                & g_stage[READ_STAGE].g_fetch.readable
                                & (g_stage[READ_STAGE].g_fetch.macro == 2'(macro));
  end

  assign read_address = {g_stage[READ_STAGE].g_address.slot, g_stage[READ_STAGE].g_address.word};

  // find next cycle's reads one stage early
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_read_next
    assign read_next[macro] = g_stage[READ_STAGE-1].valid & ~core_rst & g_stage[READ_STAGE-1].g_fetch.fetch
                              & g_stage[READ_STAGE-1].g_fetch.readable
                              & (g_stage[READ_STAGE-1].g_fetch.macro == 2'(macro));
  end

  // shift the word into the buffer, zeros for lines before the strip
  always_comb begin
    case (g_stage[READ_STAGE+1].g_fetch.macro)
      2'd0: fetched = read_data[0];
      2'd1: fetched = read_data[1];
      default: fetched = read_data[2];
    endcase
    fetched = fetched & {64{g_stage[READ_STAGE+1].g_fetch.readable}};
  end

  mlaa_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((g_stage[READ_STAGE+1].valid & g_stage[READ_STAGE+1].g_fetch.fetch) | core_rst),
    .test_enable (test_en),
    .gated_clk   (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    latest <= fetched;
    previous <= latest;
  end

  // Select the group from the previous and latest words. The zero pad covers
  // offsets that no group uses.
  assign buffered = {(LANES*8)'(0), latest, previous};

  mlaa_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (g_stage[STAGES].valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (select_gated_clk)
  );

  always_ff @(posedge select_gated_clk) begin
    rd_records <= buffered[g_stage[STAGES].offset*8 +: LANES*8];
  end

  // Gather line y by pixel mod 16, which puts word w in half w mod 2. A word
  // is written in the cycle after its last record arrives. The next group may
  // overwrite that half with the word two ahead on the same edge, which the
  // macro does not see.
  assign write_first = 10'(LANES) * 10'(wr_group);

  for (genvar position = 0; position < 2 * WORD_RECORDS; position++) begin : g_gather
    logic [3:0] lane_index;
    logic       taken;
    logic [7:0] record;
    logic [7:0] kept;
    logic       gated_clk;

    assign lane_index = 4'(position) - write_first[3:0];
    assign taken = (lane_index < 4'(LANES)) && (write_first + 10'(lane_index) <= 10'(LAST_PIXEL));

    always_comb begin
      record = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_index == 4'(lane)) begin
          record = wr_records[lane*8 +: 8];
        end
      end
    end

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((wr_valid & taken) | core_rst),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kept <= record;
    end

    assign assembly[position*8 +: 8] = kept;
  end

  // A group completes the word of its first pixel when it holds the last
  // pixel of that word.
  assign write_place = place(wr_line, 2'd0);

  mlaa_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (wr_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (address_gated_clk)
  );

  always_ff @(posedge address_gated_clk) begin
    write_macro <= write_place[1:0];
    write_address <= {write_place[3:2], write_first[8:3]};
    write_half <= write_first[3];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= wr_valid & (write_first[2:0] >= 3'(WORD_RECORDS - LANES));
    end
  end

  // Hold the checks off until the first reset, because a two-state
  // simulation starts every flop, the reset synchronizer's included, at a
  // random value.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    assign write_enable[macro] = write_pending & ~core_rst & (write_macro == 2'(macro));

    // find next cycle's write from the group arriving now
    assign write_next[macro] = wr_valid & ~core_rst & (write_first[2:0] >= 3'(WORD_RECORDS - LANES))
                               & (write_place[1:0] == 2'(macro));

    mlaa_gated_sram_256x64 #(.AHEAD(1'b1)) u_sram (
      .clk         (clk),
      .core_rst    (core_rst),
      .test_en     (test_en),
      .access_next (read_next[macro] | write_next[macro]),
      .rd_en       (read_enable[macro]),
      .rd_addr     (read_address),
      .wr_en       (write_enable[macro]),
      .wr_addr     (write_address),
      .wr_data     (write_half ? assembly[127:64] : assembly[63:0]),
      .rd_data     (read_data[macro])
    );

    // In any cycle the write belongs to a launch at most four launches before
    // the read's, so to line y or y - 1, while the read is of line y - 8,
    // which lies in neither of their macros.
    one_access: assert property (@(posedge clk) disable iff (core_rst || !reset_seen)
      !(read_enable[macro] === 1'b1 && write_enable[macro] === 1'b1));
  end

  // Groups of a line launch in order, because the buffer holds the words read
  // by the groups before.
  groups_in_order: assert property (@(posedge clk) disable iff (core_rst || !reset_seen)
    f_valid && (f_group != '0) |-> (int'(f_group) < GROUPS) && (f_group == line_group + GROUP_BITS'(1)));

endmodule
