module tnr_smoother #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                advance,
  input  logic                in_valid,
  input  logic                in_sof,
  input  logic                in_sol,
  input  logic                in_eol,
  input  logic                in_first_row,
  input  logic                in_second_row,
  input  logic                in_last_row,
  input  logic                in_commit,
  input  logic [10:0]         in_unit,
  input  logic [LANES*20-1:0] state,
  input  logic [LANES*16-1:0] rounded,
  input  logic [11:0]         kernel_c0,
  input  logic [11:0]         kernel_c1,
  input  logic [11:0]         kernel_c2,
  output logic [1:0]          line_read_enable,
  output logic [9:0]          line_read_addr,
  input  logic [63:0]         line_read_data,
  output logic [1:0]          line_write_enable,
  output logic [9:0]          line_write_addr,
  output logic [31:0]         line_write_data,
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
  output logic                drain_busy,
  output logic                drain_far_next
);

  // state stream tag, S9 to S11
  localparam int S_BITS = 15;
  localparam int S_SOF = 14;
  localparam int S_EOL = 13;
  localparam int S_LAST = 12;
  localparam int S_SLOT = 11;

  // compute stream tag, C9 to C16
  localparam int C_BITS = 18;
  localparam int C_DRAIN = 17;
  localparam int C_SOL = 16;
  localparam int C_EOL = 15;
  localparam int C_SOF = 14;
  localparam int C_REPLICA = 13;
  localparam int C_SLOT = 12;
  localparam int C_TOKEN = 11;

  logic [S_BITS-1:0] state_tag [11:0];
  logic              state_valid [11:0];
  logic [C_BITS-1:0] compute_tag [16:0];
  logic              compute_valid [16:0];

  logic              slot_next;
  logic              normal_enter;
  logic              drain_enter;
  logic              drain_trigger;
  logic [11:0]       drain_remaining;
  logic [11:0]       drain_remaining_next;
  logic [10:0]       drain_unit;
  logic              drain_slot;
  logic [C_BITS-1:0] normal_tag;
  logic [C_BITS-1:0] drain_tag;
  logic              drain_far;
  logic              reset_seen;

  logic              pair_end_s11;
  logic              pair_end_c16;

  logic [9:0]        word_c9;
  logic [1:0]        read_pending;
  logic [1:0]        hold_valid;
  logic [31:0]       word_c11 [2];
  logic [31:0]       above_c11;
  logic [31:0]       above_two_c11;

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
  logic clk_window;
  logic clk_part;
  logic clk_term;
  logic clk_sum;
  logic clk_out;

  tnr_clock_gate u_cg_tag (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_tag));
  tnr_clock_gate u_cg_window (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_window));
  tnr_clock_gate u_cg_part (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_part));
  tnr_clock_gate u_cg_term (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_term));
  tnr_clock_gate u_cg_sum (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_sum));
  tnr_clock_gate u_cg_out (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_out));

  // compute stream entry: rows 1 and up, then the drain
  assign normal_enter = in_valid & ~in_first_row;
  assign drain_enter = (drain_remaining != 12'd0);
  assign drain_trigger = in_valid & in_last_row & in_eol;

  assign normal_tag = {1'b0, in_sol, in_eol, in_second_row & in_sol, in_second_row, ~slot_next,
                       in_commit & in_second_row & in_sol, in_unit};
  assign drain_tag = {1'b1, drain_unit == 11'd0, drain_remaining == 12'd1, 1'b0, 1'b0, drain_slot,
                      1'b0, drain_unit};

  assign drain_remaining_next = drain_trigger ? 12'(in_unit) + 12'd1 :
                                (drain_enter ? drain_remaining - 12'd1 : drain_remaining);

  // The next frame's row 1 reaches C9 seven advances after it leaves the skid head, so
  // its first beat may enter the skid once at most 7 drain units are left to issue.
  assign drain_far_next = advance ? (drain_remaining_next > 12'd7) : drain_far;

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

  // Valid bits and drain state move with advance on the branch clock, so that the reset reaches them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 9; s <= 11; s++) begin
        state_valid[s] <= 1'b0;
      end
      for (int s = 9; s <= 16; s++) begin
        compute_valid[s] <= 1'b0;
      end
      slot_next <= 1'b0;
      drain_remaining <= 12'd0;
      drain_unit <= 11'd0;
      drain_slot <= 1'b0;
      drain_far <= 1'b0;
      drain_busy <= 1'b0;
    end else if (advance) begin
      state_valid[9] <= in_valid;
      for (int s = 10; s <= 11; s++) begin
        state_valid[s] <= state_valid[s-1];
      end
      compute_valid[9] <= normal_enter | drain_enter;
      for (int s = 10; s <= 16; s++) begin
        compute_valid[s] <= compute_valid[s-1];
      end

      if (in_valid && in_eol) begin
        slot_next <= ~slot_next;
      end

      drain_remaining <= drain_remaining_next;
      drain_far <= drain_far_next;

      if (drain_trigger) begin
        drain_unit <= 11'd0;
        drain_slot <= slot_next;
      end else if (drain_enter) begin
        drain_unit <= drain_unit + 11'd1;
      end

      if (drain_trigger) begin
        drain_busy <= 1'b1;
      end else if (compute_valid[16] && compute_tag[16][C_DRAIN] && compute_tag[16][C_EOL]) begin
        drain_busy <= 1'b0;
      end

      // two-port rules: never one address on both ports, no drain unit beside a row unit
      if (reset_seen) begin
        assert (!(line_read_enable[0] && line_write_enable[0] && line_read_addr == line_write_addr));
        assert (!(line_read_enable[1] && line_write_enable[1] && line_read_addr == line_write_addr));
        assert (!(normal_enter && drain_enter));
      end
    end
  end

  always_ff @(posedge clk_tag) begin
    state_tag[9] <= {in_sof, in_eol, in_last_row, slot_next, in_unit};
    for (int s = 10; s <= 11; s++) begin
      state_tag[s] <= state_tag[s-1];
    end
    compute_tag[9] <= normal_enter ? normal_tag : drain_tag;
    for (int s = 10; s <= 16; s++) begin
      compute_tag[s] <= compute_tag[s-1];
    end
  end

  // line reads, issued into C10
  assign word_c9 = (LANES == 2) ? compute_tag[9][9:0] : compute_tag[9][10:1];
  assign line_read_addr = word_c9;

  // capture and hold as in the motion unit, aligned with C11
  for (genvar m = 0; m < 2; m++) begin : g_port
    assign line_read_enable[m] = advance & compute_valid[9] &
                                 ((compute_tag[9][C_SLOT] == m[0]) | ~compute_tag[9][C_REPLICA]);

    logic [31:0] capture;
    logic [31:0] hold;
    logic        clk_capture;
    logic        clk_hold;

    tnr_clock_gate u_cg_capture (
      .clk         (clk),
      .enable      (read_pending[m]),
      .test_enable (test_mode),
      .gated_clk   (clk_capture)
    );

    tnr_clock_gate u_cg_hold (
      .clk         (clk),
      .enable      (read_pending[m] & ~advance),
      .test_enable (test_mode),
      .gated_clk   (clk_hold)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending[m] <= 1'b0;
        hold_valid[m] <= 1'b0;
      end else begin
        read_pending[m] <= line_read_enable[m];
        if (advance) begin
          hold_valid[m] <= 1'b0;
        end else if (read_pending[m]) begin
          hold_valid[m] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_capture) begin
      capture <= line_read_data[32*m +: 32];
    end

    always_ff @(posedge clk_hold) begin
      hold <= capture;
    end

    assign word_c11[m] = hold_valid[m] ? hold : capture;
  end

  // window rows, into C12
  assign above_c11 = compute_tag[11][C_SLOT] ? word_c11[1] : word_c11[0];
  assign above_two_c11 = compute_tag[11][C_REPLICA] ? above_c11 :
                         (compute_tag[11][C_SLOT] ? word_c11[0] : word_c11[1]);

  for (genvar i = 0; i < LANES; i++) begin : g_rows
    logic select;
    logic [15:0] word_y1;
    logic [15:0] word_y2;

    assign select = (LANES == 2) ? i[0] : compute_tag[11][0];
    assign word_y1 = select ? above_c11[31:16] : above_c11[15:0];
    assign word_y2 = select ? above_two_c11[31:16] : above_two_c11[15:0];

    always_ff @(posedge clk_window) begin
      row_y2[i] <= word_y2;
      row_y1[i] <= word_y1;
      row_y[i] <= compute_tag[11][C_DRAIN] ? word_y1 : rounded[16*i +: 16];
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

  assign load_kernel = advance & compute_valid[11] & compute_tag[11][C_TOKEN];

  // state and filtered beats, state line write
  assign state_last = state_tag[11][S_EOL];
  assign state_end = state_tag[11][S_EOL] & state_tag[11][S_LAST];
  assign filt_last = compute_tag[16][C_EOL];

  assign line_write_enable[0] = advance & state_valid[11] & pair_end_s11 & ~state_tag[11][S_SLOT];
  assign line_write_enable[1] = advance & state_valid[11] & pair_end_s11 & state_tag[11][S_SLOT];

  if (LANES == 2) begin : g_pair
    assign pair_end_s11 = 1'b1;
    assign pair_end_c16 = 1'b1;
    assign line_write_addr = state_tag[11][9:0];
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
    logic        clk_pair;

    tnr_clock_gate u_cg_pair (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_pair));

    always_ff @(posedge clk_pair) begin
      state_previous <= state[19:0];
      rounded_previous <= rounded[15:0];
      sof_previous <= state_tag[11][S_SOF];
      filtered_previous <= filtered[0];
      filt_sof_previous <= compute_tag[16][C_SOF];
    end

    assign pair_end_s11 = state_tag[11][0];
    assign pair_end_c16 = compute_tag[16][0];
    assign line_write_addr = state_tag[11][10:1];
    assign line_write_data = {rounded[15:0], rounded_previous};
    assign state_data = {4'b0001, state[19:0], 4'b0001, state_previous};
    assign state_user = sof_previous;
    assign filt_data = {filtered[0], filtered_previous};
    assign filt_user = filt_sof_previous;
  end

  assign state_push = advance & state_valid[11] & pair_end_s11;
  assign filt_push = advance & compute_valid[16] & pair_end_c16;

endmodule
