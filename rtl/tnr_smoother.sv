module tnr_smoother #(
  parameter int          LANES      = 2,
  parameter logic [11:0] LOCK_WIDTH = 12'd0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                advance,
  input  logic                filt_room,
  input  logic                in_valid,
  input  logic                in_sof,
  input  logic                in_sol,
  input  logic                in_eol,
  input  logic                in_first_row,
  input  logic                in_second_row,
  input  logic                in_last_row,
  input  logic                in_commit,
  input  logic [10:0]         in_unit,
  input  logic [11:0]         act_width,
  input  logic [11:0]         act_height,
  input  logic [LANES*20-1:0] state,
  input  logic [LANES*16-1:0] rounded,
  input  logic [11:0]         kernel_c0,
  input  logic [11:0]         kernel_c1,
  input  logic [11:0]         kernel_c2,
  output logic [1:0]          line_a_enable,
  output logic [1:0][9:0]     line_a_addr,
  input  logic [63:0]         line_a_data,
  output logic [1:0]          line_b_enable,
  output logic [1:0]          line_b_write,
  output logic [1:0][9:0]     line_b_addr,
  output logic [LANES*32-1:0] line_b_wdata,
  input  logic [63:0]         line_b_data,
  output logic                state_push,
  output logic [47:0]         state_data,
  output logic                state_user,
  output logic                state_last,
  output logic                state_end,
  output logic                filt_push,
  output logic [31:0]         filt_data,
  output logic                filt_user,
  output logic                filt_last,
  output logic                load_kernel,
  output logic                lock_need,
  output logic                join_ready,
  output logic                owed_far_next,
  output logic                room_far_next,
  output logic                start_far_next,
  output logic                write_hold,
  output logic                smooth_locked,
  output logic                smooth_busy
);

  // state stream tag, S9 to S11
  localparam int S_BITS = 16;
  localparam int S_LOCK = 15;
  localparam int S_SOF = 14;
  localparam int S_EOL = 13;
  localparam int S_LAST = 12;
  localparam int S_SLOT = 11;

  // A line that is not locked starts only while the smoother's distance behind the input fits
  // the two rings, less a margin for its trail at rows 1 and up.
  localparam logic [12:0] START_LIMIT = (LANES == 2) ? 13'd1024 : 13'd2048;
  localparam logic [12:0] ROOM_LIMIT = START_LIMIT - 13'd8;

  // compute stream tag, C9 to C16
  localparam int C_BITS = 10;
  localparam int C_DRAIN = 9;
  localparam int C_SOL = 8;
  localparam int C_EOL = 7;
  localparam int C_SOF = 6;
  localparam int C_TOP = 5;
  localparam int C_BYPASS = 4;
  localparam int C_TOKEN = 3;
  localparam int C_SLOT = 2;
  localparam int C_PAIR = 1;
  localparam int C_HALF = 0;

  logic [S_BITS-1:0] state_tag [11:0];
  logic              state_valid [11:0];
  logic [C_BITS-1:0] compute_tag [16:0];
  logic              compute_valid [16:0];
  logic              reset_seen;

  // writer
  logic              slot_next;
  logic              write_valid;
  logic              write_slot;
  logic [31:0]       write_word;
  logic [1:0][10:0]  write_count;
  logic [1:0]        write_enable;
  logic              write_load;
  logic [1:0]        write_room;
  logic [1:0][10:0]  release_count;
  logic [31:0]       line_write_data;
  logic              pair_end_s11;
  logic              pair_end_c16;
  logic              register_written;
  logic              write_stop;
  logic              words_waiting;
  logic [1:0]        queued [2];

  // frame records, entry 0 is the smoother's frame
  logic [1:0]        record_valid;
  logic [11:0]       record_width [2];
  logic [11:0]       record_height [2];
  logic [1:0]        record_commit;
  logic [1:0]        record_lock;
  logic              writer_lock;
  logic              record_push;
  logic              record_pop;

  // smoother position and rows
  logic [10:0]       row;
  logic [10:0]       unit;
  logic              slot_mid;
  logic              slot_up;
  logic              mid_macro;
  logic              up_macro;
  logic              low_fix;
  logic [10:0]       low_fix_base;
  logic [10:0]       base_up;
  logic [10:0]       base_mid;
  logic [10:0]       base_low;
  logic              locked;
  logic [11:0]       owed;
  logic [11:0]       owed_next;
  logic [11:0]       front;
  logic [11:0]       front_next;
  logic [10:0]       last_unit;
  logic [10:0]       last_row;
  logic [10:0]       row_words;
  logic [9:0]        word;
  logic              at_top;
  logic              at_drain;
  logic              at_eol;
  logic              pair_first;
  logic              wait_join;
  logic              join_now;
  logic              unit_lock;
  logic              smooth;
  logic              compute_any;
  logic              newest_eol;
  logic              issue;
  logic              issue_ready;
  logic              behind_ready;
  logic              written;
  logic [10:0]       check_position;
  logic              check_slot;
  logic [10:0]       check_gap;
  logic [10:0]       up_position;
  logic [10:0]       mid_position;
  logic [10:0]       low_position;
  logic              read_up;
  logic              read_low;
  logic              low_on_b;
  logic              bypass_tail;
  logic [C_BITS-1:0] issue_tag;

  // capture and hold, ports A0, A1, B0, B1
  logic [3:0]        read_issue;
  logic [3:0]        plan_read;
  logic [3:0]        plan_c9;
  logic [1:0][9:0]   plan_a_addr;
  logic [1:0][9:0]   plan_a_c9;
  logic [9:0]        plan_b_addr;
  logic [9:0]        plan_b_c9;
  logic              plan_release_up;
  logic              plan_release_mid;
  logic              plan_up_c9;
  logic              plan_mid_c9;
  logic              plan_slot_c9;
  logic              plan_up_slot;
  logic [10:0]       plan_up_next_c9;
  logic [10:0]       plan_mid_next_c9;
  logic [3:0]        read_pending;
  logic [3:0]        hold_valid;
  logic [31:0]       port_c11 [4];
  logic [31:0]       mid_c11;
  logic [31:0]       up_c11;
  logic [31:0]       low_c11;

  logic [15:0]       row_y2 [LANES];
  logic [15:0]       row_y1 [LANES];
  logic [15:0]       row_y [LANES];
  logic [20:0]       part_low [LANES][6];
  logic [19:0]       part_high [LANES][6];
  logic [17:0]       term [LANES][6];
  logic [19:0]       centre [LANES];
  logic [19:0]       side [LANES];
  logic [19:0]       side_left;
  logic [15:0]       filtered [LANES];

  logic clk_tag;
  logic clk_compute;
  logic clk_window;
  logic clk_part;
  logic clk_term;
  logic clk_sum;
  logic clk_out;

  tnr_clock_gate u_cg_tag (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_tag));
  tnr_clock_gate u_cg_compute (.clk(clk), .enable(smooth), .test_enable(test_mode), .gated_clk(clk_compute));
  tnr_clock_gate u_cg_window (.clk(clk), .enable(smooth), .test_enable(test_mode), .gated_clk(clk_window));
  tnr_clock_gate u_cg_part (.clk(clk), .enable(smooth), .test_enable(test_mode), .gated_clk(clk_part));
  tnr_clock_gate u_cg_term (.clk(clk), .enable(smooth), .test_enable(test_mode), .gated_clk(clk_term));
  tnr_clock_gate u_cg_sum (.clk(clk), .enable(smooth), .test_enable(test_mode), .gated_clk(clk_sum));
  tnr_clock_gate u_cg_out (.clk(clk), .enable(smooth), .test_enable(test_mode), .gated_clk(clk_out));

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

  // state stream, S9 to S11 on advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 9; s <= 11; s++) begin
        state_valid[s] <= 1'b0;
      end
      slot_next <= 1'b0;
    end else if (advance) begin
      state_valid[9] <= in_valid;
      for (int s = 10; s <= 11; s++) begin
        state_valid[s] <= state_valid[s-1];
      end
      if (in_valid && in_eol) begin
        slot_next <= ~slot_next;
      end
    end
  end

  always_ff @(posedge clk_tag) begin
    state_tag[9] <= {unit_lock, in_sof, in_eol, in_last_row, (LANES == 2) ? slot_next ^ in_unit[0] : slot_next, in_unit};
    for (int s = 10; s <= 11; s++) begin
      state_tag[s] <= state_tag[s-1];
    end
  end

  // frame records, written as a frame's first unit enters S9
  assign record_push = advance & in_valid & in_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 2'b00;
      record_commit <= 2'b00;
      record_lock <= 2'b00;
      writer_lock <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        record_width[e] <= 12'd0;
        record_height[e] <= 12'd0;
      end
    end else begin
      if (record_push) begin
        writer_lock <= (act_width >= LOCK_WIDTH);
      end

      if (record_pop) begin
        record_valid[0] <= record_valid[1];
        record_width[0] <= record_width[1];
        record_height[0] <= record_height[1];
        record_commit[0] <= record_commit[1];
        record_lock[0] <= record_lock[1];
        record_valid[1] <= 1'b0;
      end

      if (record_push) begin
        if (record_valid[0] && !(record_pop && !record_valid[1])) begin
          record_valid[1] <= 1'b1;
          record_width[1] <= act_width;
          record_height[1] <= act_height;
          record_commit[1] <= in_commit;
          record_lock[1] <= (act_width >= LOCK_WIDTH);
        end else begin
          record_valid[0] <= 1'b1;
          record_width[0] <= act_width;
          record_height[0] <= act_height;
          record_commit[0] <= in_commit;
          record_lock[0] <= (act_width >= LOCK_WIDTH);
        end
      end
    end
  end

  // smoother position
  assign last_unit = (LANES == 2) ? record_width[0][11:1] - 11'd1 : 11'(record_width[0] - 12'd1);
  assign last_row = 11'(record_height[0] - 12'd1);
  assign row_words = record_width[0][11:1];
  assign word = unit[10:1];
  assign pair_first = (LANES == 2) | ~unit[0];
  assign at_top = (row == 11'd0);
  assign at_drain = (row == last_row);
  assign at_eol = (unit == last_unit);

  assign slot_up = ~slot_mid;

  // At two lanes word k of a row goes to macro (k + row) mod 2, so every row has a start in the
  // macro of its even words (base_up, base_mid, base_low) and another in the other macro.
  if (LANES == 2) begin : g_word_rows
    logic [10:0] odd_up;
    logic [10:0] odd_mid;
    logic [10:0] odd_low;
    logic        low_known;

    assign mid_macro = slot_mid ^ unit[0];
    assign up_macro = ~mid_macro;
    assign up_position = (unit[0] ? odd_up : base_up) + 11'(word);
    assign mid_position = (unit[0] ? odd_mid : base_mid) + 11'(word);
    assign low_position = (unit[0] ? odd_low : base_low) + 11'(word);
    assign written = ~check_gap[10] & (low_known | ~at_top);

    // Row 1 starts after row 0's words in each macro, and only the frame's record gives their
    // number. Both starts are set during row 0, which reads row 1 from the cycle after.
    assign low_fix = at_top & record_valid[0];
    assign low_fix_base = odd_mid + 11'(record_width[0][11:2]);

    // The drain's middle row shares each macro with the upper row, whose words there end only
    // at the drain's last column. Its words are therefore released together after that column,
    // up to the next row's starts.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_count[0] <= 11'd0;
        release_count[1] <= 11'd0;
      end else if (smooth && compute_valid[9]) begin
        if (plan_up_c9) begin
          release_count[plan_up_slot] <= plan_up_next_c9;
        end
        if (plan_mid_c9) begin
          release_count[slot_mid] <= base_mid;
          release_count[~slot_mid] <= odd_mid;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_known <= 1'b0;
        odd_up <= 11'd0;
        odd_mid <= 11'd0;
        odd_low <= 11'd0;
      end else begin
        low_known <= low_fix;
        if (low_fix) begin
          odd_low <= base_mid + 11'(record_width[0][11:2]) + 11'(record_width[0][1]);
        end
        if (issue && at_eol) begin
          if (at_drain) begin
            odd_mid <= odd_up + row_words;
          end else begin
            odd_up <= odd_mid;
            odd_mid <= odd_low;
            odd_low <= odd_mid + row_words;
          end
        end
      end
    end
  end else begin : g_row_slots
    assign mid_macro = slot_mid;
    assign up_macro = slot_up;
    assign up_position = base_up + 11'(word);
    assign mid_position = base_mid + 11'(word);
    assign low_position = base_low + 11'(word);
    assign written = ~check_gap[10];
    assign low_fix = 1'b0;
    assign low_fix_base = 11'd0;
  end

  // A word can be read once it was written at an earlier edge. The drain checks its middle row,
  // every other row its lower row.
  assign check_position = at_drain ? mid_position : low_position;
  assign check_slot = at_drain ? mid_macro : up_macro;
  assign check_gap = write_count[check_slot] - check_position - 11'd1;

  // The smoother joins a locked frame at its row 1, unit 0, and leaves it once the frame's last
  // locked unit has taken its lower row at C12.
  assign unit_lock = in_valid & ~in_first_row & writer_lock;
  assign wait_join = record_valid[0] & record_lock[0] & at_top & (unit == 11'd0) & ~locked;
  assign join_now = wait_join & unit_lock;
  assign lock_need = locked | unit_lock;
  assign join_ready = locked | wait_join;

  assign behind_ready = record_valid[0] & ~wait_join & (~pair_first | written);
  assign issue_ready = (locked | join_now) ? (unit_lock | (at_drain & record_valid[0] & (~pair_first | written)))
                                           : behind_ready;

  assign bypass_tail = (compute_valid[9] & compute_tag[9][C_BYPASS]) |
                       (compute_valid[10] & compute_tag[10][C_BYPASS]) |
                       (compute_valid[11] & compute_tag[11][C_BYPASS]);

  always_comb begin
    compute_any = 1'b0;
    for (int s = 9; s <= 16; s++) begin
      compute_any = compute_any | compute_valid[s];
    end
  end

  // Column x+1 of the window must be the real one, so behind the input the compute stream moves
  // only with a new unit, or to flush a line's tail.
  assign smooth_busy = (owed != 12'd0) | compute_any | words_waiting;
  assign smooth = (locked | join_now) ? advance : (filt_room & ~write_stop & (behind_ready | (newest_eol & compute_any)));
  assign issue = smooth & issue_ready;

  // reads of the unit's column, at a pair's first unit
  assign read_up = ~at_top;
  assign read_low = ~at_drain & ~((locked | join_now) & unit_lock);
  assign low_on_b = ~at_top;

  assign issue_tag = {at_drain, unit == 11'd0, at_eol, at_top & (unit == 11'd0), at_top,
                      (locked | join_now) & unit_lock, record_commit[0] & at_top & (unit == 11'd0),
                      mid_macro, pair_first, unit[0]};

  // the locked unit entering S9 is the smoother's own next unit
  always_ff @(posedge clk) begin
    if (reset_seen && advance && unit_lock) begin
      assert (issue && (locked || join_now));
      assert (in_unit == unit);
      assert (in_sol == (unit == 11'd0));
      assert (in_second_row == at_top);
      assert (in_last_row == (row + 11'd1 == last_row));
    end
  end

  // work owed: units of rows 1 and up from S9, and a frame's drain from its last unit
  always_comb begin
    owed_next = owed;
    if (advance && in_valid && !in_first_row) begin
      owed_next = owed_next + 12'd1;
    end
    if (advance && in_valid && in_last_row && in_eol) begin
      owed_next = owed_next + 12'(in_unit) + 12'd1;
    end
    if (issue) begin
      owed_next = owed_next - 12'd1;
    end
  end

  assign owed_far_next = (owed_next > 12'd7);

  // Units of the writer's row 0 count with the work owed, since each frame's row 0 runs beside
  // the previous frame's drain. Without a hold of the filtered stream the sum never exceeds the
  // widest row, so a hold may not leave more lag behind than that.
  always_comb begin
    front_next = front;
    if (advance && in_valid && in_first_row) begin
      front_next = front + 12'd1;
    end
    if (advance && in_valid && in_last_row && in_eol) begin
      front_next = 12'd0;
    end
  end

  assign room_far_next = (13'(owed_next) + 13'(front_next) > ROOM_LIMIT);
  assign start_far_next = (13'(owed_next) + 13'(front_next) > START_LIMIT);
  assign smooth_locked = locked;
  assign record_pop = issue & at_drain & at_eol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 12'd0;
      front <= 12'd0;
      newest_eol <= 1'b1;
      locked <= 1'b0;
      row <= 11'd0;
      unit <= 11'd0;
      slot_mid <= 1'b0;
      base_up <= 11'd0;
      base_mid <= 11'd0;
      base_low <= 11'd0;
    end else begin
      owed <= owed_next;
      front <= front_next;

      if (join_now && advance) begin
        locked <= 1'b1;
      end else if (locked && at_drain && !bypass_tail) begin
        locked <= 1'b0;
      end

      if (LANES == 2 && low_fix) begin
        base_low <= low_fix_base;
      end

      if (issue) begin
        newest_eol <= at_eol;
        if (!at_eol) begin
          unit <= unit + 11'd1;
        end else begin
          unit <= 11'd0;
          slot_mid <= ~slot_mid;
          if (at_drain) begin
            row <= 11'd0;
            base_mid <= base_up + row_words;
            base_low <= base_mid + row_words;
            base_up <= base_up + row_words;
          end else begin
            row <= row + 11'd1;
            base_up <= base_mid;
            base_mid <= base_low;
            base_low <= base_mid + row_words;
          end
        end
      end

      if (reset_seen) begin
        assert (!(record_push && record_valid[0] && record_valid[1] && !record_pop));
      end
    end
  end

  // compute stream, C9 to C16 on smooth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 9; s <= 16; s++) begin
        compute_valid[s] <= 1'b0;
      end
    end else if (smooth) begin
      compute_valid[9] <= issue;
      for (int s = 10; s <= 16; s++) begin
        compute_valid[s] <= compute_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk_compute) begin
    compute_tag[9] <= issue_tag;
    for (int s = 10; s <= 16; s++) begin
      compute_tag[s] <= compute_tag[s-1];
    end
  end

  // Port schedule: upper and middle rows on port A, the lower row on port A at row 0 and on
  // port B below it, the write register on port B when the smoother leaves it free. The plan is
  // made as the unit enters C9 and read on its way to C10, as in the lanes.
  always_comb begin
    plan_read = 4'b0000;
    plan_a_addr[0] = 10'd0;
    plan_a_addr[1] = 10'd0;
    plan_b_addr = 10'd0;
    if (pair_first) begin
      plan_read[{1'b0, mid_macro}] = 1'b1;
      plan_a_addr[mid_macro] = mid_position[9:0];
      if (read_up) begin
        plan_read[{1'b0, up_macro}] = 1'b1;
        plan_a_addr[up_macro] = up_position[9:0];
      end else if (read_low) begin
        plan_read[{1'b0, up_macro}] = 1'b1;
        plan_a_addr[up_macro] = low_position[9:0];
      end
      if (read_low && low_on_b) begin
        plan_read[{1'b1, up_macro}] = 1'b1;
        plan_b_addr = low_position[9:0];
      end
    end
  end

  assign plan_release_up = pair_first & ~at_top;
  assign plan_release_mid = (LANES == 2) ? at_drain & at_eol : pair_first & at_drain;

  always_ff @(posedge clk_compute) begin
    plan_c9 <= issue ? plan_read : 4'b0000;
    plan_a_c9 <= plan_a_addr;
    plan_b_c9 <= plan_b_addr;
    plan_up_c9 <= issue & plan_release_up;
    plan_mid_c9 <= issue & plan_release_mid;
    plan_slot_c9 <= mid_macro;
    plan_up_next_c9 <= up_position + 11'd1;
    plan_mid_next_c9 <= mid_position + 11'd1;
  end

  assign plan_up_slot = ~plan_slot_c9;
  assign read_issue = (smooth & compute_valid[9]) ? plan_c9 : 4'b0000;
  assign line_a_addr = plan_a_c9;
  assign line_b_addr[0] = read_issue[2] ? plan_b_c9 : write_count[0][9:0];
  assign line_b_addr[1] = read_issue[3] ? plan_b_c9 : write_count[1][9:0];

  // a word is released by its last read, as the upper row or as the drain's middle row
  if (LANES == 1) begin : g_row_release
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_count[0] <= 11'd0;
        release_count[1] <= 11'd0;
      end else if (smooth && compute_valid[9]) begin
        if (plan_up_c9) begin
          release_count[plan_up_slot] <= plan_up_next_c9;
        end
        if (plan_mid_c9) begin
          release_count[plan_slot_c9] <= plan_mid_next_c9;
        end
      end
    end
  end

  assign line_a_enable = read_issue[1:0];
  assign line_b_enable = read_issue[3:2] | write_enable;
  assign line_b_write = write_enable;

  if (LANES == 2) begin : g_queue
    // Words that find no port wait behind the write register, the oldest first. Each macro
    // takes its oldest word whenever its port B is free. The words are chosen from registers
    // alone, so that the data pins do not wait for the smoother's enable.
    logic [1:0]  wait_valid;
    logic [1:0]  wait_macro;
    logic [31:0] wait_older;
    logic [31:0] wait_newer;
    logic [1:0]  wait_first;
    logic [1:0]  has_word;
    logic [1:0]  wait_taken;
    logic        register_first;
    logic [1:0]  wait_keep;
    logic        displace;
    logic        clk_wait0;
    logic        clk_wait1;

    assign wait_first[0] = wait_valid[0];
    assign wait_first[1] = wait_valid[1] & (wait_macro[1] != wait_macro[0]);
    assign register_first = write_valid & ~(wait_valid[0] & (wait_macro[0] == write_slot)) &
                            ~(wait_valid[1] & (wait_macro[1] == write_slot));

    for (genvar m = 0; m < 2; m++) begin : g_macro
      logic wait0_here;
      logic wait1_here;

      assign wait0_here = wait_first[0] & (wait_macro[0] == m);
      assign wait1_here = wait_first[1] & (wait_macro[1] == m);
      assign has_word[m] = wait0_here | wait1_here | (register_first & (write_slot == m));
      assign line_b_wdata[32*m +: 32] = wait0_here ? wait_older : (wait1_here ? wait_newer : write_word);
      assign write_enable[m] = has_word[m] & ~read_issue[2 + m];
    end

    assign wait_taken[0] = wait_first[0] & write_enable[wait_macro[0]];
    assign wait_taken[1] = wait_first[1] & write_enable[wait_macro[1]];
    assign register_written = register_first & write_enable[write_slot];
    assign wait_keep = wait_valid & ~wait_taken;
    assign displace = write_load & write_valid & ~register_written;

    // With three words for one macro whose port B the smoother is about to read, the smoother
    // waits a cycle, so that the queue can never overflow.
    assign write_stop = wait_valid[1] & write_valid & (wait_macro[1] == wait_macro[0]) &
                        (write_slot == wait_macro[0]) & compute_valid[9] & plan_c9[{1'b1, wait_macro[0]}];
    assign words_waiting = write_valid | wait_valid[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_valid <= 2'b00;
        wait_macro <= 2'b00;
      end else begin
        if (!wait_keep[0]) begin
          wait_valid[0] <= wait_keep[1] | displace;
          wait_macro[0] <= wait_keep[1] ? wait_macro[1] : write_slot;
        end
        if (!(wait_keep[0] && wait_keep[1])) begin
          wait_valid[1] <= (wait_keep[0] ^ wait_keep[1]) & displace;
          wait_macro[1] <= write_slot;
        end
      end
    end

    tnr_clock_gate u_cg_wait0 (
      .clk         (clk),
      .enable      (~wait_keep[0] & (wait_keep[1] | displace)),
      .test_enable (test_mode),
      .gated_clk   (clk_wait0)
    );

    tnr_clock_gate u_cg_wait1 (
      .clk         (clk),
      .enable      ((wait_keep[0] ^ wait_keep[1]) & displace),
      .test_enable (test_mode),
      .gated_clk   (clk_wait1)
    );

    always_ff @(posedge clk_wait0) begin
      wait_older <= wait_keep[1] ? wait_newer : write_word;
    end

    always_ff @(posedge clk_wait1) begin
      wait_newer <= write_word;
    end

    for (genvar m = 0; m < 2; m++) begin : g_queued
      assign queued[m] = 2'(wait_valid[0] && wait_macro[0] == m) + 2'(wait_valid[1] && wait_macro[1] == m) +
                         2'(write_valid && write_slot == m);
    end

    // a word always finds a place
    assert property (@(posedge clk) !(reset_seen && displace && wait_keep[0] && wait_keep[1]));
  end else begin : g_register
    assign write_enable[0] = write_valid & ~write_slot & ~read_issue[2];
    assign write_enable[1] = write_valid & write_slot & ~read_issue[3];
    assign line_b_wdata = write_word;
    assign register_written = (write_enable != 2'b00);
    assign write_stop = 1'b0;
    assign words_waiting = write_valid;
    assign queued[0] = 2'(write_valid && !write_slot);
    assign queued[1] = 2'(write_valid && write_slot);
  end

  // A word of a row that is not locked is taken from S11 only onto a released word. Its position
  // is the macro's write count plus the words of that macro taken from S11 and not yet written,
  // so the room is registered for that sum, one more where a word of the macro leaves S11 at
  // this edge, and the late advance only selects between the two.
  logic [1:0] room_same;
  logic [1:0] room_after;

  for (genvar m = 0; m < 2; m++) begin : g_room
    logic [10:0] taken;

    assign taken = 11'(write_count[m] + 11'(queued[m]) - release_count[m]);
    assign room_same[m] = taken < 11'd1024;
    assign room_after[m] = 11'(taken + 11'd1) < 11'd1024;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_room <= 2'b11;
    end else begin
      for (int m = 0; m < 2; m++) begin
        write_room[m] <= (write_load && state_tag[11][S_SLOT] == 1'(m)) ? room_after[m] : room_same[m];
      end
    end
  end

  assign write_hold = state_valid[11] & pair_end_s11 & ~state_tag[11][S_LOCK] & ~write_room[state_tag[11][S_SLOT]];

  // write register, loaded as a pair-ending unit leaves S11
  assign write_load = advance & state_valid[11] & pair_end_s11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_slot <= 1'b0;
      write_count[0] <= 11'd0;
      write_count[1] <= 11'd0;
    end else begin
      if (write_load) begin
        write_valid <= 1'b1;
        write_slot <= state_tag[11][S_SLOT];
      end else if (register_written) begin
        write_valid <= 1'b0;
      end
      for (int m = 0; m < 2; m++) begin
        if (write_enable[m]) begin
          write_count[m] <= write_count[m] + 11'd1;
        end
      end

      if (reset_seen) begin
        if (LANES == 1) begin
          assert (!(write_load && write_valid && write_enable == 2'b00));
        end
        if (issue && pair_first && !((locked || join_now) && unit_lock)) begin
          assert (written);
        end
        if (smooth && compute_valid[9] && plan_up_c9) begin
          assert (plan_up_next_c9 == release_count[plan_up_slot] + 11'd1);
        end
      end
    end
  end

  // Two-port rules: a port serves one access, a read and a write never meet on one address, a
  // write lands on a released word and a read on a written word that is not yet released. The
  // flag is taken as sampled, so the first edge after power-up judges nothing.
  for (genvar m = 0; m < 2; m++) begin : g_port_rules
    assert property (@(posedge clk) !(reset_seen && write_enable[m] && read_issue[2 + m]));
    assert property (@(posedge clk)
                     !(reset_seen && write_enable[m] && read_issue[m] && line_a_addr[m] == line_b_addr[m]));
    assert property (@(posedge clk)
                     reset_seen && write_enable[m] |-> (11'(write_count[m] - release_count[m]) < 11'd1024));
    assert property (@(posedge clk)
                     reset_seen && read_issue[m] |-> (11'(10'(line_a_addr[m] - release_count[m][9:0])) <
                                                      11'(write_count[m] - release_count[m])));
    assert property (@(posedge clk)
                     reset_seen && read_issue[2 + m] |-> (11'(10'(line_b_addr[m] - release_count[m][9:0])) <
                                                          11'(write_count[m] - release_count[m])));
  end

  logic clk_write;

  tnr_clock_gate u_cg_write (.clk(clk), .enable(write_load), .test_enable(test_mode), .gated_clk(clk_write));

  always_ff @(posedge clk_write) begin
    write_word <= line_write_data;
  end

  // capture and hold, aligned with C11
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [31:0] capture;
    logic [31:0] hold;
    logic        clk_capture;
    logic        clk_hold;

    tnr_clock_gate u_cg_capture (
      .clk         (clk),
      .enable      (read_pending[p]),
      .test_enable (test_mode),
      .gated_clk   (clk_capture)
    );

    tnr_clock_gate u_cg_hold (
      .clk         (clk),
      .enable      (read_pending[p] & ~smooth),
      .test_enable (test_mode),
      .gated_clk   (clk_hold)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending[p] <= 1'b0;
        hold_valid[p] <= 1'b0;
      end else begin
        read_pending[p] <= read_issue[p];
        if (smooth) begin
          hold_valid[p] <= 1'b0;
        end else if (read_pending[p]) begin
          hold_valid[p] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_capture) begin
      if (p < 2) begin
        capture <= line_a_data[32*(p%2) +: 32];
      end else begin
        capture <= line_b_data[32*(p%2) +: 32];
      end
    end

    always_ff @(posedge clk_hold) begin
      hold <= capture;
    end

    assign port_c11[p] = hold_valid[p] ? hold : capture;
  end

  // window rows, into C12
  assign mid_c11 = compute_tag[11][C_SLOT] ? port_c11[1] : port_c11[0];
  assign up_c11 = compute_tag[11][C_TOP] ? mid_c11 : (compute_tag[11][C_SLOT] ? port_c11[0] : port_c11[1]);
  assign low_c11 = compute_tag[11][C_DRAIN] ? mid_c11 :
                   (compute_tag[11][C_TOP] ? (compute_tag[11][C_SLOT] ? port_c11[0] : port_c11[1]) :
                                             (compute_tag[11][C_SLOT] ? port_c11[2] : port_c11[3]));

  if (LANES == 2) begin : g_rows
    always_ff @(posedge clk_window) begin
      for (int i = 0; i < 2; i++) begin
        row_y2[i] <= up_c11[16*i +: 16];
        row_y1[i] <= mid_c11[16*i +: 16];
        row_y[i] <= compute_tag[11][C_BYPASS] ? rounded[16*i +: 16] : low_c11[16*i +: 16];
      end
    end
  end else begin : g_rows_single
    // the pair's second unit takes the high halves kept from the first
    logic [15:0] up_high;
    logic [15:0] mid_high;
    logic [15:0] low_high;
    logic        clk_pair_words;

    tnr_clock_gate u_cg_pair_words (
      .clk         (clk),
      .enable      (smooth & compute_valid[11] & compute_tag[11][C_PAIR]),
      .test_enable (test_mode),
      .gated_clk   (clk_pair_words)
    );

    always_ff @(posedge clk_pair_words) begin
      up_high <= up_c11[31:16];
      mid_high <= mid_c11[31:16];
      low_high <= low_c11[31:16];
    end

    always_ff @(posedge clk_window) begin
      row_y2[0] <= compute_tag[11][C_PAIR] ? up_c11[15:0] : up_high;
      row_y1[0] <= compute_tag[11][C_PAIR] ? mid_c11[15:0] : mid_high;
      if (compute_tag[11][C_BYPASS]) begin
        row_y[0] <= rounded[15:0];
      end else begin
        row_y[0] <= compute_tag[11][C_PAIR] ? low_c11[15:0] : low_high;
      end
    end
  end

  // products: centre column c1 c0 c1, side columns c2 c1 c2
  for (genvar i = 0; i < LANES; i++) begin : g_product
    logic [15:0] operand [6];
    logic [11:0] coefficient [6];

    assign operand[0] = row_y2[i];
    assign operand[1] = row_y1[i];
    assign operand[2] = row_y[i];
    assign operand[3] = row_y2[i];
    assign operand[4] = row_y1[i];
    assign operand[5] = row_y[i];
    assign coefficient[0] = kernel_c1;
    assign coefficient[1] = kernel_c0;
    assign coefficient[2] = kernel_c1;
    assign coefficient[3] = kernel_c2;
    assign coefficient[4] = kernel_c1;
    assign coefficient[5] = kernel_c2;

    always_ff @(posedge clk_part) begin
      for (int k = 0; k < 6; k++) begin
        part_low[i][k] <= 21'(operand[k][7:0] * coefficient[k]) + 21'd512;
        part_high[i][k] <= 20'(operand[k][15:8] * coefficient[k]);
      end
    end

    always_ff @(posedge clk_term) begin
      for (int k = 0; k < 6; k++) begin
        term[i][k] <= 18'((28'(part_low[i][k]) + {part_high[i][k], 8'd0}) >> 10);
      end
    end

    always_ff @(posedge clk_sum) begin
      centre[i] <= 20'(term[i][0]) + 20'(term[i][1]) + 20'(term[i][2]);
      side[i] <= 20'(term[i][3]) + 20'(term[i][4]) + 20'(term[i][5]);
    end
  end

  always_ff @(posedge clk_sum) begin
    side_left <= side[LANES-1];
  end

  // kernel sum over the window, columns replicated at the line ends
  for (genvar i = 0; i < LANES; i++) begin : g_kernel
    logic [19:0] left;
    logic [19:0] right_a;
    logic [19:0] right_b;
    logic [19:0] right_c;
    logic [21:0] total;

    if (i == 0) begin : g_first
      assign left = compute_tag[15][C_SOL] ? side[0] : side_left;
    end else begin : g_inner
      assign left = side[i-1];
    end

    if (i == LANES - 1) begin : g_last
      assign right_a = compute_tag[15][C_EOL] ? side[LANES-1] : 20'(term[0][3]);
      assign right_b = compute_tag[15][C_EOL] ? 20'd0 : 20'(term[0][4]);
      assign right_c = compute_tag[15][C_EOL] ? 20'd0 : 20'(term[0][5]);
    end else begin : g_middle
      assign right_a = side[i+1];
      assign right_b = 20'd0;
      assign right_c = 20'd0;
    end

    assign total = 22'(left) + 22'(centre[i]) + 22'(right_a) + 22'(right_b) + 22'(right_c);

    always_ff @(posedge clk_out) begin
      filtered[i] <= (total[21:16] != 6'd0) ? 16'hffff : total[15:0];
    end
  end

  assign load_kernel = smooth & compute_valid[11] & compute_tag[11][C_TOKEN];


  // state and filtered beats
  assign state_last = state_tag[11][S_EOL];
  assign state_end = state_tag[11][S_EOL] & state_tag[11][S_LAST];
  assign filt_last = compute_tag[16][C_EOL];

  if (LANES == 2) begin : g_pair
    assign pair_end_s11 = 1'b1;
    assign pair_end_c16 = 1'b1;
    assign line_write_data = rounded;
    assign state_data = {4'b0001, state[39:20], 4'b0001, state[19:0]};
    assign state_user = state_tag[11][S_SOF];
    assign filt_data = {filtered[1], filtered[0]};
    assign filt_user = compute_tag[16][C_SOF];
  end else begin : g_single
    logic [19:0] state_previous;
    logic [15:0] rounded_previous;
    logic        sof_previous;
    logic [15:0] filtered_previous;
    logic        filt_sof_previous;
    logic        clk_state_pair;
    logic        clk_filt_pair;

    tnr_clock_gate u_cg_state_pair (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_state_pair));
    tnr_clock_gate u_cg_filt_pair (.clk(clk), .enable(smooth), .test_enable(test_mode), .gated_clk(clk_filt_pair));

    always_ff @(posedge clk_state_pair) begin
      state_previous <= state[19:0];
      rounded_previous <= rounded[15:0];
      sof_previous <= state_tag[11][S_SOF];
    end

    always_ff @(posedge clk_filt_pair) begin
      filtered_previous <= filtered[0];
      filt_sof_previous <= compute_tag[16][C_SOF];
    end

    assign pair_end_s11 = state_tag[11][0];
    assign pair_end_c16 = compute_tag[16][C_HALF];
    assign line_write_data = {rounded[15:0], rounded_previous};
    assign state_data = {4'b0001, state[19:0], 4'b0001, state_previous};
    assign state_user = sof_previous;
    assign filt_data = {filtered[0], filtered_previous};
    assign filt_user = filt_sof_previous;
  end

  assign state_push = advance & state_valid[11] & pair_end_s11;
  assign filt_push = smooth & compute_valid[16] & pair_end_c16;

endmodule
