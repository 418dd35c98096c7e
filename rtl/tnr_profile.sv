module tnr_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        advance,
  input  logic        tag_valid,
  input  logic        tag_sof,
  input  logic        tag_sol,
  input  logic        tag_eol,
  input  logic        tag_last_row,
  input  logic        tag_commit,
  input  logic        tag_first_frame,
  input  logic [10:0] tag_row,
  input  logic [9:0]  tag_beat,
  input  logic [7:0]  pixel0_upper,
  input  logic [7:0]  pixel1_upper,

  input  logic [11:0] prof_width,
  input  logic [11:0] prof_height,
  output logic        load_profile,

  output logic        col0_a_enable,
  output logic        col0_a_write,
  output logic        col0_a_read,
  output logic [9:0]  col0_a_addr,
  output logic [31:0] col0_a_wdata,
  input  logic [31:0] col0_a_rdata,
  output logic        col0_b_enable,
  output logic        col0_b_write,
  output logic        col0_b_read,
  output logic [9:0]  col0_b_addr,
  output logic [31:0] col0_b_wdata,

  output logic        col1_a_enable,
  output logic        col1_a_write,
  output logic        col1_a_read,
  output logic [9:0]  col1_a_addr,
  output logic [31:0] col1_a_wdata,
  input  logic [31:0] col1_a_rdata,
  output logic        col1_b_enable,
  output logic        col1_b_write,
  output logic        col1_b_read,
  output logic [9:0]  col1_b_addr,
  output logic [31:0] col1_b_wdata,

  input  logic        hs_ren,
  input  logic [9:0]  hs_addr_a0,
  input  logic [9:0]  hs_addr_b0,
  input  logic [9:0]  hs_addr_a1,
  input  logic [9:0]  hs_addr_b1,

  output logic        col_set_done,
  output logic        frame_last,
  output logic        frame_slot,
  output logic        frame_first,
  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  output logic        rp_wr_req,
  output logic [10:0] rp_wr_row,
  output logic [15:0] rp_wr_data,
  output logic        profile_busy
);

  logic        beat_taken;
  logic        in_frame;
  logic [1:0]  start_delay;

  logic [10:0] row_first;
  logic [10:0] row_last;
  logic [10:0] col_first;
  logic [10:0] col_last;

  logic [8:0]  row_count;
  logic [10:0] row_first_next;
  logic [8:0]  col_count;
  logic [10:0] col_first_next;

  logic [11:0] pixel_even;
  logic [11:0] pixel_odd;
  logic        in_band_even;
  logic        in_band_odd;
  logic        band_end;
  logic        row_in_band;
  logic        row_band_first;
  logic        row_band_last;
  logic        column_read;
  logic        read_issued;

  logic        intake_clk;
  logic [9:0]  s1_beat;
  logic [7:0]  s1_upper0;
  logic [7:0]  s1_upper1;
  logic        s1_in_band0;
  logic        s1_in_band1;
  logic        s1_sol;
  logic        s1_band_end;
  logic        s1_column;
  logic        s1_column_first;
  logic        s1_column_end;
  logic        s1_valid;

  logic [9:0]  s2_beat;
  logic [7:0]  s2_upper0;
  logic [7:0]  s2_upper1;
  logic        s2_first;
  logic        s2_write;
  logic        s2_end;

  logic        capture_clk;
  logic [31:0] capture0;
  logic [31:0] capture1;
  logic [31:0] column_word;
  logic [15:0] column_low;
  logic [15:0] column_high;

  logic        write_valid;
  logic        write_end;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic        column_own;
  logic        own0;
  logic        own1;

  logic [15:0] row_sum;
  logic [15:0] row_add0;
  logic [15:0] row_add1;
  logic        reset_seen;

  assign beat_taken = advance && tag_valid;

  // frame bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_slot <= 1'b1;
      frame_first <= 1'b0;
      start_delay <= 2'b00;
      load_profile <= 1'b0;
      frame_last <= 1'b0;
    end else begin
      if (beat_taken && tag_sof) begin
        in_frame <= 1'b1;
        frame_slot <= !frame_slot;
        frame_first <= tag_first_frame;
      end else if (beat_taken && tag_last_row && tag_eol) begin
        in_frame <= 1'b0;
      end
      start_delay <= {start_delay[0], beat_taken && tag_sof};
      load_profile <= beat_taken && tag_sof && tag_commit;
      frame_last <= beat_taken && tag_last_row && tag_eol;
    end
  end

  // band limits
  assign row_count = prof_height[11:3];
  assign row_first_next = 11'((prof_height - {3'b000, row_count}) >> 1);
  assign col_count = prof_width[11:3];
  assign col_first_next = 11'((prof_width - {3'b000, col_count}) >> 1);

  // the limits load two cycles after the frame's first beat, once the active
  // size has taken the commit. beats 0 to 2 of row 0 are compared with the old
  // limits, which is harmless because no band starts before pixel 56 or row 56.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_first <= 11'd896;
      row_last <= 11'd1151;
      col_first <= 11'd896;
      col_last <= 11'd1151;
      frame_width <= 12'd2048;
      frame_height <= 12'd2048;
    end else if (start_delay[1]) begin
      row_first <= row_first_next;
      row_last <= row_first_next + {2'b00, row_count} - 11'd1;
      col_first <= col_first_next;
      col_last <= col_first_next + {2'b00, col_count} - 11'd1;
      frame_width <= prof_width;
      frame_height <= prof_height;
    end
  end

  // band membership of the beat at the intake
  assign pixel_even = {1'b0, tag_beat, 1'b0};
  assign pixel_odd = {1'b0, tag_beat, 1'b1};
  assign in_band_even = (pixel_even >= {1'b0, col_first}) && (pixel_even <= {1'b0, col_last});
  assign in_band_odd = (pixel_odd >= {1'b0, col_first}) && (pixel_odd <= {1'b0, col_last});
  assign band_end = tag_beat == col_last[10:1];
  assign row_in_band = (tag_row >= row_first) && (tag_row <= row_last);
  assign row_band_first = tag_row == row_first;
  assign row_band_last = tag_row == row_last;
  assign column_read = beat_taken && row_in_band && !row_band_first;

  // intake stage
  tnr_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    s1_beat <= tag_beat;
    s1_upper0 <= pixel0_upper;
    s1_upper1 <= pixel1_upper;
    s1_in_band0 <= in_band_even;
    s1_in_band1 <= in_band_odd;
    s1_sol <= tag_sol;
    s1_band_end <= band_end;
    s1_column <= row_in_band;
    s1_column_first <= row_band_first;
    s1_column_end <= row_band_last && tag_eol;
  end

  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      rp_wr_row <= 11'd0;
    end else if (tag_valid && band_end) begin
      rp_wr_row <= tag_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      s1_valid <= beat_taken;
      read_issued <= column_read;
    end
  end

  // capture registers at the port A outputs
  tnr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture0 <= col0_a_rdata;
    capture1 <= col1_a_rdata;
  end

  // stages behind the intake move every cycle whatever advance does, so a
  // captured word is always taken in the cycle after it arrives and the tail
  // of a frame drains without further advance cycles.
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_beat <= s1_beat;
      s2_upper0 <= s1_upper0;
      s2_upper1 <= s1_upper1;
      s2_first <= s1_column_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_write <= 1'b0;
      s2_end <= 1'b0;
      rp_wr_req <= 1'b0;
    end else begin
      s2_write <= s1_valid && s1_column;
      s2_end <= s1_valid && s1_column && s1_column_end;
      rp_wr_req <= s1_valid && s1_band_end;
    end
  end

  // row sums over the column band
  assign row_add0 = s1_in_band0 ? {8'd0, s1_upper0} : 16'd0;
  assign row_add1 = s1_in_band1 ? {8'd0, s1_upper1} : 16'd0;

  always_ff @(posedge clk) begin
    if (s1_valid && s1_sol) begin
      row_sum <= row_add0 + row_add1;
    end else if (s1_valid) begin
      row_sum <= row_sum + row_add0 + row_add1;
    end
  end

  assign rp_wr_data = row_sum;

  // column read-modify-write
  assign column_word = frame_slot ? capture1 : capture0;
  assign column_low = s2_first ? 16'd0 : column_word[15:0];
  assign column_high = s2_first ? 16'd0 : column_word[31:16];

  always_ff @(posedge clk) begin
    if (s2_write) begin
      write_addr <= s2_beat;
      write_data[15:0] <= column_low + {8'd0, s2_upper0};
      write_data[31:16] <= column_high + {8'd0, s2_upper1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_end <= 1'b0;
      column_own <= 1'b0;
      col_set_done <= 1'b0;
    end else begin
      write_valid <= s2_write;
      write_end <= s2_end;
      col_set_done <= write_valid && write_end;
      if (write_valid && write_end) begin
        column_own <= 1'b0;
      end else if (beat_taken && row_in_band) begin
        column_own <= 1'b1;
      end
    end
  end

  // port multiplexers, the band owns its macro
  assign own0 = column_own && !frame_slot;
  assign own1 = column_own && frame_slot;

  assign col0_a_enable = own0 ? column_read : hs_ren;
  assign col0_a_read = own0 ? column_read : hs_ren;
  assign col0_a_write = 1'b0;
  assign col0_a_addr = own0 ? tag_beat : hs_addr_a0;
  assign col0_a_wdata = 32'd0;
  assign col0_b_enable = own0 ? write_valid : hs_ren;
  assign col0_b_write = own0 && write_valid;
  assign col0_b_read = !own0 && hs_ren;
  assign col0_b_addr = own0 ? write_addr : hs_addr_b0;
  assign col0_b_wdata = write_data;

  assign col1_a_enable = own1 ? column_read : hs_ren;
  assign col1_a_read = own1 ? column_read : hs_ren;
  assign col1_a_write = 1'b0;
  assign col1_a_addr = own1 ? tag_beat : hs_addr_a1;
  assign col1_a_wdata = 32'd0;
  assign col1_b_enable = own1 ? write_valid : hs_ren;
  assign col1_b_write = own1 && write_valid;
  assign col1_b_read = !own1 && hs_ren;
  assign col1_b_addr = own1 ? write_addr : hs_addr_b1;
  assign col1_b_wdata = write_data;

  assign profile_busy = in_frame || s1_valid || s2_write || write_valid || col_set_done || rp_wr_req || frame_last || load_profile || (start_delay != 2'b00);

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

  // the matcher reads a column macro only while the band does not own it
  always_ff @(posedge clk) begin
    if (reset_seen && column_own) begin
      assert (!hs_ren);
    end
  end

endmodule
