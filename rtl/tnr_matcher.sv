module tnr_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        col_set_done,
  input  logic        frame_last,
  input  logic        frame_slot,
  input  logic        frame_first,
  input  logic [11:0] frame_width,
  input  logic [11:0] frame_height,
  input  logic        rp_wr_req,
  input  logic [10:0] rp_wr_row,
  input  logic [15:0] rp_wr_data,

  output logic        hs_ren,
  output logic [9:0]  hs_addr_a0,
  output logic [9:0]  hs_addr_b0,
  output logic [9:0]  hs_addr_a1,
  output logic [9:0]  hs_addr_b1,
  input  logic [31:0] col0_a_rdata,
  input  logic [31:0] col0_b_rdata,
  input  logic [31:0] col1_a_rdata,
  input  logic [31:0] col1_b_rdata,

  output logic        row_enable,
  output logic        row_write,
  output logic        row_read,
  output logic [9:0]  row_addr,
  output logic [63:0] row_wdata,
  output logic [63:0] row_bit_mask,
  input  logic [63:0] row_rdata,

  output logic [6:0]  shift_x,
  output logic [6:0]  shift_y,
  output logic        shift_valid,
  output logic        shift_due,
  output logic        matcher_busy
);

  function automatic logic [5:0] magnitude(input logic [6:0] shift);
    magnitude = shift[6] ? 6'(-shift) : shift[5:0];
  endfunction

  function automatic logic [15:0] distance(input logic [15:0] a, input logic [15:0] b);
    distance = (a >= b) ? a - b : b - a;
  endfunction

  // least sum first, then least magnitude, then -s before +s, so the visiting
  // order of the shifts does not matter
  function automatic logic better(input logic [26:0] sum, input logic [6:0] shift,
                                  input logic [26:0] best_sum, input logic [6:0] best_shift);
    logic closer;
    logic negative;
    closer = magnitude(shift) < magnitude(best_shift);
    negative = (magnitude(shift) == magnitude(best_shift)) && shift[6] && !best_shift[6];
    better = (sum < best_sum) || ((sum == best_sum) && (closer || negative));
  endfunction

  logic        set_valid;
  logic        set_slot;
  logic [11:0] set_width;
  logic [11:0] set_height;
  logic        pair_valid;

  logic        h_run;
  logic        h_finished;
  logic        h_slot;
  logic [8:0]  h_step_last;
  logic        h_partial;
  logic [6:0]  h_shift;
  logic [8:0]  h_step;
  logic        h_prime;
  logic [6:0]  h_base;
  logic [9:0]  h_cur_a;
  logic [9:0]  h_cur_b;
  logic [9:0]  h_prev_a;
  logic [9:0]  h_prev_b;
  logic        h_step_end;

  logic [2:0]  h_valid_pipe;
  logic [2:0]  h_first_pipe;
  logic [2:0]  h_last_pipe;
  logic [2:0]  h_odd_pipe;
  logic [2:0]  h_end_pipe;
  logic        hs_ren_delay;

  logic        h_capture_clk;
  logic [31:0] capture_a0;
  logic [31:0] capture_b0;
  logic [31:0] capture_a1;
  logic [31:0] capture_b1;
  logic [15:0] saved_high;
  logic [31:0] cur_word_a;
  logic [31:0] cur_word_b;
  logic [31:0] prev_word_a;
  logic [31:0] prev_word_b;
  logic [15:0] cur_entry [4];
  logic [15:0] prev_entry [4];
  logic [3:0]  term_keep;

  logic [15:0] h_term [4];
  logic        h_term_valid;
  logic        h_term_first;
  logic        h_term_last;
  logic        h_term_end;
  logic [26:0] h_sum;
  logic        h_compare;
  logic        h_compare_end;
  logic [6:0]  h_compare_shift;
  logic [26:0] h_best_sum;
  logic [6:0]  h_best_shift;

  logic        frame_done;
  logic        strobe;
  logic        reset_seen;

  logic [15:0] cur_low;
  logic [15:0] cur_high;
  logic        pair_start;
  logic        v_run;
  logic        v_slot;
  logic        v_first;
  logic        v_last;
  logic        v_high;
  logic [5:0]  v_step;
  logic [9:0]  v_word;
  logic        v_issue;
  logic [2:0]  v_valid_pipe;
  logic [2:0]  v_zero_pipe;
  logic        row_read_delay;
  logic        v_capture_clk;
  logic [63:0] row_capture;
  logic [15:0] prev_even;
  logic [15:0] prev_odd;

  logic        v_term_valid;
  logic        v_term_zero;
  logic [15:0] v_term_up;
  logic [16:0] v_term_mid;
  logic [15:0] v_term_down;
  logic        v_ring_clk;
  logic [26:0] ring [65:0];
  logic [5:0]  v_add_step;
  logic [5:0]  v_term_step;
  logic        v_compare;
  logic        v_compare_zero;
  logic        v_compare_end;
  logic [5:0]  v_compare_step;
  logic [6:0]  v_shift_up;
  logic [6:0]  v_shift_mid;
  logic        v_up_wins;
  logic [26:0] v_pick_sum;
  logic [6:0]  v_pick_shift;
  logic        v_pick_wins;
  logic [26:0] v_best_sum;
  logic [6:0]  v_best_shift;
  logic        v_finished;
  logic        v_busy;

  logic [15:0] write_data;
  logic [1:0]  write_lane;

  // previous profile set
  assign pair_valid = set_valid && (set_slot != frame_slot) && (set_width == frame_width) && (set_height == frame_height) && !frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_slot <= 1'b0;
      set_width <= 12'd0;
      set_height <= 12'd0;
    end else if (frame_last) begin
      set_valid <= 1'b1;
      set_slot <= frame_slot;
      set_width <= frame_width;
      set_height <= frame_height;
    end
  end

  // horizontal search: shift and step counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_run <= 1'b0;
      h_slot <= 1'b0;
      h_step_last <= 9'd0;
      h_partial <= 1'b0;
      h_shift <= 7'd0;
      h_step <= 9'd0;
      h_prime <= 1'b0;
    end else if (col_set_done) begin
      h_run <= pair_valid;
      h_slot <= frame_slot;
      h_step_last <= 9'((frame_width - 12'd61) >> 2) - 9'd1;
      h_partial <= frame_width[1];
      h_shift <= -7'sd32;
      h_step <= 9'd0;
      h_prime <= 1'b0;
    end else if (h_run) begin
      if (h_prime) begin
        h_prime <= 1'b0;
      end else if (h_step == h_step_last) begin
        h_step <= 9'd0;
        h_shift <= h_shift + 7'd1;
        h_prime <= !h_shift[0];
        if (h_shift == 7'd32) begin
          h_run <= 1'b0;
        end
      end else begin
        h_step <= h_step + 9'd1;
      end
    end
  end

  // for an odd shift the previous profile sits one entry off the word grid.
  // a priming cycle reads the word below, and its upper entry is kept.
  assign h_base = (7'd33 - h_shift) >> 1;
  assign h_cur_a = 10'd16 + {h_step, 1'b0};
  assign h_cur_b = 10'd17 + {h_step, 1'b0};
  assign h_prev_a = {3'b000, h_base} + {h_step, 1'b0};
  assign h_prev_b = h_prime ? ({3'b000, h_base} - 10'd1) : (h_prev_a + 10'd1);
  assign h_step_end = h_step == h_step_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_ren <= 1'b0;
      hs_addr_a0 <= 10'd0;
      hs_addr_b0 <= 10'd0;
      hs_addr_a1 <= 10'd0;
      hs_addr_b1 <= 10'd0;
      hs_ren_delay <= 1'b0;
      h_valid_pipe <= 3'b000;
      h_first_pipe <= 3'b000;
      h_last_pipe <= 3'b000;
      h_odd_pipe <= 3'b000;
      h_end_pipe <= 3'b000;
    end else begin
      hs_ren <= h_run;
      hs_ren_delay <= hs_ren;
      if (h_run) begin
        hs_addr_a0 <= h_slot ? h_prev_a : h_cur_a;
        hs_addr_b0 <= h_slot ? h_prev_b : h_cur_b;
        hs_addr_a1 <= h_slot ? h_cur_a : h_prev_a;
        hs_addr_b1 <= h_slot ? h_cur_b : h_prev_b;
      end
      h_valid_pipe <= {h_valid_pipe[1:0], h_run && !h_prime};
      h_first_pipe <= {h_first_pipe[1:0], h_step == 9'd0};
      h_last_pipe <= {h_last_pipe[1:0], h_step_end};
      h_odd_pipe <= {h_odd_pipe[1:0], h_shift[0]};
      h_end_pipe <= {h_end_pipe[1:0], h_step_end && (h_shift == 7'd32)};
    end
  end

  // capture registers at the column macro outputs
  tnr_clock_gate u_column_capture_gate (
    .clk         (clk),
    .enable      (hs_ren_delay),
    .test_enable (test_mode),
    .gated_clk   (h_capture_clk)
  );

  always_ff @(posedge h_capture_clk) begin
    capture_a0 <= col0_a_rdata;
    capture_b0 <= col0_b_rdata;
    capture_a1 <= col1_a_rdata;
    capture_b1 <= col1_b_rdata;
    saved_high <= prev_word_b[31:16];
  end

  // four differences a cycle
  assign cur_word_a = h_slot ? capture_a1 : capture_a0;
  assign cur_word_b = h_slot ? capture_b1 : capture_b0;
  assign prev_word_a = h_slot ? capture_a0 : capture_a1;
  assign prev_word_b = h_slot ? capture_b0 : capture_b1;

  assign cur_entry[0] = cur_word_a[15:0];
  assign cur_entry[1] = cur_word_a[31:16];
  assign cur_entry[2] = cur_word_b[15:0];
  assign cur_entry[3] = cur_word_b[31:16];

  assign prev_entry[0] = h_odd_pipe[2] ? saved_high : prev_word_a[15:0];
  assign prev_entry[1] = h_odd_pipe[2] ? prev_word_a[15:0] : prev_word_a[31:16];
  assign prev_entry[2] = h_odd_pipe[2] ? prev_word_a[31:16] : prev_word_b[15:0];
  assign prev_entry[3] = h_odd_pipe[2] ? prev_word_b[15:0] : prev_word_b[31:16];

  // the last step of a width of 4n + 2 holds two entries only
  assign term_keep[0] = h_valid_pipe[2];
  assign term_keep[1] = h_valid_pipe[2];
  assign term_keep[2] = h_valid_pipe[2] && !(h_last_pipe[2] && h_partial);
  assign term_keep[3] = h_valid_pipe[2] && !(h_last_pipe[2] && h_partial);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      h_term[e] <= term_keep[e] ? distance(cur_entry[e], prev_entry[e]) : 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_term_valid <= 1'b0;
      h_term_first <= 1'b0;
      h_term_last <= 1'b0;
      h_term_end <= 1'b0;
      h_compare <= 1'b0;
      h_compare_end <= 1'b0;
    end else begin
      h_term_valid <= h_valid_pipe[2];
      h_term_first <= h_first_pipe[2];
      h_term_last <= h_last_pipe[2];
      h_term_end <= h_end_pipe[2];
      h_compare <= h_term_valid && h_term_last;
      h_compare_end <= h_term_valid && h_term_end;
    end
  end

  // one sum and the running minimum
  always_ff @(posedge clk) begin
    if (h_term_valid && h_term_first) begin
      h_sum <= 27'(h_term[0]) + 27'(h_term[1]) + 27'(h_term[2]) + 27'(h_term[3]);
    end else if (h_term_valid) begin
      h_sum <= h_sum + 27'(h_term[0]) + 27'(h_term[1]) + 27'(h_term[2]) + 27'(h_term[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (h_compare && ((h_compare_shift == -7'sd32) || better(h_sum, h_compare_shift, h_best_sum, h_best_shift))) begin
      h_best_sum <= h_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_compare_shift <= 7'd0;
      h_best_shift <= 7'd0;
      h_finished <= 1'b0;
    end else begin
      if (col_set_done) begin
        h_compare_shift <= -7'sd32;
      end else if (h_compare) begin
        h_compare_shift <= h_compare_shift + 7'd1;
      end
      if (col_set_done && !pair_valid) begin
        h_best_shift <= 7'd0;
      end else if (h_compare && ((h_compare_shift == -7'sd32) || better(h_sum, h_compare_shift, h_best_sum, h_best_shift))) begin
        h_best_shift <= h_compare_shift;
      end
      if ((col_set_done && !pair_valid) || h_compare_end) begin
        h_finished <= 1'b1;
      end else if (strobe) begin
        h_finished <= 1'b0;
      end
    end
  end

  // vertical search: one pair of current rows at a time
  // pair j starts on the request of its upper row 2j + 1 and compares both
  // rows with previous rows 2j - 32 to 2j + 33, one macro word a step.
  assign pair_start = rp_wr_req && rp_wr_row[0] && (rp_wr_row >= 11'd33) && ((12'(rp_wr_row) + 12'd32) <= frame_height) && pair_valid;
  assign v_issue = v_run && !rp_wr_req;

  always_ff @(posedge clk) begin
    if (rp_wr_req && !rp_wr_row[0]) begin
      cur_low <= rp_wr_data;
    end
    if (rp_wr_req && rp_wr_row[0]) begin
      cur_high <= rp_wr_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_run <= 1'b0;
      v_slot <= 1'b0;
      v_first <= 1'b0;
      v_last <= 1'b0;
      v_high <= 1'b0;
      v_step <= 6'd0;
      v_word <= 10'd0;
    end else if (pair_start) begin
      v_run <= 1'b1;
      v_slot <= frame_slot;
      v_first <= rp_wr_row == 11'd33;
      v_last <= (12'(rp_wr_row) + 12'd33) >= frame_height;
      v_high <= (12'(rp_wr_row) + 12'd33) <= frame_height;
      v_step <= 6'd0;
      v_word <= rp_wr_row[10:1] - 10'd16;
    end else if (v_issue) begin
      v_step <= v_step + 6'd1;
      v_word <= v_word + 10'd1;
      if (v_step == 6'd32) begin
        v_run <= 1'b0;
      end
    end
  end

  // row macro port: a row write goes in the cycle after its request and the
  // search step of that cycle waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_enable <= 1'b0;
      row_read <= 1'b0;
      row_write <= 1'b0;
      row_addr <= 10'd0;
      row_read_delay <= 1'b0;
      write_data <= 16'd0;
      write_lane <= 2'd0;
    end else begin
      row_enable <= v_issue || rp_wr_req;
      row_read <= v_issue;
      row_write <= rp_wr_req;
      if (rp_wr_req) begin
        row_addr <= rp_wr_row[10:1];
        write_data <= rp_wr_data;
        write_lane <= {frame_slot, rp_wr_row[0]};
      end else if (v_issue) begin
        row_addr <= v_word;
      end
      row_read_delay <= row_read;
    end
  end

  assign row_wdata = {4{write_data}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_mask
    assign row_bit_mask[16 * lane +: 16] = {16{write_lane == 2'(lane)}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid_pipe <= 3'b000;
      v_zero_pipe <= 3'b000;
    end else begin
      v_valid_pipe <= {v_valid_pipe[1:0], v_issue};
      v_zero_pipe <= {v_zero_pipe[1:0], v_step == 6'd0};
    end
  end

  // capture register at the row macro output
  tnr_clock_gate u_row_capture_gate (
    .clk         (clk),
    .enable      (row_read_delay),
    .test_enable (test_mode),
    .gated_clk   (v_capture_clk)
  );

  always_ff @(posedge v_capture_clk) begin
    row_capture <= row_rdata;
  end

  // four differences a step, for shifts 2d + 1, 2d and 2d - 1
  assign prev_even = v_slot ? row_capture[15:0] : row_capture[47:32];
  assign prev_odd = v_slot ? row_capture[31:16] : row_capture[63:48];

  always_ff @(posedge clk) begin
    v_term_up <= v_high ? distance(cur_high, prev_even) : 16'd0;
    v_term_mid <= 17'(distance(cur_low, prev_even)) + (v_high ? 17'(distance(cur_high, prev_odd)) : 17'd0);
    v_term_down <= distance(cur_low, prev_odd);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_term_valid <= 1'b0;
      v_term_zero <= 1'b0;
      v_add_step <= 6'd0;
    end else begin
      v_term_valid <= v_valid_pipe[2];
      v_term_zero <= v_zero_pipe[2];
      if (v_term_valid) begin
        v_add_step <= v_term_step + 6'd1;
      end
    end
  end

  assign v_term_step = v_term_zero ? 6'd0 : v_add_step;

  // 65 accumulators and a spare in a ring of 66 that turns two entries a
  // step. position 2 feeds position 0 of the next step, so an odd shift
  // takes its two terms in consecutive steps. the first pair of a frame
  // clears each sum at its first term.
  tnr_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (v_term_valid),
    .test_enable (test_mode),
    .gated_clk   (v_ring_clk)
  );

  always_ff @(posedge v_ring_clk) begin
    for (int k = 1; k < 64; k++) begin
      ring[k] <= ring[k + 2];
    end
    ring[64] <= ring[0] + 27'(v_term_up);
    ring[65] <= (v_first ? 27'd0 : ring[1]) + 27'(v_term_mid);
    ring[0] <= (v_first ? 27'd0 : ring[2]) + 27'(v_term_down);
  end

  // running minimum over the last pair's finished sums, two a step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_compare <= 1'b0;
      v_compare_zero <= 1'b0;
      v_compare_end <= 1'b0;
      v_compare_step <= 6'd0;
    end else begin
      v_compare <= v_term_valid && v_last;
      v_compare_zero <= v_term_valid && v_last && v_term_zero;
      v_compare_end <= v_term_valid && v_last && (v_term_step == 6'd32);
      v_compare_step <= v_term_step;
    end
  end

  assign v_shift_up = 7'd33 - {v_compare_step, 1'b0};
  assign v_shift_mid = 7'd32 - {v_compare_step, 1'b0};
  assign v_up_wins = better(ring[64], v_shift_up, ring[65], v_shift_mid);
  assign v_pick_sum = v_up_wins ? ring[64] : ring[65];
  assign v_pick_shift = v_up_wins ? v_shift_up : v_shift_mid;
  assign v_pick_wins = v_compare_zero || better(v_pick_sum, v_pick_shift, v_best_sum, v_best_shift);

  // the spare entry leaves at step 0, where only shift 32 is compared
  always_ff @(posedge clk) begin
    if (v_compare && v_compare_zero) begin
      v_best_sum <= ring[65];
    end else if (v_compare && v_pick_wins) begin
      v_best_sum <= v_pick_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_best_shift <= 7'd0;
      v_finished <= 1'b0;
    end else begin
      if (frame_last && !pair_valid) begin
        v_best_shift <= 7'd0;
      end else if (v_compare && v_compare_zero) begin
        v_best_shift <= v_shift_mid;
      end else if (v_compare && v_pick_wins) begin
        v_best_shift <= v_pick_shift;
      end
      if ((frame_last && !pair_valid) || v_compare_end) begin
        v_finished <= 1'b1;
      end else if (strobe) begin
        v_finished <= 1'b0;
      end
    end
  end

  // shift strobe once the frame has passed the profile stage
  assign strobe = frame_done && h_finished && v_finished;
  assign shift_due = strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      shift_x <= 7'd0;
      shift_y <= 7'd0;
      shift_valid <= 1'b0;
    end else begin
      if (frame_last) begin
        frame_done <= 1'b1;
      end else if (strobe) begin
        frame_done <= 1'b0;
      end
      shift_valid <= strobe;
      if (strobe) begin
        shift_x <= h_best_shift;
        shift_y <= v_best_shift;
      end
    end
  end

  assign v_busy = v_run || (v_valid_pipe != 3'b000) || v_term_valid || v_compare;
  assign matcher_busy = h_run || hs_ren || hs_ren_delay || (h_valid_pipe != 3'b000) || h_term_valid || h_compare || h_finished || v_busy || v_finished || frame_done || row_enable || row_read_delay || shift_valid;

  // assertions judge nothing until this branch has seen its reset
  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // sequencing that the line period and the frame sizes guarantee
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      if (col_set_done) begin
        assert (!h_run && !h_finished && !hs_ren_delay && !h_term_valid);
      end
      if (rp_wr_req) begin
        assert (!v_busy);
      end
      if (frame_last) begin
        assert (!frame_done && h_finished && (v_finished || !pair_valid));
      end
      if (v_compare_end) begin
        assert (!v_finished);
      end
    end
  end

endmodule
