// Edge record buffer

module mlaa_edgebuf #(
  parameter int LANES = mlaa_pkg::LANES,
  localparam int GROUP_BITS = $clog2(mlaa_pkg::STRIP_WIDTH / LANES)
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

  localparam int WORD_GROUPS = mlaa_pkg::BEAT_PIXELS / LANES;
  localparam int PART_BITS = $clog2(WORD_GROUPS);
  localparam int WORD_BITS = GROUP_BITS - PART_BITS;
  localparam int MACROS = 3;
  localparam int LAG = 8;

  // Reads are issued four cycles after the flag stage and writes at the flag
  // stage plus eight, both multiples of the word length, so that reads fall in
  // the first cycle of a word and writes in the last.
  localparam int READ_STAGE = 4;
  localparam int STAGES = READ_STAGE + 2;

  if (LANES != 2 && LANES != 4) begin : g_lanes_unsupported
    $fatal(1, "mlaa_edgebuf supports 2 or 4 lanes");
  end

  logic                           line_valid;
  logic [mlaa_pkg::LINE_BITS-1:0] line_number;
  logic [GROUP_BITS-1:0]          line_group;
  logic                           first_gated_clk;
  logic [3:0]                     read_place;

  logic [MACROS-1:0]              read_enable;
  logic [7:0]                     read_address;
  logic [63:0]                    read_data [MACROS];
  logic                           capture_gated_clk;
  logic [63:0]                    read_word;
  logic                           select_gated_clk;

  logic [3:0]                     write_place;
  logic [PART_BITS-1:0]           write_part;
  logic [63:0]                    write_data;
  logic                           write_pending;
  logic [1:0]                     write_macro;
  logic [7:0]                     write_address;
  logic                           address_gated_clk;
  logic [MACROS-1:0]              write_enable;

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

  // carry the read address to the read stage and the group on to the select
  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_stage
    logic                 prior_valid;
    logic [PART_BITS-1:0] prior_part;
    logic                 prior_known;
    logic                 valid;
    logic [PART_BITS-1:0] part;
    logic                 known;
    logic                 gated_clk;

    if (stage == 2) begin : g_take
      assign prior_valid = line_valid;
      assign prior_part = line_group[PART_BITS-1:0];
      assign prior_known = line_number >= mlaa_pkg::LINE_BITS'(LAG);
    end else begin : g_pass
      assign prior_valid = g_stage[stage-1].valid;
      assign prior_part = g_stage[stage-1].part;
      assign prior_known = g_stage[stage-1].known;
    end

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      (prior_valid | core_rst),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      part <= prior_part;
      known <= prior_known;
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        valid <= 1'b0;
      end else begin
        valid <= prior_valid;
      end
    end

    if (stage <= READ_STAGE) begin : g_address
      logic [1:0]           prior_macro;
      logic [1:0]           prior_slot;
      logic [WORD_BITS-1:0] prior_word;
      logic [1:0]           macro;
      logic [1:0]           slot;
      logic [WORD_BITS-1:0] word;

      if (stage == 2) begin : g_take
        assign prior_macro = read_place[1:0];
        assign prior_slot = read_place[3:2];
        assign prior_word = line_group[GROUP_BITS-1:PART_BITS];
      end else begin : g_pass
        assign prior_macro = g_stage[stage-1].g_address.macro;
        assign prior_slot = g_stage[stage-1].g_address.slot;
        assign prior_word = g_stage[stage-1].g_address.word;
      end

      always_ff @(posedge gated_clk) begin
        macro <= prior_macro;
        slot <= prior_slot;
        word <= prior_word;
      end
    end else if (stage == READ_STAGE + 1) begin : g_capture
      logic [1:0] macro;

      always_ff @(posedge gated_clk) begin
        macro <= g_stage[stage-1].g_address.macro;
      end
    end
  end

  // Read the word of line y - 8 with the first group of a word. The macros
  // are kept idle during reset, when the valid bits may still hold their
  // power-up values.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_read_enable
    assign read_enable[macro] = g_stage[READ_STAGE].valid & ~core_rst & g_stage[READ_STAGE].known
                                & (g_stage[READ_STAGE].part == '0)
                                & (g_stage[READ_STAGE].g_address.macro == 2'(macro));
  end

  assign read_address = {g_stage[READ_STAGE].g_address.slot, g_stage[READ_STAGE].g_address.word};

  // hold the word for the other groups of the word
  mlaa_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((g_stage[READ_STAGE+1].valid & g_stage[READ_STAGE+1].known & (g_stage[READ_STAGE+1].part == '0))
                  | core_rst),
    .test_enable (test_en),
    .gated_clk   (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    case (g_stage[READ_STAGE+1].g_capture.macro)
      2'd0: read_word <= read_data[0];
      2'd1: read_word <= read_data[1];
      default: read_word <= read_data[2];
    endcase
  end

  // select the group, nothing for lines before the strip
  mlaa_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (g_stage[STAGES].valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (select_gated_clk)
  );

  always_ff @(posedge select_gated_clk) begin
    rd_records <= read_word[g_stage[STAGES].part*LANES*8 +: LANES*8] & {LANES*8{g_stage[STAGES].known}};
  end

  // gather line y into its word
  assign write_place = place(wr_line, 2'd0);
  assign write_part = wr_group[PART_BITS-1:0];

  for (genvar part = 0; part < WORD_GROUPS; part++) begin : g_gather
    logic [LANES*8-1:0] records;
    logic               gated_clk;

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((wr_valid & (write_part == PART_BITS'(part))) | core_rst),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      records <= wr_records;
    end

    assign write_data[part*LANES*8 +: LANES*8] = records;
  end

  mlaa_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (wr_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (address_gated_clk)
  );

  always_ff @(posedge address_gated_clk) begin
    write_macro <= write_place[1:0];
    write_address <= {write_place[3:2], wr_group[GROUP_BITS-1:PART_BITS]};
  end

  // write once the last group of the word is in
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= wr_valid & (write_part == PART_BITS'(WORD_GROUPS - 1));
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    assign write_enable[macro] = write_pending & ~core_rst & (write_macro == 2'(macro));

    mlaa_sram_256x64 u_sram (
      .clk     (clk),
      .rd_en   (read_enable[macro]),
      .rd_addr (read_address),
      .wr_en   (write_enable[macro]),
      .wr_addr (write_address),
      .wr_data (write_data),
      .rd_data (read_data[macro])
    );
  end

  // Line y - 8 is read while lines y and y - 1 are written, and the three lie
  // in different macros, so no macro sees both whatever the cycle.
  macros_apart: assert property (@(posedge clk) disable iff (core_rst)
    write_pending && g_stage[READ_STAGE].valid && g_stage[READ_STAGE].known
    |-> write_macro != g_stage[READ_STAGE].g_address.macro);

  // Groups of one word launch in consecutive cycles.
  whole_words: assert property (@(posedge clk) disable iff (core_rst)
    f_valid && (f_group[PART_BITS-1:0] != '0)
    |-> line_valid && (f_group == line_group + GROUP_BITS'(1)));

endmodule
