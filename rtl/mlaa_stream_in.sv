// Pixel input port

module mlaa_stream_in #(
  parameter int LANES = mlaa_pkg::LANES
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                port_rst,
  input  logic                test_en,

  // AXI4-Stream slave
  input  logic [255:0]        pix_in_tdata,
  input  logic                pix_in_tvalid,
  output logic                pix_in_tready,
  input  logic                pix_in_tlast,
  input  logic                pix_in_tuser,

  // shadow settings, STRIP_HEIGHT as it stood two cycles ago
  input  logic                settings_valid,
  input  logic                set_enable,
  input  logic [11:0]         set_height,

  // strip control
  input  logic                strip_done,
  output logic                strip_start,
  output logic                frame_error,

  // launch side
  output logic                word_ready,
  input  logic                claim,
  input  logic                group_valid,
  input  logic                load,
  input  logic                shift,
  input  logic [2:0]          phase,
  output logic [LANES*32-1:0] group_pixels,
  output logic [255:0]        load_pixels
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int GROUP_WIDTH = LANES * 32;

  logic                    tready_q;
  logic                    port_clk;
  logic [255:0]            port_data;
  logic                    port_last;
  logic                    port_user;
  logic                    port_seen;
  logic                    port_taken;
  logic                    port_valid;

  logic                    receiving;
  logic                    waiting;
  logic [5:0]              line_beat;
  logic [17:0]             remaining;
  logic [11:0]             start_height;
  logic                    start;
  logic                    push;
  logic                    discard;
  logic                    misframed;

  logic [255:0]            entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   available;
  logic [POINTER_BITS+1:0] committed;
  logic                    space_ok;
  logic                    beats_left;
  logic                    tready_next;
  logic                    latest_clk;
  logic                    group_clk;
  logic [255:0]            latest_q;
  logic [511:0]            window;
  logic [GROUP_WIDTH-1:0]  candidate [8];
  logic [GROUP_WIDTH-1:0]  group_q;

  // register the port
  mlaa_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (tready_q | core_rst),
    .test_enable (test_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= pix_in_tdata;
    port_last <= pix_in_tlast;
    port_user <= pix_in_tuser;
  end

  // The raw valid needs no reset because port_taken qualifies it.
  always_ff @(posedge clk) begin
    port_seen <= pix_in_tvalid;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= tready_q;
    end
  end

  assign port_valid = port_seen & port_taken;
  assign pix_in_tready = tready_q & ~port_rst;

  // Frame the beat. A beat taken while idle was granted pix_in_tready from the
  // shadow copy of two cycles before this decision, with ENABLE at 1 and valid
  // settings, so a bundle that lands in between does not undo the grant. The
  // strip's THRESHOLD and STRIP_HEIGHT come from that same shadow copy, delayed
  // by two cycles in mlaa_strip_settings.
  assign start = port_valid & ~receiving & ~waiting & port_user;
  assign push = port_valid & (receiving | start);
  assign discard = port_valid & ~receiving & ~start;
  assign misframed = port_valid & receiving & (port_user | (port_last != (line_beat == 6'd63)));

  assign strip_start = start;
  assign frame_error = discard | misframed | (start & port_last);

  assign start_height = (set_height == 12'd0) ? 12'd1 : set_height;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      receiving <= 1'b0;
      waiting <= 1'b0;
      line_beat <= '0;
      remaining <= '0;
    end else begin
      if (start) begin
        receiving <= 1'b1;
        line_beat <= 6'd1;
        remaining <= {start_height, 6'd0} - 18'd1;
      end else if (push) begin
        line_beat <= line_beat + 6'd1;
        remaining <= remaining - 18'd1;
        if (remaining == 18'd1) begin
          receiving <= 1'b0;
          waiting <= 1'b1;
        end
      end
      if (strip_done) begin
        waiting <= 1'b0;
      end
    end
  end

  // Leave room for a beat taken in this cycle and one in the next, so that
  // tready can come straight from a flop.
  assign committed = (POINTER_BITS+2)'(count) + (POINTER_BITS+2)'(port_valid) + (POINTER_BITS+2)'(tready_q)
                     - (POINTER_BITS+2)'(load);
  assign space_ok = committed < (POINTER_BITS+2)'(DEPTH);

  // stop after the last beat of the strip
  assign beats_left = remaining > (18'(port_valid) + 18'(tready_q));

  always_comb begin
    if (receiving) begin
      tready_next = space_ok & beats_left;
    end else begin
      tready_next = space_ok & ~waiting & set_enable & settings_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
    end
  end

  // buffer the beats
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    mlaa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == POINTER_BITS'(index))) | core_rst),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= port_data;
    end

    assign entry[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      available <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(load);
      available <= available + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(claim);
    end
  end

  assign word_ready = available != '0;

  // Keep the latest beat. A group that ends in a new beat takes its pixels
  // from the new beat and the latest one, any other group from the latest
  // alone, so no older beat is kept. Past pixel 511 the step takes zeros.
  assign load_pixels = entry[read_pointer];
  assign window = {shift ? (load ? load_pixels : 256'd0) : latest_q, latest_q};

  mlaa_clock_gate u_latest_gate (
    .clk         (clk),
    .enable      (shift | core_rst),
    .test_enable (test_en),
    .gated_clk   (latest_clk)
  );

  always_ff @(posedge latest_clk) begin
    latest_q <= window[511:256];
  end

  // pick the group at its place in the window
  for (genvar group_phase = 0; group_phase < 8; group_phase++) begin : g_phase
    localparam int OFFSET = mlaa_pkg::word_offset(LANES, group_phase, LANES - 1);

    assign candidate[group_phase] = window[OFFSET*32 +: GROUP_WIDTH];
  end

  mlaa_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_q <= candidate[phase];
  end

  assign group_pixels = group_q;

  // Hold the check off until the first reset, because a two-state simulation
  // starts every flop at a random value.
  logic       reset_seen;
  logic [1:0] admitted;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst) reset_seen <= 1'b1;
    admitted <= {admitted[0], set_enable & settings_valid};
  end

  // A beat decided while idle was granted while ENABLE was 1 and the settings
  // were valid, two cycles before its decision.
  idle_beat_admitted: assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || !reset_seen)
    port_valid && !receiving && !waiting |-> admitted[1]);

endmodule
