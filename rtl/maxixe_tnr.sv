// lane count of the build, 1 unless the build defines another
`ifndef TNR_LANES
`define TNR_LANES 1
`endif

module maxixe_tnr #(
  parameter int LANES = `TNR_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        s_raw_tvalid,
  output logic        s_raw_tready,
  input  logic [31:0] s_raw_tdata,
  input  logic        s_raw_tuser,
  input  logic        s_raw_tlast,

  input  logic        s_ref_tvalid,
  output logic        s_ref_tready,
  input  logic [47:0] s_ref_tdata,
  input  logic        s_ref_tuser,
  input  logic        s_ref_tlast,

  output logic        m_state_tvalid,
  input  logic        m_state_tready,
  output logic [47:0] m_state_tdata,
  output logic        m_state_tuser,
  output logic        m_state_tlast,

  output logic        m_filt_tvalid,
  input  logic        m_filt_tready,
  output logic [31:0] m_filt_tdata,
  output logic        m_filt_tuser,
  output logic        m_filt_tlast,

  output logic [6:0]  shift_x,
  output logic [6:0]  shift_y,
  output logic        shift_valid,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int FLUSH_DEPTH = 15;

  // frames this wide keep the smoother locked to the input
  localparam logic [11:0] LOCK_WIDTH = 12'd2016;

  // resets and branch clocks
  logic rst_n_sync;
  logic clk_lane;
  logic clk_smooth;
  logic clk_profile;
  logic clk_match;
  logic clk_config;
  logic cg_lane_en;
  logic cg_smooth_en;
  logic cg_profile_en;
  logic cg_match_en;
  logic cg_config_en;

  // skids
  logic        input_allow_empty;
  logic        input_allow_held;
  logic        raw_valid;
  logic        raw_pop;
  logic [33:0] raw_head;
  logic        ref_valid;
  logic        ref_pop;
  logic [43:0] ref_head;
  logic        state_room;
  logic        state_push;
  logic [47:0] state_data;
  logic        state_user;
  logic        state_last;
  logic        state_end;
  logic [50:0] state_head;
  logic        filt_room;
  logic        filt_push;
  logic [31:0] filt_data;
  logic        filt_user;
  logic        filt_last;
  logic [33:0] filt_head;

  // flow control and unit tag
  logic        advance;
  logic        tag_valid;
  logic        tag_sof;
  logic        tag_sol;
  logic        tag_eol;
  logic        tag_first_row;
  logic        tag_second_row;
  logic        tag_last_row;
  logic        tag_row_odd;
  logic        tag_first_frame;
  logic        tag_commit;
  logic [10:0] tag_unit;
  logic [10:0] tag_row;
  logic        tag_half;
  logic        beat_valid;
  logic        beat_sof;
  logic        beat_sol;
  logic [9:0]  beat_index;
  logic        smooth_busy;
  logic        lock_need;
  logic        join_ready;
  logic        owed_far_next;
  logic        room_far_next;
  logic        start_far_next;
  logic        write_hold;
  logic        smooth_locked;

  // configuration
  logic             cfg_enable;
  logic             cfg_wake;
  logic             commit_pending;
  logic [11:0]      act_width;
  logic [11:0]      act_height;
  logic [32*16-1:0] gain_table;
  logic [32*9-1:0]  weight_table;
  logic [3:0]       motion_shift;
  logic [11:0]      kernel_c0;
  logic [11:0]      kernel_c1;
  logic [11:0]      kernel_c2;
  logic [11:0]      prof_width;
  logic [11:0]      prof_height;
  logic             load_flow;
  logic             load_gain;
  logic             load_weight;
  logic             load_profile;
  logic             load_kernel;
  logic             raw_framing_err;
  logic             ref_framing_err;
  logic             ref_mismatch_err;
  logic             frame_done;
  logic             frame_active;

  // apb crossing
  logic        bridge_ready;
  logic        req_toggle;
  logic        req_write;
  logic [11:2] req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic        ack_slverr;
  logic [31:0] ack_rdata;

  // lanes
  logic [LANES*16-1:0] scaled;
  logic [LANES*9-1:0]  weight;
  logic [LANES*20-1:0] state;
  logic [LANES*16-1:0] rounded;
  logic [LANES*21-1:0] difference;
  logic [LANES*20-1:0] reference_state;
  logic [LANES-1:0]    force_weight;

  // motion and smoother stage 8 tag
  logic        s8_valid;
  logic        s8_sof;
  logic        s8_sol;
  logic        s8_eol;
  logic        s8_first_row;
  logic        s8_second_row;
  logic        s8_last_row;
  logic        s8_commit;
  logic [10:0] s8_unit;

  // line memories
  logic [1:0]  sd_read_enable;
  logic [9:0]  sd_read_addr;
  logic [63:0] sd_read_data;
  logic [1:0]  sd_write_enable;
  logic [9:0]  sd_write_addr;
  logic [31:0] sd_write_data;
  logic [1:0]       st_a_enable;
  logic [1:0][9:0]  st_a_addr;
  logic [63:0]      st_a_data;
  logic [1:0]       st_b_enable;
  logic [1:0]       st_b_write;
  logic [1:0][9:0]  st_b_addr;
  logic [LANES*32-1:0] st_b_wdata;
  logic [63:0]      st_b_data;
  logic [31:0] sd_unused_rdata0;
  logic [31:0] sd_unused_rdata1;

  // profile memories and matcher
  logic        col0_a_enable;
  logic        col0_a_write;
  logic        col0_a_read;
  logic [9:0]  col0_a_addr;
  logic [31:0] col0_a_wdata;
  logic [31:0] col0_a_rdata;
  logic        col0_b_enable;
  logic        col0_b_write;
  logic        col0_b_read;
  logic [9:0]  col0_b_addr;
  logic [31:0] col0_b_wdata;
  logic [31:0] col0_b_rdata;
  logic        col1_a_enable;
  logic        col1_a_write;
  logic        col1_a_read;
  logic [9:0]  col1_a_addr;
  logic [31:0] col1_a_wdata;
  logic [31:0] col1_a_rdata;
  logic        col1_b_enable;
  logic        col1_b_write;
  logic        col1_b_read;
  logic [9:0]  col1_b_addr;
  logic [31:0] col1_b_wdata;
  logic [31:0] col1_b_rdata;
  logic        hs_ren;
  logic [9:0]  hs_addr_a0;
  logic [9:0]  hs_addr_b0;
  logic [9:0]  hs_addr_a1;
  logic [9:0]  hs_addr_b1;
  logic        col_set_done;
  logic        frame_last;
  logic        frame_slot;
  logic        frame_first;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic        rp_wr_req;
  logic [10:0] rp_wr_row;
  logic [15:0] rp_wr_data;
  logic        profile_busy;
  logic        matcher_busy;
  logic        shift_due;
  logic        row_enable;
  logic        row_write;
  logic        row_read;
  logic [9:0]  row_addr;
  logic [63:0] row_wdata;
  logic [63:0] row_bit_mask;
  logic [63:0] row_rdata;

  // scan is stitched in the layout
  assign scan_out = 8'd0;

  tnr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // root clock gates
  tnr_clock_gate u_cg_lane (.clk(clk), .enable(cg_lane_en), .test_enable(test_mode), .gated_clk(clk_lane));
  tnr_clock_gate u_cg_smooth (.clk(clk), .enable(cg_smooth_en), .test_enable(test_mode), .gated_clk(clk_smooth));
  tnr_clock_gate u_cg_profile (.clk(clk), .enable(cg_profile_en), .test_enable(test_mode), .gated_clk(clk_profile));
  tnr_clock_gate u_cg_match (.clk(clk), .enable(cg_match_en), .test_enable(test_mode), .gated_clk(clk_match));
  tnr_clock_gate u_cg_config (.clk(clk), .enable(cg_config_en), .test_enable(test_mode), .gated_clk(clk_config));

  // configuration
  tnr_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .psel         (psel),
    .pwrite       (pwrite),
    .paddr        (paddr[11:2]),
    .pwdata       (pwdata[15:0]),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .bridge_ready (bridge_ready),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .ack_slverr   (ack_slverr),
    .ack_rdata    (ack_rdata)
  );

  tnr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .cfg_clk          (clk_config),
    .rst_n_sync       (rst_n_sync),
    .bridge_ready     (bridge_ready),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .ack_slverr       (ack_slverr),
    .ack_rdata        (ack_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_wake         (cfg_wake),
    .commit_pending   (commit_pending),
    .act_width        (act_width),
    .act_height       (act_height),
    .gain_table       (gain_table),
    .weight_table     (weight_table),
    .motion_shift     (motion_shift),
    .kernel_c0        (kernel_c0),
    .kernel_c1        (kernel_c1),
    .kernel_c2        (kernel_c2),
    .prof_width       (prof_width),
    .prof_height      (prof_height),
    .load_flow        (load_flow),
    .load_gain        (load_gain),
    .load_weight      (load_weight),
    .load_profile     (load_profile),
    .load_kernel      (load_kernel),
    .raw_framing_err  (raw_framing_err),
    .ref_framing_err  (ref_framing_err),
    .ref_mismatch_err (ref_mismatch_err),
    .frame_done       (frame_done),
    .frame_active     (frame_active),
    .shift_x          (shift_x),
    .shift_y          (shift_y),
    .shift_valid      (shift_valid)
  );

  // stream skids
  tnr_stream_skid #(
    .WIDTH (34)
  ) u_raw_skid (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .test_mode    (test_mode),
    .allow_empty  (input_allow_empty),
    .allow_held   (input_allow_held),
    .s_valid      (s_raw_tvalid),
    .s_ready      (s_raw_tready),
    .s_data       ({s_raw_tuser, s_raw_tlast, s_raw_tdata}),
    .m_valid      (raw_valid),
    .m_ready      (raw_pop),
    .m_data       (raw_head)
  );

  tnr_stream_skid #(
    .WIDTH (44)
  ) u_ref_skid (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .test_mode    (test_mode),
    .allow_empty  (input_allow_empty),
    .allow_held   (input_allow_held),
    .s_valid      (s_ref_tvalid),
    .s_ready      (s_ref_tready),
    .s_data       ({s_ref_tuser, s_ref_tlast, s_ref_tdata[44:24], s_ref_tdata[20:0]}),
    .m_valid      (ref_valid),
    .m_ready      (ref_pop),
    .m_data       (ref_head)
  );

  tnr_stream_skid #(
    .WIDTH (51)
  ) u_state_skid (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .test_mode    (test_mode),
    .allow_empty  (1'b1),
    .allow_held   (1'b1),
    .s_valid      (state_push),
    .s_ready      (state_room),
    .s_data       ({state_end, state_user, state_last, state_data}),
    .m_valid      (m_state_tvalid),
    .m_ready      (m_state_tready),
    .m_data       (state_head)
  );

  assign m_state_tuser = state_head[49];
  assign m_state_tlast = state_head[48];
  assign m_state_tdata = state_head[47:0];

  tnr_stream_skid #(
    .WIDTH (34)
  ) u_filt_skid (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .test_mode    (test_mode),
    .allow_empty  (1'b1),
    .allow_held   (1'b1),
    .s_valid      (filt_push),
    .s_ready      (filt_room),
    .s_data       ({filt_user, filt_last, filt_data}),
    .m_valid      (m_filt_tvalid),
    .m_ready      (m_filt_tready),
    .m_data       (filt_head)
  );

  assign m_filt_tuser = filt_head[33];
  assign m_filt_tlast = filt_head[32];
  assign m_filt_tdata = filt_head[31:0];

  // flow control
  tnr_flow_ctrl #(
    .LANES       (LANES),
    .FLUSH_DEPTH (FLUSH_DEPTH),
    .LOCK_WIDTH  (LOCK_WIDTH)
  ) u_flow_ctrl (
    .clk                (clk),
    .clk_lane           (clk_lane),
    .rst_n              (rst_n_sync),
    .s_raw_tvalid       (s_raw_tvalid),
    .s_ref_tvalid       (s_ref_tvalid),
    .raw_valid          (raw_valid),
    .raw_user           (raw_head[33]),
    .raw_last           (raw_head[32]),
    .ref_valid          (ref_valid),
    .ref_user           (ref_head[43]),
    .ref_last           (ref_head[42]),
    .state_room         (state_room),
    .filt_room          (filt_room),
    .state_out_valid    (m_state_tvalid),
    .state_out_ready    (m_state_tready),
    .state_out_end      (state_head[50]),
    .filt_out_valid     (m_filt_tvalid),
    .cfg_enable         (cfg_enable),
    .act_width          (act_width),
    .act_height         (act_height),
    .commit_pending     (commit_pending),
    .cfg_wake           (cfg_wake),
    .smooth_busy        (smooth_busy),
    .lock_need          (lock_need),
    .join_ready         (join_ready),
    .owed_far_next      (owed_far_next),
    .room_far_next      (room_far_next),
    .start_far_next     (start_far_next),
    .write_hold         (write_hold),
    .smooth_locked      (smooth_locked),
    .profile_busy       (profile_busy),
    .matcher_busy       (matcher_busy),
    .shift_due          (shift_due),
    .advance            (advance),
    .input_allow_empty  (input_allow_empty),
    .input_allow_held   (input_allow_held),
    .raw_pop            (raw_pop),
    .ref_pop            (ref_pop),
    .tag_valid          (tag_valid),
    .tag_sof            (tag_sof),
    .tag_sol            (tag_sol),
    .tag_eol            (tag_eol),
    .tag_first_row      (tag_first_row),
    .tag_second_row     (tag_second_row),
    .tag_last_row       (tag_last_row),
    .tag_row_odd        (tag_row_odd),
    .tag_first_frame    (tag_first_frame),
    .tag_commit         (tag_commit),
    .tag_unit           (tag_unit),
    .tag_row            (tag_row),
    .tag_half           (tag_half),
    .beat_valid         (beat_valid),
    .beat_sof           (beat_sof),
    .beat_sol           (beat_sol),
    .beat_index         (beat_index),
    .load_flow          (load_flow),
    .load_gain          (load_gain),
    .raw_framing_err    (raw_framing_err),
    .ref_framing_err    (ref_framing_err),
    .ref_mismatch_err   (ref_mismatch_err),
    .frame_done         (frame_done),
    .frame_active       (frame_active),
    .cg_lane_en         (cg_lane_en),
    .cg_smooth_en       (cg_smooth_en),
    .cg_profile_en      (cg_profile_en),
    .cg_match_en        (cg_match_en),
    .cg_config_en       (cg_config_en)
  );

  // pixel lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tnr_noise_gain #(
      .LANES (LANES),
      .LANE  (i)
    ) u_noise_gain (
      .clk             (clk_lane),
      .test_mode       (test_mode),
      .advance         (advance),
      .raw_beat        (raw_head[31:0]),
      .ref_pixels      (ref_head[41:0]),
      .half            (tag_half),
      .first_frame     (tag_first_frame),
      .gain_table      (gain_table),
      .difference      (difference[21*i +: 21]),
      .reference_state (reference_state[20*i +: 20]),
      .force_weight    (force_weight[i]),
      .scaled          (scaled[16*i +: 16])
    );

    tnr_recursion u_recursion (
      .clk             (clk_lane),
      .test_mode       (test_mode),
      .advance         (advance),
      .difference      (difference[21*i +: 21]),
      .reference_state (reference_state[20*i +: 20]),
      .force_weight    (force_weight[i]),
      .weight          (weight[9*i +: 9]),
      .state           (state[20*i +: 20]),
      .rounded         (rounded[16*i +: 16])
    );
  end

  tnr_motion #(
    .LANES (LANES)
  ) u_motion (
    .clk               (clk_lane),
    .rst_n             (rst_n_sync),
    .test_mode         (test_mode),
    .advance           (advance),
    .in_valid          (tag_valid),
    .in_sof            (tag_sof),
    .in_sol            (tag_sol),
    .in_eol            (tag_eol),
    .in_first_row      (tag_first_row),
    .in_second_row     (tag_second_row),
    .in_last_row       (tag_last_row),
    .in_row_odd        (tag_row_odd),
    .in_commit         (tag_commit),
    .in_unit           (tag_unit),
    .scaled            (scaled),
    .weight_table      (weight_table),
    .motion_shift      (motion_shift),
    .line_read_enable  (sd_read_enable),
    .line_read_addr    (sd_read_addr),
    .line_read_data    (sd_read_data),
    .line_write_enable (sd_write_enable),
    .line_write_addr   (sd_write_addr),
    .line_write_data   (sd_write_data),
    .load_weight       (load_weight),
    .weight            (weight),
    .out_valid         (s8_valid),
    .out_sof           (s8_sof),
    .out_sol           (s8_sol),
    .out_eol           (s8_eol),
    .out_first_row     (s8_first_row),
    .out_second_row    (s8_second_row),
    .out_last_row      (s8_last_row),
    .out_commit        (s8_commit),
    .out_unit          (s8_unit)
  );

  tnr_smoother #(
    .LANES      (LANES),
    .LOCK_WIDTH (LOCK_WIDTH)
  ) u_smoother (
    .clk               (clk_smooth),
    .rst_n             (rst_n_sync),
    .test_mode         (test_mode),
    .advance           (advance),
    .filt_room         (filt_room),
    .in_valid          (s8_valid),
    .in_sof            (s8_sof),
    .in_sol            (s8_sol),
    .in_eol            (s8_eol),
    .in_first_row      (s8_first_row),
    .in_second_row     (s8_second_row),
    .in_last_row       (s8_last_row),
    .in_commit         (s8_commit),
    .in_unit           (s8_unit),
    .act_width         (act_width),
    .act_height        (act_height),
    .state             (state),
    .rounded           (rounded),
    .kernel_c0         (kernel_c0),
    .kernel_c1         (kernel_c1),
    .kernel_c2         (kernel_c2),
    .line_a_enable     (st_a_enable),
    .line_a_addr       (st_a_addr),
    .line_a_data       (st_a_data),
    .line_b_enable     (st_b_enable),
    .line_b_write      (st_b_write),
    .line_b_addr       (st_b_addr),
    .line_b_wdata      (st_b_wdata),
    .line_b_data       (st_b_data),
    .state_push        (state_push),
    .state_data        (state_data),
    .state_user        (state_user),
    .state_last        (state_last),
    .state_end         (state_end),
    .filt_push         (filt_push),
    .filt_data         (filt_data),
    .filt_user         (filt_user),
    .filt_last         (filt_last),
    .load_kernel       (load_kernel),
    .lock_need         (lock_need),
    .join_ready        (join_ready),
    .owed_far_next     (owed_far_next),
    .room_far_next     (room_far_next),
    .start_far_next    (start_far_next),
    .write_hold        (write_hold),
    .smooth_locked     (smooth_locked),
    .smooth_busy       (smooth_busy)
  );

  // scaled-difference line memories: port A reads, port B writes
  tnr_sram_2p u_sd_line0 (
    .a_clk    (clk_lane),
    .a_enable (sd_read_enable[0]),
    .a_write  (1'b0),
    .a_read   (1'b1),
    .a_addr   (sd_read_addr),
    .a_wdata  (32'd0),
    .a_rdata  (sd_read_data[31:0]),
    .b_clk    (clk_lane),
    .b_enable (sd_write_enable[0]),
    .b_write  (1'b1),
    .b_read   (1'b0),
    .b_addr   (sd_write_addr),
    .b_wdata  (sd_write_data),
    .b_rdata  (sd_unused_rdata0)
  );

  tnr_sram_2p u_sd_line1 (
    .a_clk    (clk_lane),
    .a_enable (sd_read_enable[1]),
    .a_write  (1'b0),
    .a_read   (1'b1),
    .a_addr   (sd_read_addr),
    .a_wdata  (32'd0),
    .a_rdata  (sd_read_data[63:32]),
    .b_clk    (clk_lane),
    .b_enable (sd_write_enable[1]),
    .b_write  (1'b1),
    .b_read   (1'b0),
    .b_addr   (sd_write_addr),
    .b_wdata  (sd_write_data),
    .b_rdata  (sd_unused_rdata1)
  );

  tnr_sram_2p u_st_line0 (
    .a_clk    (clk_smooth),
    .a_enable (st_a_enable[0]),
    .a_write  (1'b0),
    .a_read   (1'b1),
    .a_addr   (st_a_addr[0]),
    .a_wdata  (32'd0),
    .a_rdata  (st_a_data[31:0]),
    .b_clk    (clk_smooth),
    .b_enable (st_b_enable[0]),
    .b_write  (st_b_write[0]),
    .b_read   (~st_b_write[0]),
    .b_addr   (st_b_addr[0]),
    .b_wdata  (st_b_wdata[31:0]),
    .b_rdata  (st_b_data[31:0])
  );

  tnr_sram_2p u_st_line1 (
    .a_clk    (clk_smooth),
    .a_enable (st_a_enable[1]),
    .a_write  (1'b0),
    .a_read   (1'b1),
    .a_addr   (st_a_addr[1]),
    .a_wdata  (32'd0),
    .a_rdata  (st_a_data[63:32]),
    .b_clk    (clk_smooth),
    .b_enable (st_b_enable[1]),
    .b_write  (st_b_write[1]),
    .b_read   (~st_b_write[1]),
    .b_addr   (st_b_addr[1]),
    .b_wdata  (st_b_wdata[LANES*32-1 -: 32]),
    .b_rdata  (st_b_data[63:32])
  );

  // profiles and shift search
  tnr_profile u_profile (
    .clk             (clk_profile),
    .rst_n           (rst_n_sync),
    .test_mode       (test_mode),
    .advance         (advance),
    .tag_valid       (beat_valid),
    .tag_sof         (beat_sof),
    .tag_sol         (beat_sol),
    .tag_eol         (tag_eol),
    .tag_last_row    (tag_last_row),
    .tag_commit      (tag_commit),
    .tag_first_frame (tag_first_frame),
    .tag_row         (tag_row),
    .tag_beat        (beat_index),
    .pixel0_upper    (raw_head[15:8]),
    .pixel1_upper    (raw_head[31:24]),
    .prof_width      (prof_width),
    .prof_height     (prof_height),
    .load_profile    (load_profile),
    .col0_a_enable   (col0_a_enable),
    .col0_a_write    (col0_a_write),
    .col0_a_read     (col0_a_read),
    .col0_a_addr     (col0_a_addr),
    .col0_a_wdata    (col0_a_wdata),
    .col0_a_rdata    (col0_a_rdata),
    .col0_b_enable   (col0_b_enable),
    .col0_b_write    (col0_b_write),
    .col0_b_read     (col0_b_read),
    .col0_b_addr     (col0_b_addr),
    .col0_b_wdata    (col0_b_wdata),
    .col1_a_enable   (col1_a_enable),
    .col1_a_write    (col1_a_write),
    .col1_a_read     (col1_a_read),
    .col1_a_addr     (col1_a_addr),
    .col1_a_wdata    (col1_a_wdata),
    .col1_a_rdata    (col1_a_rdata),
    .col1_b_enable   (col1_b_enable),
    .col1_b_write    (col1_b_write),
    .col1_b_read     (col1_b_read),
    .col1_b_addr     (col1_b_addr),
    .col1_b_wdata    (col1_b_wdata),
    .hs_ren          (hs_ren),
    .hs_addr_a0      (hs_addr_a0),
    .hs_addr_b0      (hs_addr_b0),
    .hs_addr_a1      (hs_addr_a1),
    .hs_addr_b1      (hs_addr_b1),
    .col_set_done    (col_set_done),
    .frame_last      (frame_last),
    .frame_slot      (frame_slot),
    .frame_first     (frame_first),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .rp_wr_req       (rp_wr_req),
    .rp_wr_row       (rp_wr_row),
    .rp_wr_data      (rp_wr_data),
    .profile_busy    (profile_busy)
  );

  tnr_sram_2p u_col_prof0 (
    .a_clk    (clk_profile),
    .a_enable (col0_a_enable),
    .a_write  (col0_a_write),
    .a_read   (col0_a_read),
    .a_addr   (col0_a_addr),
    .a_wdata  (col0_a_wdata),
    .a_rdata  (col0_a_rdata),
    .b_clk    (clk_profile),
    .b_enable (col0_b_enable),
    .b_write  (col0_b_write),
    .b_read   (col0_b_read),
    .b_addr   (col0_b_addr),
    .b_wdata  (col0_b_wdata),
    .b_rdata  (col0_b_rdata)
  );

  tnr_sram_2p u_col_prof1 (
    .a_clk    (clk_profile),
    .a_enable (col1_a_enable),
    .a_write  (col1_a_write),
    .a_read   (col1_a_read),
    .a_addr   (col1_a_addr),
    .a_wdata  (col1_a_wdata),
    .a_rdata  (col1_a_rdata),
    .b_clk    (clk_profile),
    .b_enable (col1_b_enable),
    .b_write  (col1_b_write),
    .b_read   (col1_b_read),
    .b_addr   (col1_b_addr),
    .b_wdata  (col1_b_wdata),
    .b_rdata  (col1_b_rdata)
  );

  tnr_matcher u_matcher (
    .clk          (clk_match),
    .rst_n        (rst_n_sync),
    .test_mode    (test_mode),
    .col_set_done (col_set_done),
    .frame_last   (frame_last),
    .frame_slot   (frame_slot),
    .frame_first  (frame_first),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .rp_wr_req    (rp_wr_req),
    .rp_wr_row    (rp_wr_row),
    .rp_wr_data   (rp_wr_data),
    .hs_ren       (hs_ren),
    .hs_addr_a0   (hs_addr_a0),
    .hs_addr_b0   (hs_addr_b0),
    .hs_addr_a1   (hs_addr_a1),
    .hs_addr_b1   (hs_addr_b1),
    .col0_a_rdata (col0_a_rdata),
    .col0_b_rdata (col0_b_rdata),
    .col1_a_rdata (col1_a_rdata),
    .col1_b_rdata (col1_b_rdata),
    .row_enable   (row_enable),
    .row_write    (row_write),
    .row_read     (row_read),
    .row_addr     (row_addr),
    .row_wdata    (row_wdata),
    .row_bit_mask (row_bit_mask),
    .row_rdata    (row_rdata),
    .shift_x      (shift_x),
    .shift_y      (shift_y),
    .shift_valid  (shift_valid),
    .shift_due    (shift_due),
    .matcher_busy (matcher_busy)
  );

  tnr_sram_1p u_row_prof (
    .clk      (clk_match),
    .enable   (row_enable),
    .write    (row_write),
    .read     (row_read),
    .addr     (row_addr),
    .wdata    (row_wdata),
    .bit_mask (row_bit_mask),
    .rdata    (row_rdata)
  );

endmodule
