module tnr_flow_ctrl #(
  parameter int          LANES       = 2,
  parameter int          FLUSH_DEPTH = 15,
  parameter logic [11:0] LOCK_WIDTH  = 12'd0
) (
  input  logic        clk,
  input  logic        clk_lane,
  input  logic        rst_n,
  input  logic        s_raw_tvalid,
  input  logic        s_ref_tvalid,
  input  logic        raw_valid,
  input  logic        raw_user,
  input  logic        raw_last,
  input  logic        ref_valid,
  input  logic        ref_user,
  input  logic        ref_last,
  input  logic        state_room,
  input  logic        filt_room,
  input  logic        state_out_valid,
  input  logic        state_out_ready,
  input  logic        state_out_end,
  input  logic        filt_out_valid,
  input  logic        cfg_enable,
  input  logic [11:0] act_width,
  input  logic [11:0] act_height,
  input  logic        commit_pending,
  input  logic        cfg_wake,
  input  logic        smooth_busy,
  input  logic        lock_need,
  input  logic        join_ready,
  input  logic        owed_far_next,
  input  logic        room_far_next,
  input  logic        start_far_next,
  input  logic        write_hold,
  input  logic        smooth_locked,
  input  logic        profile_busy,
  input  logic        matcher_busy,
  input  logic        shift_due,
  output logic        advance,
  output logic        input_allow_empty,
  output logic        input_allow_held,
  output logic        raw_pop,
  output logic        ref_pop,
  output logic        tag_valid,
  output logic        tag_sof,
  output logic        tag_sol,
  output logic        tag_eol,
  output logic        tag_first_row,
  output logic        tag_second_row,
  output logic        tag_last_row,
  output logic        tag_row_odd,
  output logic        tag_first_frame,
  output logic        tag_commit,
  output logic [10:0] tag_unit,
  output logic [10:0] tag_row,
  output logic        tag_half,
  output logic        beat_valid,
  output logic        beat_sof,
  output logic        beat_sol,
  output logic [9:0]  beat_index,
  output logic        load_flow,
  output logic        load_gain,
  output logic        raw_framing_err,
  output logic        ref_framing_err,
  output logic        ref_mismatch_err,
  output logic        frame_done,
  output logic        frame_active,
  output logic        cg_lane_en,
  output logic        cg_smooth_en,
  output logic        cg_profile_en,
  output logic        cg_match_en,
  output logic        cg_config_en
);

  logic        pipe_open;
  logic        first_pending;
  logic        active;

  logic [10:0] unit;
  logic [10:0] row;
  logic        in_frame;
  logic        frame_first;
  logic        frame_commit;
  logic        commit_taken;
  logic [4:0]  flush_count;
  logic        flush_pending;
  logic [1:0]  frames_open;

  logic [10:0] last_unit;
  logic [10:0] last_row;
  logic        at_line_start;
  logic        take;
  logic        flush;
  logic        drop;
  logic        beat_end;
  logic        beat_first;
  logic        frame_start;
  logic        frame_taken;

  logic [10:0] unit_after;
  logic [10:0] row_after;
  logic        in_frame_after;
  logic [9:0]  beat_after;
  logic [9:0]  last_beat;
  logic        line_end_after;
  logic        refuse_empty;
  logic        refuse_held;
  logic        frame_lock;
  logic        empty_first;
  logic        empty_row0;
  logic        empty_far;
  logic        held_first;
  logic        held_row0;
  logic        held_far;
  logic        empty_start;
  logic        held_start;

  // active work, sampled by the root-gate enables
  assign active = (cfg_enable & (s_raw_tvalid | s_ref_tvalid | raw_valid | ref_valid)) | in_frame |
                  flush_pending | smooth_busy | profile_busy | state_out_valid | filt_out_valid;

  // Root-gate enables, free-running clock. The gates are open during reset, so that every
  // branch register takes its reset on a clock edge even where the reset net never toggles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_open <= 1'b0;
      cg_lane_en <= 1'b1;
      cg_smooth_en <= 1'b1;
      cg_profile_en <= 1'b1;
      cg_match_en <= 1'b1;
      cg_config_en <= 1'b1;
    end else begin
      pipe_open <= active;
      cg_lane_en <= active;
      cg_smooth_en <= active;
      cg_profile_en <= active;
      cg_match_en <= active | matcher_busy;
      cg_config_en <= active | shift_due | cfg_wake;
    end
  end

  // next frame after reset or enable is a first frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
    end else if (!cfg_enable) begin
      first_pending <= 1'b1;
    end else if (frame_start) begin
      first_pending <= 1'b0;
    end
  end

  // unit at the skid head
  assign last_unit = (LANES == 2) ? act_width[11:1] - 11'd1 : 11'(act_width - 12'd1);
  assign last_row = 11'(act_height - 12'd1);

  assign at_line_start = (unit == 11'd0);
  assign tag_sof = ~in_frame;
  assign tag_sol = at_line_start;
  assign tag_eol = (unit == last_unit);
  assign tag_first_row = (row == 11'd0);
  assign tag_second_row = (row == 11'd1);
  assign tag_last_row = (row == last_row);
  assign tag_row_odd = row[0];
  assign tag_unit = unit;
  assign tag_row = row;
  assign tag_half = (LANES == 2) ? 1'b0 : unit[0];
  assign tag_first_frame = in_frame ? frame_first : first_pending;
  assign tag_commit = in_frame ? frame_commit : (commit_pending & ~commit_taken);

  // advance
  assign take = raw_valid & ref_valid & (in_frame | (cfg_enable & raw_user));
  // The filtered skid holds the pipeline only while the smoother is locked to it.
  assign flush = flush_pending;
  assign advance = pipe_open & state_room & ~write_hold & (~lock_need | (filt_room & join_ready)) & (take | flush);
  assign tag_valid = take;

  assign frame_taken = advance & take;
  assign frame_start = frame_taken & ~in_frame;
  assign load_flow = frame_start & tag_commit;
  assign load_gain = frame_start & tag_commit;

  // beats outside a frame without TUSER are dropped
  assign drop = pipe_open & cfg_enable & raw_valid & ref_valid & ~in_frame & ~raw_user;
  assign beat_end = (LANES == 2) ? 1'b1 : unit[0];
  assign raw_pop = (frame_taken & beat_end) | drop;
  assign ref_pop = raw_pop;

  // Waits are taken at the ports, never behind them, so that the state latency of an
  // accepted beat does not grow. TREADY is registered, so the refusal judges the beat that
  // would arrive after this edge: at the head position with the skid empty, one beat on
  // with one beat held.
  assign unit_after = !frame_taken ? unit : (tag_eol ? 11'd0 : unit + 11'd1);
  assign row_after = !(frame_taken & tag_eol) ? row : (tag_last_row ? 11'd0 : row + 11'd1);
  assign in_frame_after = frame_taken ? ~(tag_eol & tag_last_row) : in_frame;
  assign beat_after = (LANES == 2) ? unit_after[9:0] : unit_after[10:1];
  assign last_beat = 10'(act_width[11:1] - 11'd1);
  assign line_end_after = (beat_after == last_beat);

  // Waits come only at a line's first beat, because inside a line the pipeline moves only with
  // input. A line that the smoother does not take in step starts once the smoother's distance
  // behind the input fits the state line memories, and a frame start also waits while the smoother
  // is locked to the previous frame, whose last units need the tail flush to reach C12.
  assign frame_lock = (act_width >= LOCK_WIDTH);
  assign empty_first = ~in_frame_after | (beat_after == 10'd0);
  assign empty_row0 = ~in_frame_after | (row_after == 11'd0);
  assign held_first = in_frame_after & line_end_after;
  assign held_row0 = (row_after == last_row);
  assign empty_start = ~in_frame_after;
  assign held_start = ~in_frame_after | (line_end_after & (row_after == last_row));

  assign empty_far = empty_row0 ? start_far_next : (room_far_next & ~frame_lock);
  assign held_far = held_row0 ? start_far_next : (room_far_next & ~frame_lock);

  assign refuse_empty = (in_frame_after & frame_lock & (row_after == 11'd1) & (beat_after == 10'd0) & owed_far_next) |
                        (empty_first & empty_far) |
                        (empty_start & (~cfg_enable | smooth_locked));
  assign refuse_held = (in_frame_after & frame_lock & (row_after == 11'd0) & line_end_after & owed_far_next) |
                       (held_first & held_far) |
                       (held_start & (~cfg_enable | smooth_locked));

  // At one lane a beat is taken beside a held one only when the held beat leaves on the
  // next advance, since it would otherwise wait a cycle in the spare entry.
  assign input_allow_empty = pipe_open & ~refuse_empty;
  assign input_allow_held = pipe_open & ~refuse_held & ((LANES == 2) | (frame_taken & ~unit[0]));

  // counters and frame flags
  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      unit <= 11'd0;
      row <= 11'd0;
      in_frame <= 1'b0;
      frame_first <= 1'b0;
      frame_commit <= 1'b0;
      flush_count <= 5'd0;
    end else if (advance && take) begin
      if (tag_eol) begin
        unit <= 11'd0;
        row <= tag_last_row ? 11'd0 : row + 11'd1;
        in_frame <= ~tag_last_row;
        flush_count <= 5'(FLUSH_DEPTH);
      end else begin
        unit <= unit + 11'd1;
        in_frame <= 1'b1;
        flush_count <= 5'd0;
      end
      if (!in_frame) begin
        frame_first <= first_pending;
        frame_commit <= tag_commit;
      end
    end else if (advance && flush_count != 5'd0) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  assign flush_pending = (flush_count != 5'd0);

  // commit taken until the registers drop pending
  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      commit_taken <= 1'b0;
    end else if (load_flow) begin
      commit_taken <= 1'b1;
    end else if (!commit_pending) begin
      commit_taken <= 1'b0;
    end
  end

  // beat view for the profile and the framing checks, taken with the beat's last unit
  assign beat_index = (LANES == 2) ? unit[9:0] : unit[10:1];
  assign beat_sol = (beat_index == 10'd0);
  assign beat_first = tag_first_row & beat_sol;
  assign beat_sof = beat_first;
  assign beat_valid = take & beat_end;

  // framing checks at each beat's pop
  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      raw_framing_err <= 1'b0;
      ref_framing_err <= 1'b0;
      ref_mismatch_err <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      raw_framing_err <= drop | (frame_taken & beat_end & ((raw_user != beat_first) | (raw_last != tag_eol)));
      ref_framing_err <= frame_taken & beat_end & ((ref_user != beat_first) | (ref_last != tag_eol));
      ref_mismatch_err <= frame_taken & beat_end & ((ref_user != raw_user) | (ref_last != raw_last));
      frame_done <= state_out_valid & state_out_ready & state_out_end;
    end
  end

  // frames between first unit and last state beat
  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      frames_open <= 2'd0;
    end else begin
      frames_open <= frames_open + {1'b0, frame_start} - {1'b0, state_out_valid & state_out_ready & state_out_end};
    end
  end

  assign frame_active = (frames_open != 2'd0);

endmodule
