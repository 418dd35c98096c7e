module tnr_motion #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               advance,
  input  logic               in_valid,
  input  logic               in_sof,
  input  logic               in_sol,
  input  logic               in_eol,
  input  logic               in_first_row,
  input  logic               in_second_row,
  input  logic               in_last_row,
  input  logic               in_row_odd,
  input  logic               in_commit,
  input  logic [10:0]        in_unit,
  input  logic [LANES*16-1:0] scaled,
  input  logic [32*9-1:0]    weight_table,
  input  logic [3:0]         motion_shift,
  output logic [1:0]         line_read_enable,
  output logic [9:0]         line_read_addr,
  input  logic [63:0]        line_read_data,
  output logic [1:0]         line_write_enable,
  output logic [9:0]         line_write_addr,
  output logic [31:0]        line_write_data,
  output logic               load_weight,
  output logic [LANES*9-1:0] weight,
  output logic               out_valid,
  output logic               out_sof,
  output logic               out_sol,
  output logic               out_eol,
  output logic               out_first_row,
  output logic               out_second_row,
  output logic               out_last_row,
  output logic               out_commit,
  output logic [10:0]        out_unit
);

  localparam int TAG_BITS = 19;
  localparam int T_SOF = 18;
  localparam int T_SOL = 17;
  localparam int T_EOL = 16;
  localparam int T_FIRST = 15;
  localparam int T_SECOND = 14;
  localparam int T_LAST = 13;
  localparam int T_ODD = 12;
  localparam int T_COMMIT = 11;

  logic [TAG_BITS-1:0] tag [8:0];
  logic                valid [8:0];

  logic [9:0]  word_s2;
  logic        need_previous;
  logic        need_second;
  logic [1:0]  read_pending;
  logic [1:0]  hold_valid;
  logic [31:0] word_s4 [2];
  logic [31:0] line_s5 [2];

  logic        odd_s5;
  logic        half_s5;
  logic [31:0] above_s5;
  logic [31:0] above_two_s5;
  logic [15:0] row_y [LANES];
  logic [15:0] row_y1 [LANES];
  logic [15:0] row_y2 [LANES];
  logic [17:0] column_next [LANES];

  logic [17:0] column [LANES];
  logic [17:0] column_left;
  logic [19:0] window [LANES];
  logic [19:0] motion [LANES];

  logic clk_tag;
  logic clk_line;
  logic clk_window;
  logic clk_weight;

  tnr_clock_gate u_cg_tag (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_tag));
  tnr_clock_gate u_cg_line (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_line));
  tnr_clock_gate u_cg_window (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_window));
  tnr_clock_gate u_cg_weight (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_weight));

  // Unit tags, S2 to S8. The valid bits stay on the branch clock so that the reset reaches them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 2; s <= 8; s++) begin
        valid[s] <= 1'b0;
      end
    end else if (advance) begin
      valid[2] <= in_valid;
      for (int s = 3; s <= 8; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk_tag) begin
    tag[2] <= {in_sof, in_sol, in_eol, in_first_row, in_second_row, in_last_row, in_row_odd, in_commit, in_unit};
    for (int s = 3; s <= 8; s++) begin
      tag[s] <= tag[s-1];
    end
  end

  // line reads, issued into S3
  assign word_s2 = (LANES == 2) ? tag[2][9:0] : tag[2][10:1];
  assign need_previous = valid[2] & ~tag[2][T_FIRST];
  assign need_second = need_previous & ~tag[2][T_SECOND];

  assign line_read_enable[0] = advance & (tag[2][T_ODD] ? need_previous : need_second);
  assign line_read_enable[1] = advance & (tag[2][T_ODD] ? need_second : need_previous);
  assign line_read_addr = word_s2;

  // The capture register loads after every read whatever advance does. A word still owed
  // to S4 when the next one lands is kept in the hold register until the stage moves.
  for (genvar m = 0; m < 2; m++) begin : g_port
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

    assign word_s4[m] = hold_valid[m] ? hold : capture;
  end

  always_ff @(posedge clk_line) begin
    line_s5[0] <= word_s4[0];
    line_s5[1] <= word_s4[1];
  end

  // column sums with rows above row 0 replicated, into S6
  assign odd_s5 = tag[5][T_ODD];
  assign half_s5 = tag[5][0];
  assign above_s5 = odd_s5 ? line_s5[0] : line_s5[1];
  assign above_two_s5 = odd_s5 ? line_s5[1] : line_s5[0];

  for (genvar i = 0; i < LANES; i++) begin : g_column
    logic select;
    logic [15:0] word_y1;
    logic [15:0] word_y2;

    assign select = (LANES == 2) ? i[0] : half_s5;
    assign word_y1 = select ? above_s5[31:16] : above_s5[15:0];
    assign word_y2 = select ? above_two_s5[31:16] : above_two_s5[15:0];

    assign row_y[i] = scaled[16*i +: 16];
    assign row_y1[i] = tag[5][T_FIRST] ? row_y[i] : word_y1;
    assign row_y2[i] = tag[5][T_FIRST] ? row_y[i] : (tag[5][T_SECOND] ? word_y1 : word_y2);
    assign column_next[i] = 18'(row_y[i]) + 18'(row_y1[i]) + 18'(row_y2[i]);
  end

  always_ff @(posedge clk_window) begin
    for (int i = 0; i < LANES; i++) begin
      column[i] <= column_next[i];
    end
    column_left <= column[LANES-1];
  end

  // window sums, columns replicated at the line ends
  for (genvar i = 0; i < LANES; i++) begin : g_window
    logic [17:0] left;
    logic [17:0] right_a;
    logic [17:0] right_b;
    logic [17:0] right_c;

    if (i == 0) begin : g_first
      assign left = tag[6][T_SOL] ? column[0] : column_left;
    end else begin : g_inner
      assign left = column[i-1];
    end

    if (i == LANES - 1) begin : g_last
      assign right_a = tag[6][T_EOL] ? column[LANES-1] : 18'(row_y[0]);
      assign right_b = tag[6][T_EOL] ? 18'd0 : 18'(row_y1[0]);
      assign right_c = tag[6][T_EOL] ? 18'd0 : 18'(row_y2[0]);
    end else begin : g_middle
      assign right_a = column[i+1];
      assign right_b = 18'd0;
      assign right_c = 18'd0;
    end

    assign window[i] = 20'(left) + 20'(column[i]) + 20'(right_a) + 20'(right_b) + 20'(right_c);
  end

  // weight read
  always_ff @(posedge clk_weight) begin
    for (int i = 0; i < LANES; i++) begin
      motion[i] <= window[i];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_weight
    logic [19:0] shifted;
    logic [4:0]  index;
    logic [8:0]  entry;

    assign shifted = motion[i] >> motion_shift;
    assign index = (shifted[19:5] != 15'd0) ? 5'd31 : shifted[4:0];
    assign entry = weight_table[9*index +: 9];

    always_ff @(posedge clk_weight) begin
      weight[9*i +: 9] <= (entry > 9'd256) ? 9'd256 : entry;
    end
  end

  assign load_weight = advance & valid[6] & tag[6][T_SOF] & tag[6][T_COMMIT];

  // scaled-difference write into S6
  if (LANES == 2) begin : g_write_pair
    assign line_write_data = scaled;
    assign line_write_enable[0] = advance & valid[5] & ~odd_s5;
    assign line_write_enable[1] = advance & valid[5] & odd_s5;
    assign line_write_addr = tag[5][9:0];
  end else begin : g_write_single
    logic [15:0] scaled_previous;

    always_ff @(posedge clk_line) begin
      scaled_previous <= scaled[15:0];
    end

    assign line_write_data = {scaled[15:0], scaled_previous};
    assign line_write_enable[0] = advance & valid[5] & half_s5 & ~odd_s5;
    assign line_write_enable[1] = advance & valid[5] & half_s5 & odd_s5;
    assign line_write_addr = tag[5][10:1];
  end

  assign out_valid = valid[8];
  assign out_sof = tag[8][T_SOF];
  assign out_sol = tag[8][T_SOL];
  assign out_eol = tag[8][T_EOL];
  assign out_first_row = tag[8][T_FIRST];
  assign out_second_row = tag[8][T_SECOND];
  assign out_last_row = tag[8][T_LAST];
  assign out_commit = tag[8][T_COMMIT];
  assign out_unit = tag[8][10:0];

endmodule
