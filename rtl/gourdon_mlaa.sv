// Gourdon-MLAA engine

module gourdon_mlaa (
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_l2,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  // pixel input
  input  logic [255:0] pix_in_tdata,
  input  logic         pix_in_tvalid,
  output logic         pix_in_tready,
  input  logic         pix_in_tlast,
  input  logic         pix_in_tuser,

  // pixel output
  output logic [255:0] pix_out_tdata,
  output logic         pix_out_tvalid,
  input  logic         pix_out_tready,
  output logic         pix_out_tlast,
  output logic         pix_out_tuser,

  // L2 return bus
  input  logic [511:0] l2_w_data,
  input  logic [63:0]  l2_w_ctrl,
  output logic [511:0] l2_e_data,
  output logic [63:0]  l2_e_ctrl,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = mlaa_pkg::LANES;
  localparam int GROUP_BITS = mlaa_pkg::GROUP_BITS;
  localparam int LINE_BITS = mlaa_pkg::LINE_BITS;

  // Stop elaboration on lane counts that are not verified. An empty array is
  // an error in every tool, also where an elaboration message would only be
  // a warning.
  if (LANES != 2 && LANES != 4 && LANES != 6) begin : g_unsupported_lanes
    logic lanes_must_be_2_4_or_6 [0];
  end

  logic                  core_rst;
  logic                  core_port_rst;
  logic                  cfg_rst;
  logic                  cfg_port_rst;
  logic                  test_en;
  logic                  core_reset_request;
  logic                  core_reset_core;
  logic                  core_soft_reset;

  // register side
  logic                  bundle_req;
  logic                  bundle_restore;
  logic                  bundle_enable;
  logic [7:0]            bundle_threshold;
  logic [11:0]           bundle_height;
  logic                  bundle_ack;
  logic                  cfg_settings_valid;
  logic                  cfg_strip_toggle;
  logic                  cfg_sample_valid;
  logic                  cfg_strip_active;
  logic [15:0]           cfg_error_count;
  logic                  cfg_error_event;

  // core settings and status
  logic                  settings_valid;
  logic                  set_enable;
  logic [7:0]            set_threshold;
  logic [11:0]           set_height;
  logic [7:0]            strip_threshold;
  logic [11:0]           strip_height;
  logic                  strip_done;
  logic                  strip_active;
  logic                  frame_error;
  logic [11:0]           active_height;
  logic [7:0]            threshold;

  // ports and control
  logic                  strip_start;
  logic                  input_frame_error;
  logic                  word_ready;
  logic                  credit_ok;
  logic                  strip_end;
  logic                  claim;
  logic                  reserve;
  logic                  above_read;
  logic [3:0]            above_bank;
  logic [5:0]            above_word;
  logic                  group_valid;
  logic                  group_load;
  logic                  group_shift;
  logic [2:0]            group_phase;
  logic [3:0]            write_bank;
  logic [5:0]            write_word;
  logic                  luma_valid;
  logic                  has_left;
  logic                  has_above;
  logic [LANES-1:0]      is_blank;
  logic                  f_valid;
  logic [LINE_BITS-1:0]  f_line;
  logic [GROUP_BITS-1:0] f_group;
  logic                  read_valid;
  logic                  read_output;
  logic                  read_top;
  logic                  read_bottom;
  logic                  read_center;
  logic                  read_shift;
  logic                  read_first;
  logic                  read_last;
  logic [2:0]            read_phase;
  logic [3:0]            read_bank;
  logic [5:0]            read_word;

  // datapath
  logic [LANES*32-1:0]   line_pixels;
  logic [255:0]          load_pixels;
  logic [LANES*32-1:0]   above_pixels;
  logic                  line_luma_valid;
  logic [LANES*8-1:0]    line_luma;
  logic [LANES*8-1:0]    above_luma;
  logic                  left_clk;
  logic [7:0]            previous_luma;
  logic [7:0]            luma_left;
  logic [LANES-1:0]      f_left;
  logic [LANES-1:0]      f_top;
  logic                  v_valid;
  logic [LINE_BITS-1:0]  v_line;
  logic [GROUP_BITS-1:0] v_group;
  logic [LANES*8-1:0]    v_records;
  logic [LANES-1:0]      v_top_below;
  logic [LANES-1:0]      v_left_below;
  logic [LANES*3-1:0]    v_down;
  logic [LANES*2-1:0]    v_down_shape;
  logic [LANES*8-1:0]    e_records;
  logic                  d_valid;
  logic [LANES*52-1:0]   d_edges;
  logic                  weight_valid;
  logic [LANES*20-1:0]   weights;
  logic [LANES*32-1:0]   center;
  logic [LANES*32-1:0]   top;
  logic [LANES*32-1:0]   bottom;
  logic [LANES*32-1:0]   left;
  logic [LANES*32-1:0]   right;
  logic                  blend_valid;
  logic [LANES*32-1:0]   blend_pixels;

  // Scan chains are stitched after placement, so scan_in is not read here
  // and scan_out is tied low.
  assign test_en = scan_en | test_mode;
  assign scan_out = '0;

  // Hold the software reset off in scan shift and capture, where a synchronizer
  // flop may hold any shifted value.
  assign core_soft_reset = core_reset_core & ~test_en;

  // synchronize the resets
  mlaa_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .request  (core_soft_reset),
    .rst_out  (core_rst),
    .port_rst (core_port_rst)
  );

  mlaa_reset_sync u_cfg_reset (
    .clk      (clk_cfg),
    .rst_n_in (rst_cfg_n),
    .request  (1'b0),
    .rst_out  (cfg_rst),
    .port_rst (cfg_port_rst)
  );

  // pass the L2 bus across
  mlaa_l2_pipe u_l2_pipe (
    .clk_l2    (clk_l2),
    .l2_w_data (l2_w_data),
    .l2_w_ctrl (l2_w_ctrl),
    .l2_e_data (l2_e_data),
    .l2_e_ctrl (l2_e_ctrl)
  );

  // hold the registers and cross the settings
  mlaa_regs u_regs (
    .clk_cfg          (clk_cfg),
    .cfg_rst          (cfg_rst),
    .port_rst         (cfg_port_rst),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_irq          (cfg_irq),
    .core_reset_request (core_reset_request),
    .bundle_req       (bundle_req),
    .bundle_restore   (bundle_restore),
    .bundle_enable    (bundle_enable),
    .bundle_threshold (bundle_threshold),
    .bundle_height    (bundle_height),
    .bundle_ack       (bundle_ack),
    .settings_valid   (cfg_settings_valid),
    .strip_toggle     (cfg_strip_toggle),
    .sample_valid     (cfg_sample_valid),
    .strip_active     (cfg_strip_active),
    .error_count      (cfg_error_count),
    .error_event      (cfg_error_event)
  );

  mlaa_cdc_bundle u_cdc (
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (rst_cfg_n),
    .cfg_rst            (cfg_rst),
    .bundle_req         (bundle_req),
    .bundle_restore     (bundle_restore),
    .bundle_enable      (bundle_enable),
    .bundle_threshold   (bundle_threshold),
    .bundle_height      (bundle_height),
    .bundle_ack         (bundle_ack),
    .core_reset_request (core_reset_request),
    .cfg_settings_valid (cfg_settings_valid),
    .cfg_strip_toggle   (cfg_strip_toggle),
    .cfg_sample_valid   (cfg_sample_valid),
    .cfg_strip_active   (cfg_strip_active),
    .cfg_error_count    (cfg_error_count),
    .cfg_error_event    (cfg_error_event),
    .clk_core           (clk_core),
    .core_rst           (core_rst),
    .settings_valid     (settings_valid),
    .set_enable         (set_enable),
    .set_threshold      (set_threshold),
    .set_height         (set_height),
    .core_reset_core    (core_reset_core),
    .strip_done         (strip_done),
    .strip_active       (strip_active),
    .frame_error        (frame_error)
  );

  // the settings that a strip's first beat was granted with
  mlaa_strip_settings u_strip_settings (
    .clk             (clk_core),
    .set_threshold   (set_threshold),
    .set_height      (set_height),
    .strip_threshold (strip_threshold),
    .strip_height    (strip_height)
  );

  // take the input stream
  mlaa_stream_in u_stream_in (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .port_rst       (core_port_rst),
    .test_en        (test_en),
    .pix_in_tdata   (pix_in_tdata),
    .pix_in_tvalid  (pix_in_tvalid),
    .pix_in_tready  (pix_in_tready),
    .pix_in_tlast   (pix_in_tlast),
    .pix_in_tuser   (pix_in_tuser),
    .settings_valid (settings_valid),
    .set_enable     (set_enable),
    .set_height     (strip_height),
    .strip_done     (strip_done),
    .strip_start    (strip_start),
    .frame_error    (input_frame_error),
    .word_ready     (word_ready),
    .claim          (claim),
    .group_valid    (group_valid),
    .load           (group_load),
    .shift          (group_shift),
    .phase          (group_phase),
    .group_pixels   (line_pixels),
    .load_pixels    (load_pixels)
  );

  // launch groups and track strips
  mlaa_ctrl u_ctrl (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .test_en        (test_en),
    .set_threshold  (strip_threshold),
    .set_height     (strip_height),
    .strip_done     (strip_done),
    .strip_active   (strip_active),
    .frame_error    (frame_error),
    .strip_start    (strip_start),
    .frame_error_in (input_frame_error),
    .word_ready     (word_ready),
    .credit_ok      (credit_ok),
    .strip_end      (strip_end),
    .active_height  (active_height),
    .threshold      (threshold),
    .claim          (claim),
    .reserve        (reserve),
    .above_read     (above_read),
    .above_bank     (above_bank),
    .above_word     (above_word),
    .group_valid    (group_valid),
    .group_load     (group_load),
    .group_shift    (group_shift),
    .group_phase    (group_phase),
    .write_bank     (write_bank),
    .write_word     (write_word),
    .luma_valid     (luma_valid),
    .has_left       (has_left),
    .has_above      (has_above),
    .is_blank       (is_blank),
    .f_line         (f_line),
    .f_group        (f_group),
    .read_valid     (read_valid),
    .read_output    (read_output),
    .read_top       (read_top),
    .read_bottom    (read_bottom),
    .read_center    (read_center),
    .read_shift     (read_shift),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_phase     (read_phase),
    .read_bank      (read_bank),
    .read_word      (read_word)
  );

  // buffer the color lines
  mlaa_linebuf u_linebuf (
    .clk          (clk_core),
    .core_rst     (core_rst),
    .test_en      (test_en),
    .above_read   (above_read),
    .above_bank   (above_bank),
    .above_word   (above_word),
    .group_valid  (group_valid),
    .group_shift  (group_shift),
    .group_phase  (group_phase),
    .above_pixels (above_pixels),
    .write_valid  (group_load),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .write_pixels (load_pixels),
    .read_valid   (read_valid),
    .read_output  (read_output),
    .read_top     (read_top),
    .read_bottom  (read_bottom),
    .read_center  (read_center),
    .read_shift   (read_shift),
    .read_first   (read_first),
    .read_last    (read_last),
    .read_phase   (read_phase),
    .read_bank    (read_bank),
    .read_word    (read_word),
    .center       (center),
    .top          (top),
    .bottom       (bottom),
    .left         (left),
    .right        (right)
  );

  // form the luma of the arriving line and of the line above
  mlaa_luma u_line_luma (
    .clk       (clk_core),
    .core_rst  (core_rst),
    .test_en   (test_en),
    .in_valid  (luma_valid),
    .in_pixels (line_pixels),
    .out_valid (line_luma_valid),
    .out_luma  (line_luma)
  );

  // The line above moves in step with the arriving line, so its valid is
  // not needed.
  mlaa_luma u_above_luma (
    .clk       (clk_core),
    .core_rst  (core_rst),
    .test_en   (test_en),
    .in_valid  (luma_valid),
    .in_pixels (above_pixels),
    .out_valid (),
    .out_luma  (above_luma)
  );

  // keep the last luma of each group for the next one
  mlaa_clock_gate u_left_gate (
    .clk         (clk_core),
    .enable      (line_luma_valid | core_rst),
    .test_enable (test_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    previous_luma <= line_luma[(LANES-1)*8 +: 8];
  end

  assign luma_left = has_left ? previous_luma : 8'd0;

  // flag the edges
  mlaa_edge u_edge (
    .clk        (clk_core),
    .core_rst   (core_rst),
    .test_en    (test_en),
    .in_valid   (line_luma_valid),
    .luma       (line_luma),
    .luma_left  (luma_left),
    .luma_above (above_luma),
    .has_left   (has_left),
    .has_above  (has_above),
    .is_blank   (is_blank),
    .threshold  (threshold),
    .out_valid  (f_valid),
    .flag_left  (f_left),
    .flag_top   (f_top)
  );

  // measure the runs and keep the edge records
  mlaa_vsearch u_vsearch (
    .clk          (clk_core),
    .core_rst     (core_rst),
    .test_en      (test_en),
    .f_valid      (f_valid),
    .f_line       (f_line),
    .f_group      (f_group),
    .f_left       (f_left),
    .f_top        (f_top),
    .v_valid      (v_valid),
    .v_line       (v_line),
    .v_group      (v_group),
    .v_records    (v_records),
    .v_top_below  (v_top_below),
    .v_left_below (v_left_below),
    .v_down       (v_down),
    .v_down_shape (v_down_shape)
  );

  mlaa_edgebuf u_edgebuf (
    .clk        (clk_core),
    .core_rst   (core_rst),
    .test_en    (test_en),
    .f_valid    (f_valid),
    .f_line     (f_line),
    .f_group    (f_group),
    .wr_valid   (v_valid),
    .wr_line    (v_line),
    .wr_group   (v_group),
    .wr_records (v_records),
    .rd_records (e_records)
  );

  mlaa_hsearch u_hsearch (
    .clk           (clk_core),
    .core_rst      (core_rst),
    .test_en       (test_en),
    .in_valid      (v_valid),
    .in_line       (v_line),
    .in_group      (v_group),
    .in_records    (e_records),
    .in_top_below  (v_top_below),
    .in_left_below (v_left_below),
    .in_down       (v_down),
    .in_down_shape (v_down_shape),
    .d_valid       (d_valid),
    .d_edges       (d_edges)
  );

  // weigh the edges of launches that deliver output
  mlaa_area u_area (
    .clk       (clk_core),
    .core_rst  (core_rst),
    .test_en   (test_en),
    .in_valid  (d_valid & read_output),
    .edges     (d_edges),
    .out_valid (weight_valid),
    .weights   (weights)
  );

  // blend with the neighbors
  mlaa_blend u_blend (
    .clk       (clk_core),
    .core_rst  (core_rst),
    .test_en   (test_en),
    .in_valid  (weight_valid),
    .center    (center),
    .top       (top),
    .bottom    (bottom),
    .left      (left),
    .right     (right),
    .weights   (weights),
    .out_valid (blend_valid),
    .pixels    (blend_pixels)
  );

  // send the output stream
  mlaa_stream_out u_stream_out (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .port_rst       (core_port_rst),
    .test_en        (test_en),
    .reserve        (reserve),
    .credit_ok      (credit_ok),
    .in_valid       (blend_valid),
    .in_pixels      (blend_pixels),
    .strip_start    (strip_start),
    .active_height  (active_height),
    .strip_end      (strip_end),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tready (pix_out_tready),
    .pix_out_tlast  (pix_out_tlast),
    .pix_out_tuser  (pix_out_tuser)
  );

endmodule
