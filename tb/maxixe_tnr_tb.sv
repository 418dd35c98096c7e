`timescale 1ns/1ps

module maxixe_tnr_tb;
  import maxixe_tnr_tb_pkg::*;

  localparam int ERROR_LIMIT = 5;
  localparam int APB_TIMEOUT = 400;
  localparam int CASE_CONFIG_WORDS = 4 + 96 * 64;
  localparam int CASE_BEATS = 1 << 20;
  localparam int LINE_BOUND = 50;

  // frames this wide or wider are locked, and narrower ones are taken behind the input
  localparam int LOCK_WIDTH = 2016;

  // Pixels still in the pipeline count as owed, so a frame's last filtered beat follows its last
  // pixel by the owed pixels over LANES and the last unit's way to its written state word.
  localparam int DRAIN_MARGIN = 16;

  // minimum reset lengths: rst_n 4 clk and 2 pclk cycles, presetn 4 pclk cycles
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CORE_RESET_PCLK_CYCLES = 2;
  localparam int APB_RESET_CYCLES = 4;

  string test_name;
  int unsigned seed = 0;
  real clk_period = 0;
  real pclk_period = 0;

  logic clk;
  logic pclk;

  // power-on reset, no falling edge
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic s_raw_tvalid = 1'b0;
  logic s_raw_tready;
  logic [31:0] s_raw_tdata;
  logic s_raw_tuser;
  logic s_raw_tlast;
  logic s_ref_tvalid = 1'b0;
  logic s_ref_tready;
  logic [47:0] s_ref_tdata;
  logic s_ref_tuser;
  logic s_ref_tlast;
  logic m_state_tvalid;
  logic m_state_tready = 1'b0;
  logic [47:0] m_state_tdata;
  logic m_state_tuser;
  logic m_state_tlast;
  logic m_filt_tvalid;
  logic m_filt_tready = 1'b0;
  logic [31:0] m_filt_tdata;
  logic m_filt_tuser;
  logic m_filt_tlast;
  logic [6:0] shift_x;
  logic [6:0] shift_y;
  logic shift_valid;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  maxixe_tnr dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_raw_tvalid(s_raw_tvalid),
    .s_raw_tready(s_raw_tready),
    .s_raw_tdata(s_raw_tdata),
    .s_raw_tuser(s_raw_tuser),
    .s_raw_tlast(s_raw_tlast),
    .s_ref_tvalid(s_ref_tvalid),
    .s_ref_tready(s_ref_tready),
    .s_ref_tdata(s_ref_tdata),
    .s_ref_tuser(s_ref_tuser),
    .s_ref_tlast(s_ref_tlast),
    .m_state_tvalid(m_state_tvalid),
    .m_state_tready(m_state_tready),
    .m_state_tdata(m_state_tdata),
    .m_state_tuser(m_state_tuser),
    .m_state_tlast(m_state_tlast),
    .m_filt_tvalid(m_filt_tvalid),
    .m_filt_tready(m_filt_tready),
    .m_filt_tdata(m_filt_tdata),
    .m_filt_tuser(m_filt_tuser),
    .m_filt_tlast(m_filt_tlast),
    .shift_x(shift_x),
    .shift_y(shift_y),
    .shift_valid(shift_valid),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.0;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // the APB clock runs 0.37% slow, so that its phase against clk sweeps during a run
  initial begin
    pclk_period = 20.074;
    pclk = 1'b0;
    #(3.1);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // error reporting
  int error_count = 0;
  string first_error;
  bit judging = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
      $display("BENCH FAIL: %s", message);
    end
    $error("%s", message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  // model state of the block as the bench drives it
  tnr_config model_shadow;
  tnr_config model_active;
  bit enable_on = 0;
  bit enable_off_done = 0;
  bit model_first = 0;
  tnr_frame profile_previous;
  tnr_frame last_frame;
  int frame_number = 0;
  int unsigned scene_seed = 0;
  int lanes = 0;
  int apb_count = 0;

  // traffic queues
  stream_beat raw_queue[$];
  stream_beat ref_queue[$];
  tnr_frame state_queue[$];
  tnr_frame filt_queue[$];
  tnr_frame shift_queue[$];
  int state_beat = 0;
  int filt_beat = 0;
  int frames_state_done = 0;
  int frames_issued = 0;

  // stimulus settings
  int raw_gap_pct = 0;
  int raw_gap_max = 0;
  int ref_gap_pct = 0;
  int ref_gap_max = 0;
  int state_stall_pct = 0;
  int state_stall_max = 0;
  int filt_stall_pct = 0;
  int filt_stall_max = 0;
  int state_hold = 0;
  int filt_hold = 0;
  int row_stall_pct = 0;
  int row_stall_max = 1;
  int long_hold_max = 0;
  bit random_idle_data = 0;
  bit hold_enable = 0;

  // one stream paused in cycles placed from the edge that accepts a frame's row 1 first raw beat
  localparam int PAUSE_RAW = 1;
  localparam int PAUSE_REF = 2;
  localparam int PAUSE_STATE = 3;
  tnr_frame pause_frame;
  int pause_stream = 0;
  int pause_from = 0;
  int pause_to = 0;
  longint pause_first = -1;
  longint pause_last = -1;

  // measurements
  longint raw_accept_cycles[$];
  longint line_start_cycle = 0;
  int line_start_width = 0;
  int line_start_frame = 0;
  int line_start_row = 0;
  int max_state_latency = 0;
  int max_shift_per_row_col = 0;
  longint last_progress_cycle = 0;
  longint watchdog_cycles = 0;
  longint max_second_row_wait = -1;
  int latency_bound = 0;
  int latency_exempt = 0;
  bit strobe_exact = 0;
  bit strobe_print = 0;
  bit case_pause = 0;
  int lines_checked = 0;
  int lines_disturbed = 0;
  int max_checked_overhead = 0;
  bit line_figure = 1;
  bit run_figures = 0;
  int latency_checked = 0;
  int max_checked_latency = 0;
  bit owed_print = 0;
  int drains_checked = 0;
  longint max_drain_excess = -1000000;
  longint raw_pixels_taken = 0;
  longint filt_pixels_taken = 0;

  // last cycle with an input gap, output backpressure or ENABLE clear, and the last cycle that
  // stops the pipeline inside a line. both load with a nonblocking assignment, so a process at
  // the same edge sees the cycles before it only.
  longint last_disturbed_cycle = -1;
  longint last_stall_cycle = -1;

  function automatic int random_gap(int percent, int longest);
    if (percent == 0 || $urandom_range(99) >= percent)
      return 0;
    return 1 + $urandom_range(longest - 1);
  endfunction

  // next beat of a stream queue, made here for a whole-frame entry
  function automatic stream_beat take_beat(ref stream_beat queue[$], input bit raw);
    stream_beat entry;
    stream_beat beat;
    int beats_per_line;
    if (!queue[0].whole_frame)
      return queue.pop_front();
    entry = queue[0];
    beats_per_line = entry.frame.width / 2;
    beat = new();
    beat.frame = entry.frame;
    beat.beat = entry.beat;
    beat.user = beat.beat == 0;
    beat.last = beat.beat % beats_per_line == beats_per_line - 1;
    if (raw)
      beat.data = {16'b0, entry.frame.raw[2 * beat.beat + 1][15:0], entry.frame.raw[2 * beat.beat][15:0]};
    entry.beat++;
    if (entry.beat == entry.frame.width * entry.frame.height / 2)
      void'(queue.pop_front());
    return beat;
  endfunction

  function automatic bit ends_line(stream_beat beat);
    return !beat.junk && beat.frame != null && beat.beat % (beat.frame.width / 2) == beat.frame.width / 2 - 1;
  endfunction

  // raw pixel driver
  stream_beat raw_current;
  bit raw_loaded = 0;
  int raw_wait = 0;
  bit raw_offer_frame = 0;
  bit raw_mid_line = 0;

  // line period from this line's first accepted beat, checked where no stream was disturbed
  function automatic void line_period(tnr_frame fr, int row);
    int overhead;
    bit clean;
    if (line_start_cycle < 0)
      return;
    overhead = int'(cycle - line_start_cycle) - line_start_width / lanes;
    clean = last_disturbed_cycle < line_start_cycle;

    // row 0 after a width decrease ends when row 1 is taken
    if (row == 1 && fr.wider_before > 0) begin
      if (clean)
        $display("width %0d to %0d: the second row waited %0d cycles", fr.wider_before, fr.width, overhead);
      else
        $display("width %0d to %0d: the second row waited %0d cycles, with a gap or backpressure", fr.wider_before,
                 fr.width, overhead);
      if (clean && overhead > max_second_row_wait)
        max_second_row_wait = overhead;
    end
    if (!clean) begin
      lines_disturbed++;
      return;
    end
    lines_checked++;
    if (overhead > max_checked_overhead)
      max_checked_overhead = overhead;
    if (overhead > LINE_BOUND)
      fail($sformatf("line period of frame %0d row %0d (W = %0d) took %0d cycles without a gap or backpressure, over W / LANES + %0d = %0d",
                     line_start_frame, line_start_row, line_start_width, cycle - line_start_cycle, LINE_BOUND,
                     line_start_width / lanes + LINE_BOUND));
  endfunction

  // filtered pixels not yet taken, of every frame in flight up to and including the given one
  function automatic longint filtered_owed(tnr_frame upto);
    longint owed;
    owed = 0;
    foreach (filt_queue[k]) begin
      owed += filt_queue[k].width * filt_queue[k].height - ((k == 0) ? 2 * filt_beat : 0);
      if (filt_queue[k] == upto)
        break;
    end
    return owed;
  endfunction

  // what the smoother owes when a frame starts, and when its last pixel is taken
  function automatic void frame_started(tnr_frame fr);
    fr.owed_at_start = 0;
    fr.owed_frame = null;
    foreach (filt_queue[k]) begin
      if (filt_queue[k] == fr)
        break;
      fr.owed_at_start += filt_queue[k].width * filt_queue[k].height - ((k == 0) ? 2 * filt_beat : 0);
      fr.owed_frame = filt_queue[k];
      fr.owed_position = (k == 0) ? 2 * filt_beat : 0;
    end
    if (owed_print)
      $display("frame %0d (%0d x %0d) starts with %0d filtered pixels owed", fr.index, fr.width, fr.height,
               fr.owed_at_start);
  endfunction

  function automatic void last_pixel_taken(tnr_frame fr);
    if (fr.last_pixel_cycle() == cycle)
      fr.owed_at_last = filtered_owed(fr);
  endfunction

  function automatic void raw_accepted(stream_beat beat);
    tnr_frame fr;
    int beats_per_line;
    last_progress_cycle = cycle;
    if (beat.junk)
      return;
    fr = beat.frame;
    beats_per_line = fr.width / 2;
    raw_pixels_taken += 2;
    fr.raw_taken++;
    if (beat.beat == 0) begin
      fr.first_accept_cycle = cycle;
      frame_started(fr);
    end
    if (fr == pause_frame && beat.beat == beats_per_line) begin
      pause_first = cycle + pause_from;
      pause_last = cycle + pause_to;
    end
    if (beat.beat == fr.width * fr.height / 2 - 1) begin
      fr.last_accept_cycle = cycle;
      last_pixel_taken(fr);
    end
    raw_accept_cycles.push_back(cycle);
    if (beat.beat % beats_per_line == 0) begin
      line_period(fr, beat.beat / beats_per_line);
      line_start_cycle = cycle;
      line_start_width = fr.width;
      line_start_frame = fr.index;
      line_start_row = beat.beat / beats_per_line;
    end
  endfunction

  // the cycle after this edge lies in the stream's pause, which never withdraws a beat on offer
  function automatic bit pausing(int stream, bit offered);
    if (pause_stream != stream || cycle + 1 < pause_first || cycle + 1 > pause_last)
      return 0;
    if (offered) begin
      fail($sformatf("the pause of cycle %0d falls on a beat already offered", cycle + 1));
      return 0;
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    bit offered;
    offered = s_raw_tvalid === 1'b1 && s_raw_tready !== 1'b1;
    if (!rst_n) begin
      raw_loaded = 0;
      raw_mid_line <= 1'b0;
    end
    if (s_raw_tvalid && s_raw_tready) begin
      raw_accepted(raw_current);
      raw_mid_line <= !raw_current.junk && !ends_line(raw_current);
      raw_loaded = 0;
    end
    if (raw_loaded && raw_wait > 0)
      raw_wait--;
    if (!raw_loaded && raw_queue.size() > 0) begin
      raw_current = take_beat(raw_queue, 1);
      raw_loaded = 1;
      raw_wait = raw_current.gap + random_gap(raw_gap_pct, raw_gap_max);
    end
    if (raw_loaded && raw_wait == 0 && !pausing(PAUSE_RAW, offered)) begin
      s_raw_tvalid <= 1'b1;
      raw_offer_frame <= !raw_current.junk;
      s_raw_tdata <= raw_current.data[31:0];
      s_raw_tuser <= raw_current.user;
      s_raw_tlast <= raw_current.last;
    end else begin
      s_raw_tvalid <= 1'b0;
      raw_offer_frame <= 1'b0;
      if (random_idle_data) begin
        s_raw_tdata <= $urandom;
        s_raw_tuser <= $urandom_range(1);
        s_raw_tlast <= $urandom_range(1);
      end
    end
  end

  // reference driver, formed from the state that the block returned
  stream_beat ref_current;
  bit ref_loaded = 0;
  bit ref_formed = 0;
  int ref_wait = 0;
  bit ref_offer_frame = 0;
  bit ref_mid_line = 0;

  function automatic bit form_reference(stream_beat beat);
    tnr_frame fr;
    int i;
    int value;
    if (beat.junk || beat.frame == null)
      return 1;
    fr = beat.frame;
    for (int half = 0; half < 2; half++) begin
      i = 2 * beat.beat + half;
      value = fr.ref_state[i];
      if (fr.ref_source[i] >= 0) begin
        if (fr.previous.received_count <= fr.ref_source[i])
          return 0;
        value = fr.previous.received[fr.ref_source[i]];
      end
      beat.data[24 * half +: 24] = {3'b000, fr.ref_valid[i], value[19:0]};
    end
    if (beat.beat == fr.width * fr.height / 2 - 1)
      fr.previous = null;
    return 1;
  endfunction

  always @(posedge clk) begin
    bit offered;
    offered = s_ref_tvalid === 1'b1 && s_ref_tready !== 1'b1;
    if (!rst_n) begin
      ref_loaded = 0;
      ref_mid_line <= 1'b0;
    end
    if (s_ref_tvalid && s_ref_tready) begin
      last_progress_cycle = cycle;
      if (!ref_current.junk && ref_current.frame != null
          && ref_current.beat == ref_current.frame.width * ref_current.frame.height / 2 - 1) begin
        ref_current.frame.last_ref_accept_cycle = cycle;
        last_pixel_taken(ref_current.frame);
      end
      ref_mid_line <= !ref_current.junk && !ends_line(ref_current);
      ref_loaded = 0;
    end
    if (ref_loaded && ref_wait > 0)
      ref_wait--;
    if (!ref_loaded && ref_queue.size() > 0) begin
      ref_current = take_beat(ref_queue, 0);
      ref_loaded = 1;
      ref_formed = 0;
      ref_wait = ref_current.gap + random_gap(ref_gap_pct, ref_gap_max);
    end
    if (ref_loaded && ref_wait == 0 && !ref_formed)
      ref_formed = form_reference(ref_current);
    if (ref_loaded && ref_wait == 0 && ref_formed && !pausing(PAUSE_REF, offered)) begin
      s_ref_tvalid <= 1'b1;
      ref_offer_frame <= !ref_current.junk;
      s_ref_tdata <= ref_current.data;
      s_ref_tuser <= ref_current.user;
      s_ref_tlast <= ref_current.last;
    end else begin
      s_ref_tvalid <= 1'b0;
      ref_offer_frame <= 1'b0;
      if (random_idle_data) begin
        s_ref_tdata <= {$urandom, $urandom};
        s_ref_tuser <= $urandom_range(1);
        s_ref_tlast <= $urandom_range(1);
      end
    end
  end

  // output sinks
  int state_stall = 0;
  int filt_stall = 0;

  function automatic void state_accepted();
    tnr_frame fr;
    int i;
    int beats_per_line;
    logic [47:0] expected;
    bit expected_user;
    bit expected_last;
    last_progress_cycle = cycle;
    if (state_queue.size() == 0) begin
      fail($sformatf("state beat %h with no frame in flight", m_state_tdata));
      return;
    end
    fr = state_queue[0];
    beats_per_line = fr.width / 2;
    i = 2 * state_beat;
    expected = {4'b0001, fr.state[i + 1][19:0], 4'b0001, fr.state[i][19:0]};
    expected_user = state_beat == 0;
    expected_last = state_beat % beats_per_line == beats_per_line - 1;
    if (m_state_tdata !== expected || m_state_tuser !== expected_user || m_state_tlast !== expected_last)
      fail($sformatf("state of frame %0d row %0d beat %0d: got %h user %b last %b, expected %h user %b last %b",
                     fr.index, state_beat / beats_per_line, state_beat % beats_per_line,
                     m_state_tdata, m_state_tuser, m_state_tlast, expected, expected_user, expected_last));
    fr.received[i] = m_state_tdata[19:0];
    fr.received[i + 1] = m_state_tdata[43:24];
    fr.received_count = i + 2;
    if (raw_accept_cycles.size() > 0) begin
      if (cycle - raw_accept_cycles[0] > max_state_latency)
        max_state_latency = int'(cycle - raw_accept_cycles[0]);

      // a gap inside a line or backpressure stops the pipeline with the beat in it
      if (latency_bound > 0 && last_stall_cycle >= raw_accept_cycles[0])
        latency_exempt++;
      else if (latency_bound > 0) begin
        latency_checked++;
        if (cycle - raw_accept_cycles[0] > max_checked_latency)
          max_checked_latency = int'(cycle - raw_accept_cycles[0]);
        if (cycle - raw_accept_cycles[0] > latency_bound)
          fail($sformatf("state of frame %0d row %0d beat %0d left %0d cycles after its raw beat, over %0d", fr.index,
                         state_beat / beats_per_line, state_beat % beats_per_line, cycle - raw_accept_cycles[0],
                         latency_bound));
      end
      void'(raw_accept_cycles.pop_front());
    end
    state_beat++;
    if (state_beat == fr.width * fr.height / 2) begin
      fr.state_done = 1;
      void'(state_queue.pop_front());
      state_beat = 0;
      frames_state_done++;
    end
  endfunction

  function automatic void filt_accepted();
    tnr_frame fr;
    int i;
    int beats_per_line;
    logic [31:0] expected;
    bit expected_user;
    bit expected_last;
    last_progress_cycle = cycle;
    if (filt_queue.size() == 0) begin
      fail($sformatf("filtered beat %h with no frame in flight", m_filt_tdata));
      return;
    end
    fr = filt_queue[0];
    beats_per_line = fr.width / 2;
    i = 2 * filt_beat;
    expected = {fr.filt[i + 1][15:0], fr.filt[i][15:0]};
    expected_user = filt_beat == 0;
    expected_last = filt_beat % beats_per_line == beats_per_line - 1;
    if (m_filt_tdata !== expected || m_filt_tuser !== expected_user || m_filt_tlast !== expected_last)
      fail($sformatf("filtered frame %0d row %0d beat %0d: got %h user %b last %b, expected %h user %b last %b",
                     fr.index, filt_beat / beats_per_line, filt_beat % beats_per_line,
                     m_filt_tdata, m_filt_tuser, m_filt_tlast, expected, expected_user, expected_last));
    filt_beat++;
    filt_pixels_taken += 2;
    if (filt_beat == fr.width * fr.height / 2) begin
      fr.filt_done = 1;
      drain_time(fr);
      void'(filt_queue.pop_front());
      filt_beat = 0;
    end
  endfunction

  // Once a frame's last pixel is taken, every filtered pixel still owed up to the frame's end can
  // be issued, one unit a cycle. Any stall since then leaves the frame out.
  function automatic void drain_time(tnr_frame fr);
    longint last_pixel;
    longint excess;
    last_pixel = fr.last_pixel_cycle();
    if (last_pixel < 0 || fr.owed_at_last < 0 || last_stall_cycle >= last_pixel)
      return;
    drains_checked++;
    excess = cycle - last_pixel - fr.owed_at_last / lanes;
    if (excess > max_drain_excess)
      max_drain_excess = excess;
    if (excess > DRAIN_MARGIN)
      fail($sformatf("the last filtered beat of frame %0d came %0d cycles after its last pixel, which left %0d filtered pixels owed, over %0d / LANES + %0d",
                     fr.index, cycle - last_pixel, fr.owed_at_last, fr.owed_at_last, DRAIN_MARGIN));
  endfunction

  function automatic bit sink_ready(ref int stall, input int hold, input int percent, input int longest);
    if (hold > 0)
      return 0;
    if (stall > 0) begin
      stall--;
      return 0;
    end
    stall = random_gap(percent, longest);
    if (stall > 0) begin
      stall--;
      return 0;
    end
    return 1;
  endfunction

  // the rows of a frame marked for stalls take the row stall settings
  function automatic bit stall_row();
    tnr_frame fr;
    if (state_queue.size() == 0)
      return 0;
    fr = state_queue[0];
    return fr.stall_rows.size() == fr.height && fr.stall_rows[2 * state_beat / fr.width];
  endfunction

  always @(posedge clk) begin
    if (judging && m_state_tvalid && m_state_tready)
      state_accepted();
    if (state_hold > 0)
      state_hold--;
    if (pausing(PAUSE_STATE, 0))
      m_state_tready <= 1'b0;
    else if (stall_row())
      m_state_tready <= sink_ready(state_stall, state_hold, row_stall_pct, row_stall_max);
    else
      m_state_tready <= sink_ready(state_stall, state_hold, state_stall_pct, state_stall_max);
  end

  always @(posedge clk) begin
    if (judging && m_filt_tvalid && m_filt_tready)
      filt_accepted();
    if (filt_hold > 0)
      filt_hold--;
    else if (long_hold_max > 0 && $urandom_range(4999) == 0)
      filt_hold = 1 + $urandom_range(long_hold_max - 1);
    m_filt_tready <= sink_ready(filt_stall, filt_hold, filt_stall_pct, filt_stall_max);
  end

  // stream disturbances
  always @(posedge clk) begin
    bit raw_gap;
    bit ref_gap;
    bit backpressure;
    raw_gap = s_raw_tvalid !== 1'b1 || !raw_offer_frame;
    ref_gap = s_ref_tvalid !== 1'b1 || !ref_offer_frame;
    backpressure = m_state_tvalid === 1'b1 && m_state_tready !== 1'b1 || m_filt_tvalid === 1'b1 && m_filt_tready !== 1'b1;
    if (raw_gap || ref_gap || backpressure || !enable_on)
      last_disturbed_cycle <= cycle;
    if (raw_gap && raw_mid_line || ref_gap && ref_mid_line || backpressure)
      last_stall_cycle <= cycle;
  end

  // shift strobe
  bit shift_before = 0;
  logic [13:0] shift_held = '0;

  // with the outputs ready, 3 cycles after the last beat is taken at the skid head
  function automatic int strobe_delay();
    return (lanes == 1) ? 5 : 4;
  endfunction

  always @(posedge clk) begin
    tnr_frame fr;
    longint last_pixel;
    longint delay;
    int per_row_col;
    if (judging && rst_n && shift_valid === 1'b1) begin
      last_progress_cycle = cycle;
      if (shift_before)
        fail("shift_valid high for two cycles");
      else if (shift_queue.size() == 0)
        fail($sformatf("shift strobe (%0d, %0d) with no frame in flight", $signed(shift_x), $signed(shift_y)));
      else begin
        fr = shift_queue.pop_front();
        if ($signed(shift_x) != fr.expect_shift_x || $signed(shift_y) != fr.expect_shift_y)
          fail($sformatf("shift of frame %0d: got (%0d, %0d), expected (%0d, %0d)", fr.index,
                         $signed(shift_x), $signed(shift_y), fr.expect_shift_x, fr.expect_shift_y));
        last_pixel = fr.last_pixel_cycle();
        if (last_pixel < 0)
          fail($sformatf("shift strobe of frame %0d before its last pixel", fr.index));
        else begin
          delay = cycle - last_pixel;
          per_row_col = int'((delay + fr.width + fr.height - 1) / (fr.width + fr.height));
          if (per_row_col > max_shift_per_row_col)
            max_shift_per_row_col = per_row_col;
          if (strobe_print)
            $display("frame %0d, %0d x %0d, shift (%0d, %0d): strobe %0d cycles after its last pixel", fr.index,
                     fr.width, fr.height, $signed(shift_x), $signed(shift_y), delay);
          if (delay > 70 * (fr.width + fr.height))
            fail($sformatf("shift strobe of frame %0d (%0d x %0d) came %0d cycles after its last pixel, over 70 x (W + H) = %0d",
                           fr.index, fr.width, fr.height, delay, 70 * (fr.width + fr.height)));
          if (strobe_exact && delay != strobe_delay())
            fail($sformatf("shift strobe of frame %0d came %0d cycles after its last pixel, expected %0d", fr.index,
                           delay, strobe_delay()));
        end
        fr.shift_done = 1;
        fr.strobe_cycle = cycle;
      end
    end
    shift_before <= judging && rst_n && shift_valid === 1'b1;
  end

  // shift_x and shift_y hold the last strobe's values, and 0 after reset
  always @(posedge clk) begin
    if (judging && shift_valid !== 1'b1 && {shift_y, shift_x} !== (rst_n ? shift_held : 14'd0))
      fail($sformatf("shift changed to (%0d, %0d) without a strobe, the last strobe gave (%0d, %0d)",
                     $signed(shift_x), $signed(shift_y), $signed(shift_held[6:0]), $signed(shift_held[13:7])));
    if (!rst_n)
      shift_held <= '0;
    else if (shift_valid === 1'b1)
      shift_held <= {shift_y, shift_x};
  end

  // stream rules, reset behaviour and unknown outputs
  logic state_waiting = 1'b0;
  logic [49:0] state_held = '0;
  logic filt_waiting = 1'b0;
  logic [33:0] filt_held = '0;
  logic core_running = '0;
  bit reset_checks = 0;

  always @(posedge clk) begin
    if (judging && rst_n && core_running) begin
      if (state_waiting && (m_state_tvalid !== 1'b1 || {m_state_tuser, m_state_tlast, m_state_tdata} !== state_held))
        fail("m_state changed or dropped TVALID while TREADY was low");
      if (filt_waiting && (m_filt_tvalid !== 1'b1 || {m_filt_tuser, m_filt_tlast, m_filt_tdata} !== filt_held))
        fail("m_filt changed or dropped TVALID while TREADY was low");
      if ($isunknown({s_raw_tready, s_ref_tready, m_state_tvalid, m_filt_tvalid, shift_valid, scan_out}))
        fail("unknown control output after reset");
      if (m_state_tvalid && $isunknown({m_state_tdata, m_state_tuser, m_state_tlast}))
        fail("unknown state beat");
      if (m_filt_tvalid && $isunknown({m_filt_tdata, m_filt_tuser, m_filt_tlast}))
        fail("unknown filtered beat");
      if (shift_valid && $isunknown({shift_x, shift_y}))
        fail("unknown shift");
      if (enable_off_done && (s_raw_tvalid && s_raw_tready || s_ref_tvalid && s_ref_tready))
        fail("a beat was accepted with ENABLE clear");
    end
    if (judging && reset_checks && !rst_n)
      if (s_raw_tready !== 1'b0 || s_ref_tready !== 1'b0 || m_state_tvalid !== 1'b0 || m_filt_tvalid !== 1'b0)
        fail("a stream offered or accepted a beat while rst_n was low");
    state_waiting <= m_state_tvalid === 1'b1 && m_state_tready === 1'b0;
    state_held <= {m_state_tuser, m_state_tlast, m_state_tdata};
    filt_waiting <= m_filt_tvalid === 1'b1 && m_filt_tready === 1'b0;
    filt_held <= {m_filt_tuser, m_filt_tlast, m_filt_tdata};
    core_running <= rst_n;
  end

  // watchdogs
  always @(posedge clk) begin
    if (judging && cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d in run %s", cycle, test_name);
      $error("watchdog");
      $finish;
    end
    if (judging && cycle - last_progress_cycle > 400000) begin
      $display("BENCH FAIL: no progress for 400000 cycles in run %s", test_name);
      $error("no progress");
      $finish;
    end
  end

  // APB master, driven from a module process like every pin of the block, because a class method
  // that writes a module variable does not wake the processes sensitive to it in every simulator
  bit apb_request = 0;
  bit apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_active = 0;
  bit apb_finished = 0;
  bit apb_abandoned = 0;
  logic [31:0] apb_read_data = '0;
  bit apb_error = 0;
  realtime apb_finished_at = 0;

  // transfers queued by a run, each set up a number of idle cycles after the previous one completes,
  // where 0 keeps psel high into the next setup phase
  apb_item apb_queue[$];
  apb_response apb_responses[$];
  bit apb_from_queue = 0;
  int apb_idle_cycles = 0;

  // +apb_fault=NAME makes the master break the protocol once, to show that the checks below fire:
  // address, data, direction or enable change in a wait state, and setup skips the setup phase
  string apb_fault = "";
  bit apb_fault_done = 0;

  always @(posedge pclk or negedge presetn) begin
    apb_item item;
    bit start;
    start = 0;
    if (!presetn) begin
      psel <= 1'b0;
      penable <= 1'b0;
      if (apb_active || apb_request || apb_queue.size() > 0)
        apb_abandoned = 1;
      apb_active = 0;
      apb_request = 0;
      apb_queue.delete();
    end else if (apb_active) begin
      if (!penable)
        penable <= 1'b1;
      else if (pready === 1'b1) begin
        if ($isunknown(pslverr) || !pwrite && $isunknown(prdata))
          fail($sformatf("unknown APB response from %h", paddr));
        if (apb_from_queue)
          apb_responses.push_back({pslverr, prdata});
        else begin
          apb_read_data = prdata;
          apb_error = pslverr;
          apb_finished = 1;
          apb_finished_at = $realtime;
        end
        apb_active = 0;
        apb_idle_cycles = 0;
        if (apb_queue.size() > 0 && apb_queue[0].idle == 0) begin
          item = apb_queue.pop_front();
          apb_from_queue = 1;
          start = 1;
        end else begin
          psel <= 1'b0;
          penable <= 1'b0;
        end
      end else if ($isunknown(pready))
        fail("pready unknown during an access");
      else if (judging && !apb_fault_done && apb_fault inside {"address", "data", "direction", "enable"}
               && (apb_fault != "data" || pwrite)) begin
        apb_fault_done = 1;
        case (apb_fault)
          "address": paddr <= paddr ^ 12'h004;
          "data": pwdata <= ~pwdata;
          "direction": pwrite <= ~pwrite;
          default: penable <= 1'b0;
        endcase
      end
    end else begin
      apb_idle_cycles++;
      if (apb_request) begin
        apb_request = 0;
        item = {apb_request_write, apb_request_address, apb_request_data, 4'd0};
        apb_from_queue = 0;
        start = 1;
      end else if (apb_queue.size() > 0 && apb_idle_cycles >= apb_queue[0].idle) begin
        item = apb_queue.pop_front();
        apb_from_queue = 1;
        start = 1;
      end
    end

    if (start) begin
      apb_active = 1;
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= item.write;
      paddr <= item.address;
      pwdata <= item.data;
      if (judging && !apb_fault_done && apb_fault == "setup") begin
        apb_fault_done = 1;
        penable <= 1'b1;
      end
    end
  end

  // APB protocol, judged at every pclk edge from the end of the power-on reset. A transfer is open
  // from the edge that samples its setup phase to the edge that samples PREADY high.
  bit apb_open = 0;
  logic [44:0] apb_open_request = '0;
  int apb_open_cycles = 0;
  int apb_fewest_cycles = 0;
  int apb_most_cycles = 0;
  bit apb_completed = 0;
  int apb_back_to_back = 0;
  bit apb_reset_before = 0;

  always @(posedge pclk) begin
    if (judging && presetn) begin

      // master: a setup phase, then the access phase with the same request until PREADY
      if (!apb_open && psel === 1'b1 && penable === 1'b0) begin
        apb_open = 1;
        apb_open_request = {pwrite, paddr, pwdata};
        apb_open_cycles = 0;
        if (apb_completed)
          apb_back_to_back++;
      end else if (apb_open && (psel !== 1'b1 || penable !== 1'b1))
        fail($sformatf("the APB master left the access phase of the transfer to %h before PREADY, psel %b penable %b",
                       apb_open_request[43:32], psel, penable));
      else if (apb_open && {pwrite, paddr, pwrite ? pwdata : apb_open_request[31:0]} !== apb_open_request)
        fail($sformatf("the APB master changed its request from write %b address %h data %h to write %b address %h data %h before PREADY",
                       apb_open_request[44], apb_open_request[43:32], apb_open_request[31:0], pwrite, paddr, pwdata));
      else if (!apb_open && (psel !== 1'b0 || penable !== 1'b0))
        fail($sformatf("the APB master entered an access phase to %h without a setup phase, psel %b penable %b", paddr,
                       psel, penable));
      apb_open_cycles++;

      // block: one PREADY for each transfer, in its access phase
      if ($isunknown({pready, pslverr}))
        fail("unknown pready or pslverr");
      else if (pready && !apb_open)
        fail("pready with no transfer in progress");
      else if (pready && !(psel && penable))
        fail($sformatf("pready outside an access phase, psel %b penable %b address %h", psel, penable, paddr));
      else if (pslverr && !pready)
        fail("pslverr without pready");
      else if (pready && pslverr && !pwrite && prdata !== 32'd0)
        fail($sformatf("a refused read of %h returned %h", paddr, prdata));
      apb_completed = pready === 1'b1 && apb_open && psel && penable;
      if (apb_completed) begin
        apb_open = 0;
        if (apb_fewest_cycles == 0 || apb_open_cycles < apb_fewest_cycles)
          apb_fewest_cycles = apb_open_cycles;
        if (apb_open_cycles > apb_most_cycles)
          apb_most_cycles = apb_open_cycles;
      end
    end else begin
      apb_open = 0;
      apb_completed = 0;
    end
    if (judging && !presetn && apb_reset_before && (pready !== 1'b0 || pslverr !== 1'b0))
      fail("pready or pslverr raised while presetn was low");
    apb_reset_before = !presetn;
  end

  // reset requests, picked up at a pclk edge and asserted after the requested delay
  bit reset_request = 0;
  bit reset_busy = 0;
  bit reset_core = 0;
  bit reset_apb = 0;
  bit reset_with_access = 0;
  real reset_delay = 0;
  realtime reset_asserted_at = 0;

  // cases of the reference model
  logic [31:0] case_config[CASE_CONFIG_WORDS];
  logic [47:0] case_state[CASE_BEATS];
  logic [31:0] case_filt[CASE_BEATS];
  logic [6:0] case_shift[128];

  int motion_x = 0;
  int motion_y = 0;
  int scene_x = 0;
  int scene_y = 0;

  localparam longint WORKLOAD_CYCLES = 260000;

  // Longest stretch of the workload's window without an accepted raw beat, the stretches before the
  // first beat and after the last included. The traffic pauses for about 20 cycles at most, and the
  // first beat follows reset and configuration by about 120 cycles.
  localparam longint WORKLOAD_PAUSE_LIMIT = 500;

  // frames of the workload, in order of issue
  tnr_frame workload_frames[$];

  // the tasks are static methods so that each is compiled once, since module tasks are expanded
  // at every call and the bench then takes minutes to build
  class bench;

    static function automatic void apb_post(input bit write, input int address, input logic [31:0] data);
      apb_finished = 0;
      apb_abandoned = 0;
      apb_request_write = write;
      apb_request_address = address[11:0];
      apb_request_data = write ? data : 32'd0;
    endfunction

    static task automatic apb_wait(output logic [31:0] read_data, output bit error, output bit done);
      int waited;
      waited = 0;
      done = 0;
      error = 0;
      read_data = '0;
      while (!apb_finished && !apb_abandoned) begin
        @(negedge pclk);
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail("an APB access never completed");
          apb_request = 0;
          break;
        end
      end
      if (apb_finished) begin
        read_data = apb_read_data;
        error = apb_error;
        done = 1;
        apb_count++;
        last_progress_cycle = cycle;
      end
    endtask

    static task automatic apb_transfer(input bit write, input int address, input logic [31:0] data,
                                       output logic [31:0] read_data, output bit error, output bit done);
      if (!presetn) begin
        done = 0;
        error = 0;
        read_data = '0;
        return;
      end
      apb_post(write, address, data);
      apb_request = 1;
      apb_wait(read_data, error, done);
    endtask

    static task automatic apb_write(input int address, input logic [31:0] data, output bit error);
      logic [31:0] unused;
      bit done;
      apb_transfer(1'b1, address, data, unused, error, done);
      if (!done)
        fail($sformatf("write to %h aborted", address));
    endtask

    static task automatic apb_read(input int address, output logic [31:0] data, output bit error);
      bit done;
      apb_transfer(1'b0, address, '0, data, error, done);
      if (!done)
        fail($sformatf("read of %h aborted", address));
    endtask

    static task automatic write_ok(input int address, input logic [31:0] data);
      bit error;
      apb_write(address, data, error);
      if (error)
        fail($sformatf("write of %h to %h refused", data, address));
    endtask

    static task automatic write_refused(input int address, input logic [31:0] data);
      bit error;
      apb_write(address, data, error);
      if (!error)
        fail($sformatf("write of %h to %h was not refused", data, address));
    endtask

    static task automatic read_expect(input int address, input logic [31:0] expected, input logic [31:0] mask);
      logic [31:0] data;
      bit error;
      apb_read(address, data, error);
      if (error || (data & mask) !== (expected & mask))
        fail($sformatf("read of %h gave %h error %b, expected %h", address, data, error, expected & mask));
    endtask

    static task automatic read_status(output logic [31:0] status);
      bit error;
      apb_read(ADDR_STATUS, status, error);
      if (error)
        fail("STATUS read refused");
    endtask

    // configuration
    static task automatic write_shadow(tnr_config cfg);
      if (cfg.width != model_shadow.width)
        write_ok(ADDR_WIDTH, cfg.width);
      if (cfg.height != model_shadow.height)
        write_ok(ADDR_HEIGHT, cfg.height);
      if (cfg.motion_shift != model_shadow.motion_shift)
        write_ok(ADDR_MOTION_SHIFT, cfg.motion_shift);
      if (cfg.kernel_c0 != model_shadow.kernel_c0)
        write_ok(ADDR_KERNEL_C0, cfg.kernel_c0);
      if (cfg.kernel_c1 != model_shadow.kernel_c1)
        write_ok(ADDR_KERNEL_C1, cfg.kernel_c1);
      if (cfg.kernel_c2 != model_shadow.kernel_c2)
        write_ok(ADDR_KERNEL_C2, cfg.kernel_c2);
      for (int i = 0; i < 32; i++) begin
        if (cfg.gain[i] != model_shadow.gain[i])
          write_ok(ADDR_GAIN + 4 * i, cfg.gain[i]);
        if (cfg.weight[i] != model_shadow.weight[i])
          write_ok(ADDR_WEIGHT + 4 * i, cfg.weight[i]);
      end
      model_shadow = cfg.copy();
    endtask

    static task automatic wait_commit_clear();
      logic [31:0] status;
      int polls;
      polls = 0;
      forever begin
        read_status(status);
        if (!status[STATUS_COMMIT_PENDING])
          break;
        polls++;
        if (polls > 20000) begin
          fail("COMMIT_PENDING never cleared");
          break;
        end
        repeat (4) @(posedge pclk);
      end
    endtask

    static task automatic set_enable(bit on);
      if (on)
        enable_off_done = 0;
      write_ok(ADDR_CTRL, {31'b0, on});
      if (on && !enable_on) begin
        model_first = 1;
        profile_previous = null;
      end
      enable_on = on;
      if (!on)
        enable_off_done = 1;
    endtask

    static task automatic commit();
      write_ok(ADDR_CTRL, {30'b0, 1'b1, enable_on});
      model_active = model_shadow.copy();
    endtask

    // frames
    static function automatic tnr_frame new_frame(int width, int height);
      tnr_frame fr;
      fr = new();
      fr.shadow = model_shadow.copy();
      fr.shadow.width = width;
      fr.shadow.height = height;
      fr.flags = 0;
      if (width != model_active.width || height != model_active.height || frames_issued == 0)
        fr.flags[FLAG_COMMIT] = 1;
      fr.scene_kind = 1;
      fr.block_log2 = 3;
      fr.period = 0;
      fr.level_base = 6000;
      fr.level_span = 50000;
      fr.noise = 400;
      fr.offset_x = 0;
      fr.offset_y = 0;
      fr.border = 0;
      fr.ref_dx = 0;
      fr.ref_dy = 0;
      fr.invalid_threshold = 600;
      fr.force_threshold = 0;
      return fr;
    endfunction

    // configuration ahead of a frame, then its expected outputs
    static task automatic prepare_frame(tnr_frame fr, bit displace);
      if (fr.flags[FLAG_RESTART] && enable_on) begin
        wait_frame_done(last_frame);
        set_enable(0);
      end
      if (fr.flags[FLAG_COMMIT] || !same_config(fr.shadow, model_shadow)) begin
        if (last_frame != null)
          while (last_frame.first_accept_cycle < 0)
            @(posedge clk);
        wait_commit_clear();
        write_shadow(fr.shadow);
        if (fr.flags[FLAG_COMMIT])
          commit();
      end
      if (!enable_on && !hold_enable)
        set_enable(1);

      fr.index = frame_number;
      frame_number++;
      fr.seed = scene_seed;
      fr.active = model_active.copy();
      fr.width = model_active.width;
      fr.height = model_active.height;
      fr.first = model_first;
      model_first = 0;
      if (displace) begin
        fr.ref_dx = (last_frame == null) ? 0 : last_frame.expect_shift_x;
        fr.ref_dy = (last_frame == null) ? 0 : last_frame.expect_shift_y;
      end
      fr.make_raw();
      fr.make_reference(last_frame);
    endtask

    static function automatic void expect_frame(tnr_frame fr);
      fr.compute();
      fr.make_profiles();
      fr.match(profile_previous);
      fr.received = new[fr.width * fr.height];
      profile_previous = fr;
    endfunction

    static function automatic bit same_config(tnr_config a, tnr_config b);
      return a.width == b.width && a.height == b.height && a.motion_shift == b.motion_shift
        && a.kernel_c0 == b.kernel_c0 && a.kernel_c1 == b.kernel_c1 && a.kernel_c2 == b.kernel_c2
        && a.gain == b.gain && a.weight == b.weight;
    endfunction

    static function automatic void build_beats(tnr_frame fr, ref stream_beat raw_beats[$], ref stream_beat ref_beats[$]);
      stream_beat beat;
      int beats_per_line;
      beats_per_line = fr.width / 2;
      for (int k = 0; k < fr.width * fr.height / 2; k++) begin
        beat = new();
        beat.frame = fr;
        beat.beat = k;
        beat.user = k == 0;
        beat.last = k % beats_per_line == beats_per_line - 1;
        beat.data = {16'b0, fr.raw[2 * k + 1][15:0], fr.raw[2 * k][15:0]};
        raw_beats.push_back(beat);
        beat = new();
        beat.frame = fr;
        beat.beat = k;
        beat.user = k == 0;
        beat.last = k % beats_per_line == beats_per_line - 1;
        ref_beats.push_back(beat);
      end
    endfunction

    static function automatic void whole_frame(tnr_frame fr, ref stream_beat raw_beats[$], ref stream_beat ref_beats[$]);
      stream_beat entry;
      entry = new();
      entry.frame = fr;
      entry.whole_frame = 1;
      raw_beats.push_back(entry);
      entry = new();
      entry.frame = fr;
      entry.whole_frame = 1;
      ref_beats.push_back(entry);
    endfunction

    static function automatic void push_frame(tnr_frame fr, ref stream_beat raw_beats[$], ref stream_beat ref_beats[$]);
      foreach (raw_beats[i])
        raw_queue.push_back(raw_beats[i]);
      foreach (ref_beats[i])
        ref_queue.push_back(ref_beats[i]);
      if (last_frame != null && last_frame.width > fr.width)
        fr.wider_before = last_frame.width;
      state_queue.push_back(fr);
      filt_queue.push_back(fr);
      shift_queue.push_back(fr);
      last_frame = fr;
      frames_issued++;
    endfunction

    static task automatic run_frame(tnr_frame fr);
      stream_beat raw_beats[$];
      stream_beat ref_beats[$];
      prepare_frame(fr, 1);
      expect_frame(fr);
      whole_frame(fr, raw_beats, ref_beats);
      push_frame(fr, raw_beats, ref_beats);
    endtask

    static task automatic wait_frame_done(tnr_frame fr);
      if (fr != null)
        while (!(fr.filt_done && fr.shift_done && fr.state_done))
          @(posedge clk);
    endtask

    static task automatic wait_idle();
      while (state_queue.size() != 0 || filt_queue.size() != 0 || shift_queue.size() != 0
             || raw_queue.size() != 0 || ref_queue.size() != 0)
        @(posedge clk);
      repeat (4) @(posedge clk);
    endtask

    // core reset alone: the bench drops its streams with the block
    static function automatic void abort_traffic();
      raw_queue.delete();
      ref_queue.delete();
      state_queue.delete();
      filt_queue.delete();
      shift_queue.delete();
      raw_accept_cycles.delete();
      state_beat = 0;
      filt_beat = 0;
      model_shadow = new();
      model_active = new();
      enable_on = 0;
      enable_off_done = 1;
      model_first = 1;
      profile_previous = null;
      last_frame = null;
      line_start_cycle = -1;
      raw_pixels_taken = 0;
      filt_pixels_taken = 0;
      pause_frame = null;
      pause_stream = 0;
      pause_first = -1;
      pause_last = -1;
    endfunction

    // resets, at their minimum length unless held longer
    static task automatic reset_pins(bit core, bit apb, real delay);
      reset_core = core;
      reset_apb = apb;
      reset_delay = delay;
      reset_busy = 1;
      reset_request = 1;
      while (reset_busy)
        @(posedge clk);
    endtask

    static task automatic core_reset();
      reset_pins(1, 0, 0.3 * pclk_period);
    endtask

    static task automatic apb_reset();
      reset_pins(0, 1, 0.3 * pclk_period);
    endtask

    static task automatic both_resets();
      reset_pins(1, 1, 0.0);
    endtask

    // stimulus and checks that each test of a run sets for itself
    static function automatic void default_settings();
      raw_gap_pct = 0;
      raw_gap_max = 1;
      ref_gap_pct = 0;
      ref_gap_max = 1;
      state_stall_pct = 0;
      state_stall_max = 1;
      filt_stall_pct = 0;
      filt_stall_max = 1;
      row_stall_pct = 0;
      row_stall_max = 1;
      long_hold_max = 0;
      hold_enable = 0;
      latency_bound = 0;
      strobe_exact = 0;
      strobe_print = 0;
      case_pause = 0;
      owed_print = 0;
    endfunction

    // State latency bounds of the specification, section Stages. With every stream flowing two lanes
    // take 12 cycles, and a beat that lands in the spare skid entry behind a stall takes one more.
    static function automatic int latency_limit();
      return 13;
    endfunction

    static function automatic int flowing_latency_limit();
      return (lanes == 1) ? 13 : 12;
    endfunction

    // run start and end
    static task automatic start_run();
      logic [31:0] id;
      bit error;
      judging = 0;
      error_count = 0;
      apb_count = 0;
      frame_number = 0;
      frames_issued = 0;
      frames_state_done = 0;
      default_settings();
      state_hold = 0;
      filt_hold = 0;
      state_stall = 0;
      filt_stall = 0;
      random_idle_data = 1;
      line_start_cycle = -1;
      line_start_width = 0;
      max_state_latency = 0;
      max_shift_per_row_col = 0;
      max_second_row_wait = -1;
      latency_exempt = 0;
      lines_checked = 0;
      lines_disturbed = 0;
      max_checked_overhead = 0;
      line_figure = 1;
      run_figures = 0;
      latency_checked = 0;
      max_checked_latency = 0;
      drains_checked = 0;
      max_drain_excess = -1000000;
      last_progress_cycle = 0;
      watchdog_cycles = 3_000_000;
      reset_checks = 1;
      raw_loaded = 0;
      ref_loaded = 0;
      scene_seed = seed * 32'h9E37_79B1 + 1;
      abort_traffic();

      // Power-on reset. The pins are low from time 0, so the reset process only holds them from
      // the first pclk edge for their minimum lengths and releases them as it does a later reset.
      both_resets();
      judging = 1;
      last_progress_cycle = cycle;
      apb_read(ADDR_ID, id, error);
      if (error || id[31:4] !== ID_VALUE[31:4] || !(id[3:0] inside {4'd1, 4'd2}))
        fail($sformatf("ID reads %h", id));
      lanes = (id[3:0] == 4'd1) ? 1 : 2;
    endtask

    static task automatic finish_run();
      logic [31:0] status;
      wait_idle();
      if (raw_accept_cycles.size() != 0)
        fail($sformatf("%0d pairs accepted without a state beat", raw_accept_cycles.size()));
      $display("run length: %0d cycles", cycle);
      $display("line periods: %0d checked, largest %0d cycles beyond W / LANES, %0d with a gap or backpressure",
               lines_checked, max_checked_overhead, lines_disturbed);
      if (latency_checked > 0)
        $display("state latency: %0d beats checked, largest %0d cycles, %0d held by a stall", latency_checked,
                 max_checked_latency, latency_exempt);
      if (drains_checked > 0)
        $display("drains: %0d frames checked, last filtered beat at most %0d cycles beyond the owed pixels / LANES",
                 drains_checked, max_drain_excess);

      // figures of the limits, over every line and beat of the run
      if (run_figures) begin
        $display("FIGURE state_latency_cycles %0d", max_state_latency);
        $display("FIGURE shift_cycles_per_row_col %0d", max_shift_per_row_col);
        if (max_state_latency > flowing_latency_limit())
          fail($sformatf("state latency %0d cycles", max_state_latency));
        if (max_shift_per_row_col > 70)
          fail($sformatf("shift took %0d cycles per row and column", max_shift_per_row_col));
      end
      if (line_figure && lines_checked > 0)
        $display("FIGURE line_overhead_cycles %0d", max_checked_overhead);

      // largest clean wait after a width decrease
      if (max_second_row_wait >= 0)
        $display("FIGURE width_decrease_wait_cycles %0d", max_second_row_wait);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
      $finish;
    endtask

    // runs

    static function automatic bit file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 0;
      $fclose(handle);
      return 1;
    endfunction

    static task automatic run_case(string name);
      string folder;
      int pauses;
      int held;
      int frames;
      int state_words;
      int filt_words;
      int state_offset;
      int filt_offset;
      int record;
      int beats;
      int differences;
      tnr_frame fr;
      stream_beat raw_beats[$];
      stream_beat ref_beats[$];
      logic [47:0] state_word;
      logic [31:0] filt_word;

      folder = {"tests/cases/", name, "/"};
      if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "shift.hex"})) begin
        fail($sformatf("case %s is missing", name));
        return;
      end
      $readmemh({folder, "config.hex"}, case_config);
      $readmemh({folder, "shift.hex"}, case_shift);
      frames = case_config[0];
      state_words = case_config[1];
      filt_words = case_config[2];
      if (frames < 1 || frames > 64 || state_words > CASE_BEATS || filt_words > CASE_BEATS) begin
        fail($sformatf("case %s has a header the bench cannot hold", name));
        return;
      end
      if (state_words > 0) begin
        if (!file_exists({folder, "state.hex"}) || !file_exists({folder, "filt.hex"})) begin
          fail($sformatf("case %s has no state.hex or filt.hex", name));
          return;
        end
        $readmemh({folder, "state.hex"}, case_state);
        $readmemh({folder, "filt.hex"}, case_filt);
      end

      // every case starts with a first frame
      if (frames_issued > 0) begin
        wait_idle();
        set_enable(0);
      end
      frame_number = 0;
      last_frame = null;
      scene_seed = case_config[3];
      state_offset = 0;
      filt_offset = 0;
      pauses = 0;
      held = latency_exempt;

      for (int f = 0; f < frames; f++) begin
        record = 4 + 96 * f;
        fr = new();
        fr.flags = case_config[record];
        fr.shadow.width = case_config[record + 3];
        fr.shadow.height = case_config[record + 4];
        fr.shadow.motion_shift = case_config[record + 5];
        fr.shadow.kernel_c0 = case_config[record + 6];
        fr.shadow.kernel_c1 = case_config[record + 7];
        fr.shadow.kernel_c2 = case_config[record + 8];
        for (int i = 0; i < 32; i++) begin
          fr.shadow.gain[i] = case_config[record + 32 + i];
          fr.shadow.weight[i] = case_config[record + 64 + i];
        end
        fr.scene_kind = case_config[record + 9];
        fr.block_log2 = case_config[record + 10];
        fr.period = case_config[record + 21];
        fr.level_base = case_config[record + 11];
        fr.level_span = case_config[record + 12];
        fr.noise = case_config[record + 13];
        fr.offset_x = $signed(case_config[record + 14]);
        fr.offset_y = $signed(case_config[record + 15]);
        fr.border = case_config[record + 16];
        fr.ref_dx = $signed(case_config[record + 17]);
        fr.ref_dy = $signed(case_config[record + 18]);
        fr.invalid_threshold = case_config[record + 19];
        fr.force_threshold = case_config[record + 20];
        prepare_frame(fr, 0);
        expect_frame(fr);
        if (fr.width != case_config[record + 1] || fr.height != case_config[record + 2])
          fail($sformatf("case %s frame %0d: active size %0d x %0d, the case gives %0d x %0d", name, f,
                         fr.width, fr.height, case_config[record + 1], case_config[record + 2]));

        // the case decides, and the bench's own arithmetic must agree with it
        if (fr.expect_shift_x != $signed(case_shift[2 * f]) || fr.expect_shift_y != $signed(case_shift[2 * f + 1]))
          fail($sformatf("case %s frame %0d: bench model shift (%0d, %0d), case (%0d, %0d)", name, f,
                         fr.expect_shift_x, fr.expect_shift_y, $signed(case_shift[2 * f]), $signed(case_shift[2 * f + 1])));
        fr.expect_shift_x = $signed(case_shift[2 * f]);
        fr.expect_shift_y = $signed(case_shift[2 * f + 1]);
        if (fr.flags[FLAG_CHECKED]) begin
          beats = fr.width * fr.height / 2;
          differences = 0;
          for (int k = 0; k < beats; k++) begin
            state_word = {4'b0001, fr.state[2 * k + 1][19:0], 4'b0001, fr.state[2 * k][19:0]};
            filt_word = {fr.filt[2 * k + 1][15:0], fr.filt[2 * k][15:0]};
            if (state_word !== case_state[state_offset + k] || filt_word !== case_filt[filt_offset + k]) begin
              if (differences == 0)
                fail($sformatf("case %s frame %0d beat %0d: bench model state %h filtered %h, case %h %h", name, f, k,
                               state_word, filt_word, case_state[state_offset + k], case_filt[filt_offset + k]));
              differences++;
            end
            fr.state[2 * k] = case_state[state_offset + k][19:0];
            fr.state[2 * k + 1] = case_state[state_offset + k][43:24];
            fr.filt[2 * k] = case_filt[filt_offset + k][15:0];
            fr.filt[2 * k + 1] = case_filt[filt_offset + k][31:16];
          end
          state_offset += beats;
          filt_offset += beats;
        end
        raw_beats.delete();
        ref_beats.delete();

        // a frame that follows one of its own width enters during that frame's drain. its raw
        // input pauses after ten beats and its reference input after forty, and the drain must
        // stop with them.
        if (case_pause && last_frame != null && last_frame.width == fr.width) begin
          build_beats(fr, raw_beats, ref_beats);
          raw_beats[10].gap = 5;
          ref_beats[40].gap = 3;
          pauses++;
        end else
          whole_frame(fr, raw_beats, ref_beats);
        push_frame(fr, raw_beats, ref_beats);
      end
      if (state_offset != state_words || filt_offset != filt_words)
        fail($sformatf("case %s: %0d state and %0d filtered beats checked, the header gives %0d and %0d", name,
                       state_offset, filt_offset, state_words, filt_words));
      wait_idle();
      if (case_pause)
        $display("case %s: %0d frames paused in row 0, %0d state beats held by a gap inside a line", name, pauses,
                 latency_exempt - held);
    endtask

    static task automatic run_model();
      string cases;
      string name;
      int start;
      if (!$value$plusargs("case=%s", cases))
        cases = "basic,saturation,back_to_back,enable_commit";
      strobe_exact = 1;
      latency_bound = latency_limit();
      case_pause = 1;
      start = 0;
      for (int i = 0; i <= cases.len(); i++)
        if (i == cases.len() || cases[i] == ",") begin
          name = cases.substr(start, i - 1);
          $display("case %s", name);
          run_case(name);
          start = i + 1;
        end
    endtask

    // frames of the bench's own scenes

    static function automatic tnr_frame moving_frame(int width, int height);
      tnr_frame fr;
      fr = new_frame(width, height);
      scene_x += motion_x;
      scene_y += motion_y;
      fr.offset_x = scene_x;
      fr.offset_y = scene_y;
      return fr;
    endfunction

    // the sums of -s and +s must tie below every other sum
    static function automatic void check_tie(string axis, int frame_index, input int current[], input int previous[],
                                             int length, int s);
      longint tie;
      longint sad;
      tie = shift_sad(current, previous, length, s);
      sad = shift_sad(current, previous, length, -s);
      if (sad != tie)
        fail($sformatf("frame %0d: %s sums of -%0d and +%0d are %0d and %0d, not a tie", frame_index, axis, s, s,
                       sad, tie));
      for (int t = -32; t <= 32; t++) begin
        sad = shift_sad(current, previous, length, t);
        if (t != s && t != -s && sad <= tie)
          fail($sformatf("frame %0d: %s sum of shift %0d is %0d, not above the tie of -%0d and +%0d at %0d",
                         frame_index, axis, t, sad, s, s, tie));
      end
    endfunction

    static function automatic void random_tables(tnr_config cfg);
      cfg.motion_shift = 3 + $urandom_range(7);
      for (int i = 0; i < 32; i++) begin
        cfg.gain[i] = 2048 + $urandom_range(8191);
        cfg.weight[i] = (i < 2) ? 40 + $urandom_range(40) : 64 + 6 * i + $urandom_range(60);
      end
      cfg.weight[31] = 256 + $urandom_range(255);
      cfg.kernel_c0 = 400 + $urandom_range(400);
      cfg.kernel_c1 = $urandom_range(120);
      cfg.kernel_c2 = $urandom_range(60);
    endfunction

    static task automatic run_frames(int count, int width, int height);
      tnr_frame fr;
      for (int n = 0; n < count; n++) begin
        fr = moving_frame(width, height);
        run_frame(fr);
      end
    endtask

    // edges and sizes
    static task automatic run_sizes();
      tnr_frame fr;
      strobe_exact = 1;
      latency_bound = latency_limit();
      motion_x = 2;
      motion_y = -1;
      for (int n = 0; n < 2; n++) begin
        fr = moving_frame(128, 128);
        fr.border = 3;
        if (n == 0)
          random_tables(fr.shadow);
        run_frame(fr);
      end

      // odd beats per line and an odd height
      run_frames(2, 130, 129);

      // a width decrease into the maximum height, back to back
      run_frames(1, 256, 128);
      fr = moving_frame(128, 2048);
      fr.border = 3;
      run_frame(fr);
      wait_idle();
    endtask

    // long and short backpressure, input gaps at line and frame edges
    static task automatic run_backpressure();
      tnr_frame fr;
      stream_beat raw_beats[$];
      stream_beat ref_beats[$];
      int beats_per_line;
      int row;
      motion_x = -3;
      motion_y = 2;
      raw_gap_pct = 3;
      raw_gap_max = 3;
      ref_gap_pct = 3;
      ref_gap_max = 3;

      // weights below 1.0, so that a wrong motion window shows in the state
      fr = moving_frame(128, 128);
      random_tables(fr.shadow);
      run_frame(fr);
      run_frames(2, 128, 128);

      // one output held for long while the other flows, then the other way round
      while (frames_state_done < 1 || state_beat < 3000)
        @(posedge clk);
      state_hold = 3000;
      while (frames_state_done < 2 || state_beat < 8000)
        @(posedge clk);
      filt_hold = 3000;

      // short stalls at every phase of a line
      while (frames_state_done < 3)
        @(posedge clk);
      for (int n = 0; n < 2; n++) begin
        fr = moving_frame(128, 128);
        prepare_frame(fr, 1);
        expect_frame(fr);
        raw_beats.delete();
        ref_beats.delete();
        build_beats(fr, raw_beats, ref_beats);
        beats_per_line = fr.width / 2;
        for (row = 0; row < fr.height; row++) begin
          case (row % 4)
            0: if (row % 8 == 0) raw_beats[row * beats_per_line + 1].gap = 1 + row % 5;
               else ref_beats[row * beats_per_line + 1].gap = 1 + row % 5;
            1: raw_beats[row * beats_per_line + beats_per_line - 1].gap = 1 + row % 3;
            2: if (row + 1 < fr.height) ref_beats[(row + 1) * beats_per_line].gap = 1 + row % 4;
            default: begin
              raw_beats[row * beats_per_line + row % beats_per_line].gap = 2;
              ref_beats[row * beats_per_line + (row + 7) % beats_per_line].gap = 1;
            end
          endcase
        end

        // gaps while the drain of the previous frame runs
        raw_beats[0].gap = 20 + 20 * n;
        ref_beats[1].gap = 3;
        raw_beats[2].gap = 2;
        push_frame(fr, raw_beats, ref_beats);
      end
      raw_gap_pct = 0;
      ref_gap_pct = 0;
      for (int k = 0; k < 3 * 64; k++) begin
        while (state_beat % 64 != k % 64)
          @(posedge clk);
        if (k % 2 == 0)
          state_hold = 1 + k % 3;
        else
          filt_hold = 1 + k % 3;
        repeat (7) @(posedge clk);
      end
      wait_idle();

      // inputs pause before every line with the outputs ready, so each line's tail flushes alone
      fr = moving_frame(128, 128);
      prepare_frame(fr, 1);
      expect_frame(fr);
      raw_beats.delete();
      ref_beats.delete();
      build_beats(fr, raw_beats, ref_beats);
      beats_per_line = fr.width / 2;
      for (row = 1; row < fr.height; row++) begin
        raw_beats[row * beats_per_line].gap = 20 + row % 7;
        ref_beats[row * beats_per_line].gap = 20 + row % 7;
      end
      latency_bound = latency_limit();
      push_frame(fr, raw_beats, ref_beats);
      wait_idle();
      if (latency_exempt != 0)
        fail($sformatf("%0d state beats were held inside a line in a frame that pauses only between lines", latency_exempt));
      latency_bound = 0;
    endtask

    // malformed streams
    static task automatic expect_flags(int expected, string what);
      logic [31:0] status;
      read_status(status);
      if (status[10:8] !== expected[2:0])
        fail($sformatf("%s: STATUS[10:8] is %b, expected %b", what, status[10:8], expected[2:0]));
      write_ok(ADDR_STATUS, 32'h700);
      read_status(status);
      if (status[10:8] !== 3'b000)
        fail($sformatf("%s: framing flags did not clear", what));
    endtask

    static function automatic stream_beat junk_beat();
      stream_beat beat;
      beat = new();
      beat.junk = 1;
      beat.data = {$urandom, $urandom};
      beat.user = 0;
      beat.last = $urandom_range(1);
      return beat;
    endfunction

    static task automatic send_frame_with(tnr_frame fr, ref stream_beat raw_beats[$], ref stream_beat ref_beats[$]);
      push_frame(fr, raw_beats, ref_beats);
      wait_frame_done(fr);
    endtask

    static task automatic run_framing();
      tnr_frame fr;
      stream_beat raw_beats[$];
      stream_beat ref_beats[$];
      stream_beat kept[$];
      int beats_per_line;
      int first_pair;
      int last_pair;
      int original[];
      int saved_state[];
      bit saved_valid[];
      int saved_source[];
      logic [31:0] status;
      tnr_frame drained[3];
      motion_x = 1;
      motion_y = 1;

      // pairs before the first frame start are dropped
      fr = moving_frame(128, 128);
      prepare_frame(fr, 1);
      expect_frame(fr);
      build_beats(fr, raw_beats, ref_beats);
      for (int n = 0; n < 5; n++) begin
        raw_beats.push_front(junk_beat());
        ref_beats.push_front(junk_beat());
      end
      send_frame_with(fr, raw_beats, ref_beats);
      expect_flags(3'b001, "pairs before a frame start");
      beats_per_line = fr.width / 2;

      // raw flags in wrong places
      fr = moving_frame(128, 128);
      prepare_frame(fr, 1);
      expect_frame(fr);
      raw_beats.delete();
      ref_beats.delete();
      build_beats(fr, raw_beats, ref_beats);
      raw_beats[4 * beats_per_line - 1].last = 0;
      raw_beats[5 * beats_per_line + 10].last = 1;
      raw_beats[40 * beats_per_line].user = 1;
      send_frame_with(fr, raw_beats, ref_beats);
      expect_flags(3'b101, "raw TUSER and TLAST misplaced");

      // raw TLAST on every beat of row 0, after gaps of 31 and 32 cycles, so that the drain runs
      // alone first and a held filtered output stops it at either phase of a beat. The state output
      // is held too, because a smoother behind the input stops alone and the pipeline would take
      // beats on. flags cleared in that stall must stay clear, since a beat is judged when the
      // pipeline takes it.
      for (int n = 0; n < 3; n++) begin
        fr = moving_frame(128, 128);
        prepare_frame(fr, 1);
        expect_frame(fr);
        raw_beats.delete();
        ref_beats.delete();
        build_beats(fr, raw_beats, ref_beats);
        if (n > 0) begin
          for (int k = 0; k < beats_per_line; k++)
            raw_beats[k].last = 1;
          raw_beats[0].gap = 30 + n;
          ref_beats[0].gap = 30 + n;
        end
        push_frame(fr, raw_beats, ref_beats);
        drained[n] = fr;
      end
      for (int n = 1; n < 3; n++) begin
        while (drained[n].first_accept_cycle < 0)
          @(posedge clk);
        repeat (10) @(posedge clk);
        filt_hold = 400;
        state_hold = 400;
        repeat (40) @(posedge clk);
        write_ok(ADDR_STATUS, 32'h700);
        read_status(status);
        if (status[10:8] !== 3'b000)
          fail($sformatf("STATUS[10:8] is %b in a stall after a clear, with no beat taken", status[10:8]));
      end
      wait_frame_done(drained[2]);
      expect_flags(3'b101, "raw TLAST on every beat of row 0");

      // reference flags in wrong places
      fr = moving_frame(128, 128);
      prepare_frame(fr, 1);
      expect_frame(fr);
      raw_beats.delete();
      ref_beats.delete();
      build_beats(fr, raw_beats, ref_beats);
      ref_beats[0].user = 0;
      ref_beats[3 * beats_per_line - 1].last = 0;
      ref_beats[7 * beats_per_line + 3].last = 1;
      send_frame_with(fr, raw_beats, ref_beats);
      expect_flags(3'b110, "reference TUSER and TLAST misplaced");

      // both streams wrong in the same place
      fr = moving_frame(128, 128);
      prepare_frame(fr, 1);
      expect_frame(fr);
      raw_beats.delete();
      ref_beats.delete();
      build_beats(fr, raw_beats, ref_beats);
      raw_beats[10 * beats_per_line - 1].last = 0;
      ref_beats[10 * beats_per_line - 1].last = 0;
      send_frame_with(fr, raw_beats, ref_beats);
      expect_flags(3'b011, "both streams without one TLAST");

      // reference misaligned by one beat over ten lines
      fr = moving_frame(128, 128);
      prepare_frame(fr, 1);
      first_pair = 10 * beats_per_line + 5;
      last_pair = 20 * beats_per_line + 7;
      original = new[fr.width * fr.height / 2];
      foreach (original[k])
        original[k] = (k < first_pair || k > last_pair) ? k : (k == first_pair) ? -1 : k - 1;
      saved_state = fr.ref_state;
      saved_valid = fr.ref_valid;
      saved_source = fr.ref_source;
      foreach (original[k])
        for (int half = 0; half < 2; half++)
          if (original[k] < 0) begin
            fr.ref_state[2 * k + half] = $urandom_range(20'hFFFFF);
            fr.ref_valid[2 * k + half] = $urandom_range(1);
            fr.ref_source[2 * k + half] = -1;
          end else begin
            fr.ref_state[2 * k + half] = saved_state[2 * original[k] + half];
            fr.ref_valid[2 * k + half] = saved_valid[2 * original[k] + half];
            fr.ref_source[2 * k + half] = saved_source[2 * original[k] + half];
          end
      expect_frame(fr);
      raw_beats.delete();
      ref_beats.delete();
      build_beats(fr, raw_beats, ref_beats);
      foreach (original[k]) begin
        ref_beats[k].user = original[k] == 0;
        ref_beats[k].last = original[k] >= 0 && original[k] % beats_per_line == beats_per_line - 1;
      end
      send_frame_with(fr, raw_beats, ref_beats);
      expect_flags(3'b110, "reference one beat late");

      // a clean frame, then pairs between two frames
      run_frames(1, 128, 128);
      wait_idle();
      expect_flags(3'b000, "clean frame");
      fr = moving_frame(128, 128);
      prepare_frame(fr, 1);
      expect_frame(fr);
      raw_beats.delete();
      ref_beats.delete();
      build_beats(fr, raw_beats, ref_beats);
      for (int n = 0; n < 3; n++) begin
        raw_beats.push_front(junk_beat());
        ref_beats.push_front(junk_beat());
      end
      send_frame_with(fr, raw_beats, ref_beats);
      wait_idle();
      expect_flags(3'b001, "pairs between frames");
    endtask

    // A frame of 2,048 pixels from both resets at their minimum length, with one stream paused in
    // the cycles sampled by the 7th and 8th edge after the one that accepts row 1's first raw
    // beat, where the smoother joins the locked frame. The frame runs to its end where rows is 0,
    // else the next reset stops it once that many filtered rows have been taken.
    static task automatic pause_at_join(string what, int stream, int height, int rows);
      tnr_frame fr;
      stream_beat raw_beats[$];
      stream_beat ref_beats[$];
      logic [31:0] status;
      int beats_per_line;
      int filtered;
      longint limit;
      longint idle;
      both_resets();
      fr = new_frame(2048, height);
      fr.flags[FLAG_COMMIT] = height != model_active.height;
      prepare_frame(fr, 0);
      expect_frame(fr);
      beats_per_line = fr.width / 2;
      pause_frame = fr;
      pause_stream = stream;
      pause_from = 7;
      pause_to = 8;
      whole_frame(fr, raw_beats, ref_beats);
      push_frame(fr, raw_beats, ref_beats);

      // no beat on any stream for ten line periods is a hang
      limit = 10 * (fr.width / lanes + LINE_BOUND);
      forever begin
        if (fr.filt_done && fr.shift_done && fr.state_done)
          break;
        filtered = (filt_queue.size() > 0 && filt_queue[0] == fr) ? filt_beat : 0;
        if (rows > 0 && filtered >= rows * beats_per_line)
          break;
        if (cycle - last_progress_cycle > limit) begin
          idle = cycle - last_progress_cycle;
          read_status(status);
          fail($sformatf("%s: frame %0d (%0d x %0d) stuck after %0d raw beats of its row %0d, no beat on any stream for %0d cycles, %0d state and %0d filtered beats taken, s_raw_tready %b s_ref_tready %b, STATUS.FRAME_ACTIVE %b",
                         what, fr.index, fr.width, fr.height, fr.raw_taken % beats_per_line,
                         fr.raw_taken / beats_per_line, idle, fr.state_done ? fr.width * fr.height / 2 : state_beat,
                         filtered, s_raw_tready, s_ref_tready, status[STATUS_FRAME_ACTIVE]));
          both_resets();
          return;
        end
        @(posedge clk);
      end
      if (pause_first < 0)
        fail($sformatf("%s: frame %0d ended before its row 1", what, fr.index));
      if (rows == 0) begin
        read_status(status);
        if (status[STATUS_FRAME_ACTIVE])
          fail($sformatf("%s: STATUS.FRAME_ACTIVE still 1 after frame %0d ended", what, fr.index));
      end
      $display("%s: frame %0d (%0d x %0d), row 1 from cycle %0d, paused in cycles %0d to %0d, %s", what, fr.index,
               fr.width, fr.height, pause_first - pause_from, pause_first, pause_last,
               (rows > 0) ? $sformatf("stopped after %0d filtered rows", rows) : "ended");
    endtask

    // The first frame keeps the reset configuration of 2,048 lines. The first two stop after the
    // rows around the join, and the last runs to its end, to keep the run short.
    static task automatic run_join_pause();
      strobe_exact = 1;
      latency_bound = latency_limit();
      pause_at_join("raw pause", PAUSE_RAW, 2048, 4);
      pause_at_join("reference pause", PAUSE_REF, 128, 4);
      pause_at_join("state pause", PAUSE_STATE, 128, 0);
      latency_bound = 0;
    endtask

    // each reset alone in mid traffic
    static task automatic make_parity(int parity);
      logic [31:0] data;
      bit error;
      if (apb_count % 2 != parity)
        apb_read(ADDR_ID, data, error);
    endtask

    static task automatic start_traffic(int count);
      motion_x = 2;
      motion_y = 1;
      for (int n = 0; n < count; n++)
        run_frame(moving_frame(128, 128));
      while (frames_state_done == 0 && state_beat < 1500)
        @(posedge clk);
    endtask

    static task automatic check_after_core_reset(int marked);
      logic [31:0] data;
      bit error;
      bit done;
      int tries;

      // the first access has its setup phase in the first pclk cycle after rst_n rises
      apb_post(1'b0, ADDR_GAIN + 4 * marked, 0);
      reset_with_access = 1;
      core_reset();
      apb_wait(data, error, done);
      if (!done || !error && data !== 32'd4096)
        fail($sformatf("GAIN[%0d] reads %h error %b in the first access after rst_n", marked, data, error));
      tries = 0;
      do begin
        apb_read(ADDR_GAIN + 4 * marked, data, error);
        tries++;
      end while (error && tries < 20);
      if (error || data !== 32'd4096)
        fail($sformatf("GAIN[%0d] reads %h error %b after rst_n, an access was replayed", marked, data, error));
      read_expect(ADDR_CTRL, 0, 32'h3);
      read_expect(ADDR_STATUS, 0, 32'h3);
      read_expect(ADDR_WIDTH, 2048, 32'hFFF);
      write_ok(ADDR_GAIN + 4 * (marked + 1), 32'h2222);
      read_expect(ADDR_GAIN + 4 * (marked + 1), 32'h2222, 32'hFFFF);
      read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFF0);
      model_shadow.gain[marked + 1] = 32'h2222;
    endtask

    static task automatic check_after_apb_reset(int marked, int value);
      logic [31:0] data;
      bit error;
      int tries;
      apb_read(ADDR_GAIN + 4 * marked, data, error);
      if (error || data !== value)
        fail($sformatf("GAIN[%0d] reads %h error %b in the first access after presetn, expected %h", marked, data, error, value));
      write_ok(ADDR_GAIN + 4 * marked, value ^ 32'h0F0F);
      read_expect(ADDR_GAIN + 4 * marked, value ^ 32'h0F0F, 32'hFFFF);
      read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFF0);
      write_ok(ADDR_GAIN + 4 * marked, value);
      read_expect(ADDR_GAIN + 4 * marked, value, 32'hFFFF);
    endtask

    static task automatic run_reset_traffic();
      int first_issued;
      int first_done;
      for (int parity = 1; parity >= 0; parity--) begin
        start_traffic(3);
        write_ok(ADDR_GAIN + 4 * 3, 32'h1111);
        read_expect(ADDR_GAIN + 4 * 3, 32'h1111, 32'hFFFF);
        model_shadow.gain[3] = 32'h1111;
        make_parity(parity);
        check_after_core_reset(3);
      end

      // presetn alone, with frames flowing through it
      first_issued = frames_issued;
      first_done = frames_state_done;
      start_traffic(3);
      for (int parity = 1; parity >= 0; parity--) begin
        write_ok(ADDR_GAIN + 4 * 9, 32'h3330 + parity);
        model_shadow.gain[9] = 32'h3330 + parity;
        make_parity(parity);
        apb_reset();
        check_after_apb_reset(9, 32'h3330 + parity);
        repeat (500) @(posedge clk);
      end
      wait_idle();
      if (frames_state_done - first_done != frames_issued - first_issued)
        fail("frames were lost across presetn");
    endtask

    // minimum resets in every cycle of an APB transfer
    static task automatic run_reset_min();
      logic [31:0] data;
      logic [31:0] previous_value;
      logic [31:0] value;
      bit error;
      bit done;
      bit read_error;
      int marked;
      int tries;
      int steps;
      steps = 64;
      for (int mode = 0; mode < 3; mode++)
        for (int step = 0; step < steps; step++) begin
          marked = (mode * steps + step) % 32;
          value = 32'h1000 + mode * 256 + step;
          apb_read(ADDR_GAIN + 4 * marked, previous_value, read_error);

          // the write and the reset start from the same pclk edge
          @(negedge pclk);
          apb_post(1'b1, ADDR_GAIN + 4 * marked, value);
          reset_core = mode != 1;
          reset_apb = mode != 0;
          reset_delay = 1.0 + step * 3.3;
          reset_busy = 1;
          apb_request = 1;
          reset_request = 1;
          apb_wait(data, error, done);
          while (reset_busy)
            @(posedge clk);

          // first access after the reset
          apb_read(ADDR_GAIN + 4 * marked, data, read_error);
          tries = 0;
          while (read_error && tries < 20) begin
            apb_read(ADDR_GAIN + 4 * marked, data, read_error);
            tries++;
          end
          if (read_error)
            fail($sformatf("reads still refused after reset mode %0d step %0d", mode, step));
          else if (mode == 2 && data !== 32'd4096)
            fail($sformatf("GAIN[%0d] reads %h after both resets at step %0d", marked, data, step));
          else if (mode == 0 && (done && apb_finished_at < reset_asserted_at || done && error) && data !== 32'd4096)
            fail($sformatf("GAIN[%0d] reads %h after rst_n at step %0d, the write was replayed", marked, data, step));
          else if (mode == 0 && data !== 32'd4096 && data !== value)
            fail($sformatf("GAIN[%0d] reads %h after rst_n at step %0d", marked, data, step));
          else if (mode == 1 && done && !error && data !== value)
            fail($sformatf("GAIN[%0d] reads %h after presetn at step %0d, expected %h", marked, data, step, value));
          else if (mode == 1 && data !== previous_value && data !== value)
            fail($sformatf("GAIN[%0d] reads %h after presetn at step %0d, invented", marked, data, step));

          // the crossing is still in step
          write_ok(ADDR_GAIN + 4 * marked, value ^ 32'h00FF);
          read_expect(ADDR_GAIN + 4 * marked, value ^ 32'h00FF, 32'hFFFF);
          read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFF0);
          model_shadow.gain[marked] = value ^ 32'h00FF;
        end

      // the core still filters after all of it
      run_frames(2, 128, 128);
      wait_idle();
    endtask

    // register access, refusals and the commit
    static task automatic run_apb();
      tnr_frame fr;
      tnr_frame first_frame;
      stream_beat raw_beats[$];
      stream_beat ref_beats[$];
      logic [31:0] data;
      logic [31:0] status;
      bit error;
      int widths_refused[7] = '{0, 126, 127, 129, 2049, 2050, 4094};
      int heights_refused[4] = '{0, 127, 2049, 4095};
      int unmapped[6] = '{12'h02C, 12'h030, 12'h0FC, 12'h200, 12'h280, 12'hFFC};

      // reset values
      read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFF0);
      read_expect(ADDR_CTRL, 0, 32'h3);
      read_expect(ADDR_STATUS, 0, 32'h703);
      read_expect(ADDR_WIDTH, 2048, 32'hFFF);
      read_expect(ADDR_HEIGHT, 2048, 32'hFFF);
      read_expect(ADDR_MOTION_SHIFT, 0, 32'hF);
      read_expect(ADDR_KERNEL_C0, 1024, 32'hFFF);
      read_expect(ADDR_KERNEL_C1, 0, 32'hFFF);
      read_expect(ADDR_KERNEL_C2, 0, 32'hFFF);
      read_expect(ADDR_FRAME_COUNT, 0, 32'hFFFF);
      read_expect(ADDR_LAST_SHIFT, 0, 32'h7F7F);
      for (int i = 0; i < 32; i++) begin
        read_expect(ADDR_GAIN + 4 * i, 4096, 32'hFFFF);
        read_expect(ADDR_WEIGHT + 4 * i, 256, 32'h1FF);
      end

      // shadow registers hold what was written
      for (int i = 0; i < 32; i++) begin
        data = $urandom;
        write_ok(ADDR_GAIN + 4 * i, data);
        read_expect(ADDR_GAIN + 4 * i, data, 32'hFFFF);
        model_shadow.gain[i] = data[15:0];
        data = $urandom;
        write_ok(ADDR_WEIGHT + 4 * i, data);
        read_expect(ADDR_WEIGHT + 4 * i, data, 32'h1FF);
        model_shadow.weight[i] = data[8:0];
      end
      data = $urandom;
      write_ok(ADDR_MOTION_SHIFT, data);
      read_expect(ADDR_MOTION_SHIFT, data, 32'hF);
      model_shadow.motion_shift = data[3:0];
      data = $urandom;
      write_ok(ADDR_KERNEL_C0, data);
      read_expect(ADDR_KERNEL_C0, data, 32'hFFF);
      model_shadow.kernel_c0 = data[11:0];
      data = $urandom;
      write_ok(ADDR_KERNEL_C1, data);
      read_expect(ADDR_KERNEL_C1, data, 32'hFFF);
      model_shadow.kernel_c1 = data[11:0];
      data = $urandom;
      write_ok(ADDR_KERNEL_C2, data);
      read_expect(ADDR_KERNEL_C2, data, 32'hFFF);
      model_shadow.kernel_c2 = data[11:0];

      // sizes outside the range are refused
      write_ok(ADDR_WIDTH, 130);
      write_ok(ADDR_HEIGHT, 129);
      foreach (widths_refused[i]) begin
        write_refused(ADDR_WIDTH, widths_refused[i]);
        read_expect(ADDR_WIDTH, 130, 32'hFFF);
      end
      foreach (heights_refused[i]) begin
        write_refused(ADDR_HEIGHT, heights_refused[i]);
        read_expect(ADDR_HEIGHT, 129, 32'hFFF);
      end
      write_ok(ADDR_WIDTH, 2048);
      write_ok(ADDR_HEIGHT, 128);
      read_expect(ADDR_WIDTH | 2, 2048, 32'hFFF);
      model_shadow.width = 2048;
      model_shadow.height = 128;

      // unmapped addresses
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], data, error);
        if (!error || data !== 0)
          fail($sformatf("read of unmapped %h gave %h error %b", unmapped[i], data, error));
        write_refused(unmapped[i], $urandom);
      end

      // a commit while disabled stays pending and locks the shadow
      fr = new_frame(160, 130);
      random_tables(fr.shadow);
      write_shadow(fr.shadow);
      commit();
      read_expect(ADDR_STATUS, 1, 32'h3);
      read_expect(ADDR_CTRL, 2, 32'h3);
      write_refused(ADDR_GAIN, 32'h0123);
      write_refused(ADDR_WIDTH, 256);
      write_refused(ADDR_CTRL, 32'h3);
      read_expect(ADDR_GAIN, fr.shadow.gain[0], 32'hFFFF);
      read_expect(ADDR_WIDTH, 160, 32'hFFF);
      write_ok(ADDR_CTRL, 0);
      read_expect(ADDR_STATUS, 1, 32'h1);

      // beats offered while disabled wait
      fr.flags = 0;
      hold_enable = 1;
      motion_x = 3;
      motion_y = -2;
      fr.offset_x = 0;
      fr.offset_y = 0;
      prepare_frame(fr, 1);
      expect_frame(fr);
      build_beats(fr, raw_beats, ref_beats);
      push_frame(fr, raw_beats, ref_beats);
      repeat (300) @(posedge clk);
      if (fr.first_accept_cycle >= 0)
        fail("a frame started with ENABLE clear");
      first_frame = fr;
      set_enable(1);
      model_first = 0;
      profile_previous = first_frame;
      hold_enable = 0;
      while (state_beat < 200)
        @(posedge clk);
      read_expect(ADDR_STATUS, 2, 32'h2);

      // back-to-back frames with new tables and kernel, and shadow writes refused while pending
      for (int n = 0; n < 4; n++) begin
        fr = moving_frame(160, 130);
        fr.shadow = model_shadow.copy();
        random_tables(fr.shadow);
        if (n == 3)
          fr.shadow.kernel_c0 = 3000;
        fr.flags[FLAG_COMMIT] = 1;
        run_frame(fr);
        write_refused(ADDR_GAIN + 4 * n, 32'hBEEF);
        write_refused(ADDR_KERNEL_C0, 32'h7);
        read_expect(ADDR_STATUS, 1, 32'h1);
      end

      // a size change gives 0, 0, then the same size compares again
      run_frames(2, 192, 128);
      wait_idle();
      read_expect(ADDR_STATUS, 0, 32'h3);
      read_expect(ADDR_FRAME_COUNT, frames_state_done, 32'hFFFF);
      read_expect(ADDR_LAST_SHIFT, {17'b0, last_frame.expect_shift_y[6:0], 1'b0, last_frame.expect_shift_x[6:0]}, 32'h7F7F);
      write_ok(ADDR_STATUS, 32'h700);
      read_expect(ADDR_STATUS, 0, 32'h703);

      run_apb_transfers();
    endtask

    // Queued transfers on GAIN[base] to GAIN[base + 3], ID and an unmapped word, in the directions
    // write, write, read, read, so that every pair of directions occurs. Every write carries a new
    // serial number, so a read that returns another transfer's data or a write that lands twice shows.
    static task automatic transfer_chain(int count, int idle, int base, string what, bit nominal);
      apb_item items[$];
      apb_response response;
      logic [31:0] expected[$];
      bit expected_error[$];
      logic [31:0] gain[4];
      logic [31:0] data;
      bit write;
      int pick;
      int previous;
      int serial;
      int first_back_to_back;
      int waited;
      int done;
      string name;

      for (int k = 0; k < 4; k++)
        gain[k] = model_shadow.gain[base + k];
      previous = 0;
      serial = $urandom_range(255);
      for (int n = 0; n < count; n++) begin
        write = n % 4 < 2;
        if ($urandom_range(1) == 1 && (previous < 4 || previous == 5 || !write))
          pick = previous;
        else if (write)
          pick = $urandom_range(4) == 4 ? 5 : $urandom_range(3);
        else
          pick = $urandom_range(5);
        previous = pick;
        data = write ? {16'($urandom_range(65535)), serial[7:0], 8'($urandom_range(255))} : 32'd0;
        serial++;
        items.push_back({write, (pick < 4) ? 12'(ADDR_GAIN + 4 * (base + pick)) : (pick == 4) ? 12'(ADDR_ID) : 12'h030,
                         data, 4'(idle)});
        expected_error.push_back(pick == 5);
        if (pick < 4 && write)
          gain[pick] = {16'd0, data[15:0]};
        expected.push_back((pick < 4) ? gain[pick] : (pick == 4) ? ID_VALUE + lanes : 32'd0);
      end

      @(negedge pclk);
      apb_responses.delete();
      apb_abandoned = 0;
      apb_fewest_cycles = 0;
      apb_most_cycles = 0;
      first_back_to_back = apb_back_to_back;
      foreach (items[n])
        apb_queue.push_back(items[n]);
      waited = 0;
      done = 0;
      while (apb_responses.size() < count && !apb_abandoned && waited <= APB_TIMEOUT) begin
        @(negedge pclk);
        waited++;
        if (apb_responses.size() > done) begin
          done = apb_responses.size();
          waited = 0;
        end
      end
      last_progress_cycle = cycle;
      if (apb_responses.size() < count) begin
        fail($sformatf("%s, idle %0d: %0d of %0d queued transfers completed", what, idle, apb_responses.size(), count));
        apb_queue.delete();
        return;
      end
      apb_count += count;

      foreach (items[n]) begin
        response = apb_responses[n];
        if (items[n].write)
          name = $sformatf("%s, idle %0d: transfer %0d of %0d, write to %h", what, idle, n + 1, count, items[n].address);
        else
          name = $sformatf("%s, idle %0d: transfer %0d of %0d, read of %h", what, idle, n + 1, count, items[n].address);
        if (response.error !== expected_error[n])
          fail($sformatf("%s gave pslverr %b, expected %b", name, response.error, expected_error[n]));
        else if (!items[n].write && response.data !== expected[n])
          fail($sformatf("%s returned %h, expected %h", name, response.data, expected[n]));
      end
      if (idle == 0 && apb_back_to_back - first_back_to_back != count - 1)
        fail($sformatf("%s: %0d of %0d transfers followed the previous one with psel held", what,
                       apb_back_to_back - first_back_to_back, count - 1));
      $display("%s, idle %0d: %0d transfers, %0d to %0d pclk cycles from setup to PREADY", what, idle, count,
               apb_fewest_cycles, apb_most_cycles);
      if (nominal && (apb_fewest_cycles < 6 || apb_most_cycles > 9))
        fail($sformatf("%s: an access took %0d to %0d pclk cycles, outside 6 to 9", what, apb_fewest_cycles,
                       apb_most_cycles));

      // each register holds its last write, taken once
      for (int k = 0; k < 4; k++) begin
        read_expect(ADDR_GAIN + 4 * (base + k), gain[k], 32'hFFFF_FFFF);
        model_shadow.gain[base + k] = gain[k][15:0];
      end
    endtask

    static task automatic run_apb_transfers();
      tnr_frame fr;
      real core_period;

      // nominal clocks on an idle core
      for (int idle = 0; idle < 2; idle++)
        transfer_chain(32, idle, 0, "clk 10 ns, pclk 20.074 ns", 1);

      // a slower core clock gives more wait states, a slower APB clock fewer
      core_period = clk_period;
      clk_period = 40.0;
      repeat (2) @(posedge clk);
      for (int idle = 0; idle < 2; idle++)
        transfer_chain(32, idle, 4, "clk 40 ns, pclk 20.074 ns", 0);
      clk_period = core_period;
      pclk_period = 80.3;
      repeat (2) @(posedge pclk);
      for (int idle = 0; idle < 2; idle++)
        transfer_chain(32, idle, 12, "clk 10 ns, pclk 80.3 ns", 0);
      pclk_period = 20.074;
      repeat (2) @(posedge pclk);

      // while a frame flows
      fr = moving_frame(192, 128);
      run_frame(fr);
      while (fr.first_accept_cycle < 0)
        @(posedge clk);
      repeat (100) @(posedge clk);
      for (int idle = 0; idle < 2; idle++)
        transfer_chain(32, idle, 8, "during a frame", 1);
      if (fr.state_done)
        fail("the frame ended before the transfers that were meant to meet it");
      wait_idle();
    endtask

    // shift search
    static task automatic run_matcher();
      tnr_frame fr;
      int height_sizes[7] = '{2048, 2048, 128, 128, 128, 1024, 1024};
      int height_moves[7][2] = '{'{4, -3}, '{-6, 5}, '{9, -7}, '{11, -3}, '{-7, 2}, '{5, 8}, '{-10, -4}};
      int moves[10][2] = '{'{0, 0}, '{5, 0}, '{0, -3}, '{-32, 0}, '{0, 32}, '{32, 0},
                           '{0, -32}, '{-7, 4}, '{13, 9}, '{-2, -21}};
      int tie_moves[3] = '{12, 19, 32};
      tnr_frame earlier;
      strobe_exact = 1;
      for (int n = 0; n < 10; n++) begin
        motion_x = moves[n][0];
        motion_y = moves[n][1];
        fr = moving_frame(128, 128);
        fr.noise = 200;
        run_frame(fr);

        // the search must find a move along one axis, and diagonal moves are checked against the model only
        if (n > 0 && (motion_x == 0 || motion_y == 0)
            && (fr.expect_shift_x != motion_x || fr.expect_shift_y != motion_y))
          fail($sformatf("scene of frame %0d moves (%0d, %0d), its model shift is (%0d, %0d)", fr.index,
                         motion_x, motion_y, fr.expect_shift_x, fr.expect_shift_y));
      end

      // flat scene: every sum ties
      for (int n = 0; n < 2; n++) begin
        fr = moving_frame(128, 128);
        fr.level_span = 0;
        fr.noise = 0;
        run_frame(fr);
      end

      // restart gives 0, 0 with the strobe
      fr = moving_frame(128, 128);
      fr.flags[FLAG_RESTART] = 1;
      run_frame(fr);

      // narrow and tall: each strobe carries its own horizontal shift
      motion_y = 3;
      for (int n = 0; n < 3; n++) begin
        motion_x = (n % 2 == 0) ? 6 : -11;
        fr = moving_frame(128, 256);
        run_frame(fr);
      end

      // a smaller frame right behind a tall one reports its own 0, 0
      motion_x = -9;
      fr = moving_frame(128, 256);
      run_frame(fr);

      // near ties of a noisy flat scene, whose last summed row (H - 33 = 103) has bit 3 clear
      motion_x = 0;
      motion_y = 0;
      for (int n = 0; n < 4; n++) begin
        fr = moving_frame(128, 136);
        fr.level_span = 0;
        fr.noise = 300;
        run_frame(fr);
      end

      // ties between -s and +s: a scene that repeats every 2s pixels on both axes, then the same
      // scene moved by (s, s). with s above 10 the tie of -3s and +3s lies outside the search.
      strobe_print = 1;
      foreach (tie_moves[n]) begin
        for (int k = 0; k < 2; k++) begin
          motion_x = k * tie_moves[n];
          motion_y = k * tie_moves[n];
          fr = moving_frame(128, 128);
          fr.scene_kind = 2;
          fr.block_log2 = 0;
          fr.period = 2 * tie_moves[n];
          fr.noise = 0;
          run_frame(fr);
          if (k == 0)
            earlier = fr;
        end
        check_tie("column", fr.index, fr.col_profile, earlier.col_profile, fr.width, tie_moves[n]);
        check_tie("row", fr.index, fr.row_profile, earlier.row_profile, fr.height, tie_moves[n]);
        if (!fr.comparable || fr.expect_shift_x != -tie_moves[n] || fr.expect_shift_y != -tie_moves[n])
          fail($sformatf("frame %0d ties -%0d and +%0d, but its model shift is (%0d, %0d)", fr.index,
                         tie_moves[n], tie_moves[n], fr.expect_shift_x, fr.expect_shift_y));
        $display("frame %0d, period %0d moved by (%0d, %0d): expected shift (%0d, %0d)", fr.index, fr.period,
                 tie_moves[n], tie_moves[n], fr.expect_shift_x, fr.expect_shift_y);
      end

      // a height decrease and an increase, back to back: two frames of 128 x 2,048, the second
      // searched over its full height, three of 128 x 128, then two of 128 x 1,024
      latency_bound = latency_limit();
      for (int n = 0; n < 7; n++) begin
        motion_x = height_moves[n][0];
        motion_y = height_moves[n][1];
        fr = moving_frame(128, height_sizes[n]);
        run_frame(fr);
        if (fr.comparable && (fr.expect_shift_x == 0 || fr.expect_shift_y == 0))
          fail($sformatf("frame %0d of the height changes expects (%0d, %0d), so a lost result could pass",
                         fr.index, fr.expect_shift_x, fr.expect_shift_y));
        if (fr.comparable != (n != 0 && height_sizes[n] == height_sizes[n - 1]))
          fail($sformatf("frame %0d of the height changes: comparable previous set %0b, the sequence gives %0b",
                         fr.index, fr.comparable, n != 0 && height_sizes[n] == height_sizes[n - 1]));
      end
      wait_idle();
      latency_bound = 0;
    endtask

    // the full-height search of a 2,048 x 2,048 frame, then short frames. the frames and their
    // shifts come from the reference model's case, and every stream flows.
    static task automatic run_matcher_long();
      watchdog_cycles = 10_000_000;
      strobe_exact = 1;
      strobe_print = 1;
      latency_bound = latency_limit();
      run_case("height_decrease");
      latency_bound = 0;
    endtask

    // frame widths changing back to back

    static task automatic wait_row(tnr_frame fr, int row);
      while (fr.raw_taken < row * fr.width / 2)
        @(posedge clk);
    endtask

    static task automatic width_sequence(input int widths[$], input int height);
      foreach (widths[n])
        run_frames(1, widths[n], height);
    endtask

    // Every stream flowing: a locked frame of 2,046 pixels, whose successor's row 0 lands on rows
    // that the drain still reads, a decrease to the narrowest width, a frame boundary with the
    // state line memories full of the lag, an increase into the widest frame that the smoother
    // takes behind the input, and a locked frame joined after a lag.
    static task automatic run_widths();
      motion_x = -2;
      motion_y = 1;
      strobe_exact = 1;
      latency_bound = flowing_latency_limit();
      owed_print = 1;
      width_sequence('{2046, 128, 128, 2014, 2016}, 128);
      wait_idle();
    endtask

    static task automatic run_widths_long();
      tnr_frame fr;
      int choices[10] = '{128, 256, 640, 1024, 1536, 2000, 2014, 2016, 2030, 2048};
      watchdog_cycles = 10_000_000;
      motion_x = 1;
      motion_y = -1;
      strobe_exact = 1;
      latency_bound = flowing_latency_limit();
      owed_print = 1;

      // the chain of decreases, its narrowest frame at full height, then the widest frame again
      width_sequence('{2048, 1024, 512, 256}, 128);
      run_frames(1, 128, 2048);
      run_frames(1, 2048, 128);
      wait_idle();

      // increases right after decreases, and the widths around the locked threshold
      width_sequence('{1024, 256, 1536}, 128);
      wait_idle();
      width_sequence('{2048, 2014, 2016, 2048, 2030}, 128);
      wait_idle();
      width_sequence('{2014, 2016}, 128);
      wait_idle();

      // locked frames whose successor's row 0 lands on rows that the drain still reads, from
      // 2,040 pixels at one lane and from 2,030 at two
      width_sequence('{2046, 2046, 2040, 2046, 128}, 128);
      wait_idle();
      width_sequence('{2030, 2048, 2030}, 128);
      wait_idle();

      // a hold of the filtered output in the third narrow frame, then wide frames
      latency_bound = latency_limit();
      run_frames(2, 128, 128);
      fr = moving_frame(128, 128);
      run_frame(fr);
      wait_row(fr, 32);
      filt_hold = 3000;
      width_sequence('{2048, 1500}, 128);
      wait_idle();
      latency_bound = flowing_latency_limit();

      // random sizes back to back
      for (int n = 0; n < 8; n++)
        run_frames(1, choices[$urandom_range(9)], 128 + $urandom_range(32));
      wait_idle();
    endtask

    // hard sequences of the state line port model

    static function automatic void mark_stall_rows(tnr_frame fr, int first, int last);
      if (fr.stall_rows.size() != fr.height) begin
        fr.stall_rows = new[fr.height];
        foreach (fr.stall_rows[row])
          fr.stall_rows[row] = 0;
      end
      for (int row = first; row <= last; row++)
        fr.stall_rows[row] = 1;
    endfunction

    // A locked frame whose state output stalls for 1 or 2 cycles at a time in rows 1 to 3, after the
    // join, and in the rows before its last, which its drain reads, so that a locked read meets its
    // write 2 to 4 cycles later. The last row and the next frame's first line stay undisturbed.
    static function automatic void stall_locked_rows(tnr_frame fr);
      mark_stall_rows(fr, 1, 3);
      mark_stall_rows(fr, fr.height - 5, fr.height - 2);
    endfunction

    static function automatic int port_model_width();
      int special[10] = '{128, 130, 2014, 2016, 2018, 2046, 2048, 1024, 1026, 1022};
      if ($urandom_range(99) < 15)
        return special[$urandom_range(9)];
      return 2 * (64 + $urandom_range(960));
    endfunction

    static task automatic run_state_lines();
      tnr_frame fr;
      motion_x = 2;
      motion_y = -1;
      owed_print = 1;

      // The chain 2,048, 1,024 and 128, with state stalls in the locked frame. A hold of the
      // filtered output in its row 60 must stop the input at once.
      latency_bound = latency_limit();
      row_stall_pct = 20;
      row_stall_max = 2;
      fr = moving_frame(2048, 128);
      run_frame(fr);
      stall_locked_rows(fr);
      run_frames(1, 1024, 128);
      wait_row(fr, 60);
      hold_filtered(1000, fr);
      run_frames(1, 128, 128);
      wait_idle();

      // With every stream flowing: 2,014 and 128 back to back, where a queue of two words overflows
      // in row 17 of the narrower frame, then rows of odd and even word counts at odd heights
      strobe_exact = 1;
      latency_bound = flowing_latency_limit();
      width_sequence('{2014, 128}, 128);
      run_frames(1, 130, 129);
      run_frames(1, 128, 131);
      run_frames(1, 258, 129);
      wait_idle();

      // Filtered holds of up to 4,000 cycles with input gaps. A gap on one input holds the accepted
      // beat of the other at the skid head, so the state latency goes unchecked, as in the workload.
      strobe_exact = 0;
      latency_bound = 0;
      raw_gap_pct = 5;
      raw_gap_max = 3;
      ref_gap_pct = 5;
      ref_gap_max = 3;
      filt_stall_pct = 5;
      filt_stall_max = 2;
      fr = moving_frame(1024, 129);
      run_frame(fr);
      run_frames(1, 130, 136);
      wait_row(fr, 30);
      filt_hold = 4000;
      wait_row(fr, 100);
      filt_hold = 1500;
      wait_idle();

      // A hold from row 40 of a frame of 1,536 pixels. Its row is longer than the rings leave
      // beside the two rows that the smoother still reads, so the input stops inside the line.
      raw_gap_pct = 0;
      ref_gap_pct = 0;
      filt_stall_pct = 0;
      fr = moving_frame(1536, 128);
      run_frame(fr);
      wait_row(fr, 40);
      hold_filtered(2000, fr);
      wait_idle();
    endtask

    // The port model's width sequences at its height of 130 rows, state stalls around locked frames
    // of even and odd word counts, a hold that fills the state line memories, and random sizes with
    // input gaps and filtered holds of up to 4,000 cycles as in the model's random run.
    static task automatic run_state_lines_long();
      tnr_frame fr;
      int locked[3] = '{2016, 2046, 2048};
      int after[3] = '{128, 130, 1024};
      watchdog_cycles = 10_000_000;
      motion_x = -1;
      motion_y = 2;
      owed_print = 1;

      strobe_exact = 1;
      latency_bound = flowing_latency_limit();
      width_sequence('{2048, 128, 128}, 130);
      wait_idle();
      width_sequence('{2048, 1024, 512, 256, 128, 128}, 130);
      wait_idle();
      width_sequence('{2014, 128, 130}, 130);
      wait_idle();
      width_sequence('{2048, 128, 2048, 2014, 2016}, 130);
      wait_idle();
      run_frames(1, 130, 129);
      run_frames(1, 128, 131);
      run_frames(1, 1026, 129);
      run_frames(1, 1024, 128);
      run_frames(1, 130, 130);
      wait_idle();

      // the frame after the second locked frame stalls in its first rows too, beside the drain
      strobe_exact = 0;
      latency_bound = latency_limit();
      row_stall_pct = 20;
      row_stall_max = 2;
      foreach (locked[n]) begin
        fr = moving_frame(locked[n], 128);
        run_frame(fr);
        stall_locked_rows(fr);
        fr = moving_frame(after[n], 128);
        run_frame(fr);
        if (n == 1)
          mark_stall_rows(fr, 0, 2);
      end
      wait_idle();

      fr = moving_frame(2014, 128);
      run_frame(fr);
      run_frames(1, 128, 128);
      wait_row(fr, 40);
      filt_hold = 4000;
      wait_idle();

      latency_bound = 0;
      raw_gap_pct = 5;
      raw_gap_max = 1;
      ref_gap_pct = 5;
      ref_gap_max = 1;
      filt_stall_pct = 5;
      filt_stall_max = 1;
      long_hold_max = 4000;
      for (int n = 0; n < 8; n++)
        run_frames(1, port_model_width(), 128 + $urandom_range(8));
      wait_idle();
    endtask

    // A hold of the filtered output leaves the smoother that many units further behind the input,
    // and a longer hold of the state output, which stops the pipeline but not a smoother behind it,
    // lets it catch up again.
    // In between the input's row ends meet the smoother's at every offset of a row of an even
    // number of words, where the writes stay on one macro for two cycles and so do the port B reads.
    static task automatic queue_phases(int width, int first, int last);
      tnr_frame fr;
      int rows;
      int offset;
      fr = moving_frame(width, 128);
      run_frame(fr);
      rows = 2;
      offset = first;
      while (offset <= last && rows + 4 < fr.height) begin
        wait_row(fr, rows);
        filt_hold = offset;
        wait_row(fr, rows + 2);
        state_hold = offset + 24;
        rows += 4;
        offset++;
      end
    endtask

    static task automatic run_write_queue();
      motion_x = -3;
      motion_y = 1;
      latency_bound = latency_limit();
      for (int first = 1; first <= 64; first += 31)
        queue_phases(128, first, first + 30);
      for (int first = 1; first <= 68; first += 31)
        queue_phases(136, first, first + 30);

      // the same with short stalls of both outputs, which move the phase a cycle at a time
      state_stall_pct = 20;
      state_stall_max = 2;
      filt_stall_pct = 20;
      filt_stall_max = 2;
      queue_phases(128, 1, 31);
      queue_phases(1024, 1, 31);
      wait_idle();
    endtask

    // the smoother behind the input

    // Filtered output held for the given cycles with the input offering beats throughout. A smoother
    // behind the input stops alone, and the input is refused at the first line start at which the
    // smoother's distance behind it exceeds its limit: 2,040 units at rows 1 and up at one lane, and
    // 1,016 units of two pixels at two lanes, as in the port model (2,048 pixels at row 0 for both).
    // A locked smoother stops the pipeline at once. How far the accepted input runs ahead of the
    // filtered output differs from that distance by up to 64 pixels in the skids and the pipeline.
    static task automatic hold_filtered(int cycles, tnr_frame fr);
      longint taken_start;
      longint taken_late;
      longint lead;
      int late;
      int offered;
      int limit;
      int room;
      late = cycles / 4;
      taken_start = raw_pixels_taken;
      filt_hold = cycles;
      repeat (cycles - late) @(posedge clk);
      taken_late = raw_pixels_taken;
      offered = 0;
      for (int n = 0; n < late - 2; n++) begin
        @(posedge clk);
        if (s_raw_tvalid === 1'b1)
          offered++;
      end
      lead = raw_pixels_taken - filt_pixels_taken;
      $display("filtered output held for %0d cycles: %0d pixels accepted, %0d of them in the last %0d cycles, %0d pixels ahead of the filtered output",
               cycles, raw_pixels_taken - taken_start, raw_pixels_taken - taken_late, late, lead);
      if (offered != late - 2)
        fail($sformatf("the raw input was offered in %0d of the last %0d cycles of a hold, so the refusal went unchecked",
                       offered, late - 2));
      if (raw_pixels_taken != taken_late)
        fail($sformatf("the input was still accepted %0d cycles into a hold of the filtered output", cycles - late));
      limit = (lanes == 1) ? 2040 : 2032;

      // Both rings hold 4,096 pixels, of which the smoother's upper row from its column on and its
      // middle row up to it take W, so a narrow frame is held by its distance limit and a wide one
      // by the rings.
      room = (fr.width >= LOCK_WIDTH) ? fr.width : 2048 + fr.width;
      if (fr.width < LOCK_WIDTH && 4096 - fr.width < room)
        room = 4096 - fr.width;
      if (lead > room + 64)
        fail($sformatf("the input ran %0d pixels ahead of the held filtered output, more than the state line memories hold",
                       lead));
      if (fr.width < LOCK_WIDTH && lead < limit - 64)
        fail($sformatf("the input stopped %0d pixels ahead of the held filtered output, although the smoother works behind it",
                       lead));
    endtask

    // filtered pixels of a frame from the given position on that two kernels give differently
    static function automatic int kernel_differences(tnr_frame fr, int position, tnr_config other);
      int count;
      count = 0;
      for (int i = position; i < fr.width * fr.height; i++)
        if (fr.smooth(i % fr.width, i / fr.width, other.kernel_c0, other.kernel_c1, other.kernel_c2) != fr.filt[i])
          count++;
      return count;
    endfunction

    static task automatic run_smoother_lag();
      tnr_frame fr;
      tnr_frame narrow[2];
      tnr_frame swapped;
      tnr_frame owing;
      stream_beat raw_beats[$];
      stream_beat ref_beats[$];
      int beats_per_line;
      int differences;
      int pause;
      longint owed;
      logic [31:0] status;
      motion_x = 3;
      motion_y = 2;
      latency_bound = latency_limit();
      owed_print = 1;

      // a width decrease leaves the smoother behind the input
      fr = moving_frame(512, 128);
      random_tables(fr.shadow);
      run_frame(fr);
      for (int n = 0; n < 2; n++) begin
        narrow[n] = moving_frame(128, 128);
        run_frame(narrow[n]);
      end

      // a long hold, then short spells
      wait_row(narrow[0], 16);
      hold_filtered(8000, narrow[0]);
      filt_stall_pct = 15;
      filt_stall_max = 4;
      wait_row(narrow[0], 100);
      filt_stall_pct = 0;

      // New kernel at the start of a locked frame while the previous frame's rows are still owed.
      // The lag that the hold left must not make its row 1 wait beyond the line bound.
      swapped = moving_frame(2048, 128);
      swapped.shadow.kernel_c0 = 300;
      swapped.shadow.kernel_c1 = 150;
      swapped.shadow.kernel_c2 = 40;
      swapped.flags[FLAG_COMMIT] = 1;
      run_frame(swapped);
      while (swapped.first_accept_cycle < 0)
        @(posedge clk);
      owing = swapped.owed_frame;
      read_status(status);
      if (narrow[1].width < LOCK_WIDTH && !status[STATUS_COMMIT_PENDING])
        fail("the kernel commit was no longer pending right after its frame started with the smoother behind");

      // a locked smoother would owe only the row in its drain
      if (owing == null)
        fail("no filtered pixel of an earlier frame was owed when the new kernel's frame started");
      else begin
        differences = kernel_differences(owing, swapped.owed_position, swapped.active);
        $display("kernel swap at frame %0d: frame %0d still owed %0d filtered pixels from row %0d, %0d of them differ under the new kernel",
                 swapped.index, owing.index, owing.width * owing.height - swapped.owed_position, swapped.owed_position / owing.width,
                 differences);
        if (differences == 0)
          fail("the previous frame's owed rows are alike under both kernels, so the swap went unchecked");
        if (owing.width < LOCK_WIDTH && owing.width * owing.height - swapped.owed_position <= 2 * owing.width)
          fail($sformatf("the smoother owed only %0d pixels of frame %0d at the kernel swap, so it was not behind",
                         owing.width * owing.height - swapped.owed_position, owing.index));
      end
      if (kernel_differences(swapped, 0, owing == null ? swapped.active : owing.active) == 0)
        fail("the new kernel's frame is alike under both kernels");

      // an input pause after the swapped frame, then gaps every 16 lines
      fr = moving_frame(128, 128);
      prepare_frame(fr, 1);
      expect_frame(fr);
      build_beats(fr, raw_beats, ref_beats);
      beats_per_line = fr.width / 2;
      pause = 6000;
      raw_beats[0].gap = pause;
      ref_beats[0].gap = pause;
      for (int row = 16; row < fr.height; row += 16) begin
        raw_beats[row * beats_per_line].gap = 150;
        ref_beats[row * beats_per_line].gap = 150;
      end
      push_frame(fr, raw_beats, ref_beats);
      while (fr.first_accept_cycle < 0)
        @(posedge clk);
      if (fr.owed_at_start != 0)
        fail($sformatf("frame %0d started after an input pause of %0d cycles with %0d filtered pixels still owed",
                       fr.index, pause, fr.owed_at_start));

      // rst_n with the smoother behind, then frames from the reset state
      for (int n = 0; n < 2; n++) begin
        narrow[n] = moving_frame(128, 128);
        run_frame(narrow[n]);
      end
      wait_row(narrow[0], 20);
      hold_filtered(8000, narrow[0]);
      repeat (500) @(posedge clk);
      owed = raw_pixels_taken - filt_pixels_taken;
      $display("rst_n with %0d accepted pixels not yet filtered", owed);
      if (narrow[0].width < LOCK_WIDTH && owed <= 2 * narrow[0].width)
        fail($sformatf("only %0d accepted pixels were not yet filtered at the reset, so the smoother was not behind", owed));
      core_reset();
      run_frames(2, 128, 128);
      wait_idle();
    endtask

    // sustained random traffic and its idle twin

    // one 128 x 128 frame queued behind the one being sent, new tables every third frame
    static task automatic issue_workload_frames(int limit);
      tnr_frame fr;
      for (int n = 0; limit == 0 || n < limit; n++) begin
        fr = moving_frame(128, 128);
        if (n % 3 == 2) begin
          fr.shadow = model_shadow.copy();
          random_tables(fr.shadow);
          fr.flags[FLAG_COMMIT] = 1;
        end
        run_frame(fr);
        workload_frames.push_back(fr);
        while (raw_queue.size() > 1)
          @(posedge clk);
      end
    endtask

    static task automatic run_workload();
      int limit;
      int completed;
      int started;
      longint first_beat;
      longint last_beat;
      longint longest_pause;
      longint longest_pause_end;

      // The window counts from power-on, and checking ends with it, so no other test may share the run.
      if (test_name != "workload") begin
        fail($sformatf("the workload runs alone, not in %s", test_name));
        return;
      end

      // the sign-off takes the line figure from the workload's run if it prints one, and nearly
      // every line here has a gap or backpressure
      line_figure = 0;
      raw_gap_pct = 8;
      raw_gap_max = 6;
      ref_gap_pct = 8;
      ref_gap_max = 6;
      state_stall_pct = 8;
      state_stall_max = 6;
      filt_stall_pct = 8;
      filt_stall_max = 6;
      motion_x = 3;
      motion_y = -2;

      // +workload_frames=N stops issuing after N frames, to show that the pause check fails
      if (!$value$plusargs("workload_frames=%d", limit))
        limit = 0;
      workload_frames.delete();
      fork
        issue_workload_frames(limit);
      join_none

      // raw beats over the window
      first_beat = -1;
      last_beat = 0;
      longest_pause = 0;
      longest_pause_end = 0;
      while (cycle < WORKLOAD_CYCLES) begin
        @(posedge clk);
        if (s_raw_tvalid === 1'b1 && s_raw_tready === 1'b1 && raw_offer_frame) begin
          if (first_beat < 0)
            first_beat = cycle;
          if (cycle - last_beat > longest_pause) begin
            longest_pause = cycle - last_beat;
            longest_pause_end = cycle;
          end
          last_beat = cycle;
        end
      end
      if (WORKLOAD_CYCLES - last_beat > longest_pause) begin
        longest_pause = WORKLOAD_CYCLES - last_beat;
        longest_pause_end = WORKLOAD_CYCLES;
      end

      // The window ends with a frame in flight, so checking stops here and the bench drops that
      // frame. Its beats so far were checked as they came, and only its completeness is not judged.
      // The raw beat on offer is replaced by junk, which an acceptance in the last cycles ignores.
      disable fork;
      judging = 0;
      abort_traffic();
      raw_current = junk_beat();
      raw_loaded = 0;
      ref_loaded = 0;

      completed = 0;
      started = 0;
      foreach (workload_frames[k]) begin
        if (workload_frames[k].state_done && workload_frames[k].filt_done && workload_frames[k].shift_done)
          completed++;
        if (workload_frames[k].first_accept_cycle >= 0)
          started++;
      end
      $display("workload: %0d frames completed of %0d started, raw beats accepted from cycle %0d to %0d of %0d (%.2f%%)",
               completed, started, first_beat, last_beat, WORKLOAD_CYCLES,
               100.0 * (last_beat - first_beat) / WORKLOAD_CYCLES);
      $display("workload: longest stretch without a raw beat %0d cycles, ending at cycle %0d", longest_pause,
               longest_pause_end);
      if (longest_pause > WORKLOAD_PAUSE_LIMIT)
        fail($sformatf("the workload accepted no raw beat for %0d cycles up to cycle %0d, over %0d", longest_pause,
                       longest_pause_end, WORKLOAD_PAUSE_LIMIT));
    endtask

    // The status read ends inside the window, so that both runs end at the same cycle. It starts
    // 2,000 cycles before the end, longer than its timeout of 400 pclk cycles.
    static task automatic run_idle();
      set_enable(1);
      while (cycle < WORKLOAD_CYCLES - 2000)
        @(posedge clk);
      read_expect(ADDR_STATUS, 0, 32'h703);
      while (cycle < WORKLOAD_CYCLES)
        @(posedge clk);
    endtask

    // every stream flowing, from idle
    static task automatic run_throughput();
      tnr_frame fr;
      set_enable(1);
      repeat (500) @(posedge clk);
      motion_x = 4;
      motion_y = 1;
      strobe_exact = 1;
      latency_bound = flowing_latency_limit();
      run_figures = 1;
      line_start_cycle = -1;
      max_state_latency = 0;
      max_shift_per_row_col = 0;
      for (int n = 0; n < 5; n++) begin
        fr = moving_frame(128, 128);
        if (n == 0)
          random_tables(fr.shadow);
        run_frame(fr);
      end
      wait_idle();
    endtask

    static task automatic run_test(string name);
      default_settings();
      case (name)
        "model": run_model();
        "sizes": run_sizes();
        "widths": run_widths();
        "widths_long": run_widths_long();
        "state_lines": run_state_lines();
        "state_lines_long": run_state_lines_long();
        "write_queue": run_write_queue();
        "backpressure": run_backpressure();
        "smoother_lag": run_smoother_lag();
        "framing": run_framing();
        "join_pause": run_join_pause();
        "reset_traffic": run_reset_traffic();
        "reset_min": run_reset_min();
        "apb": run_apb();
        "matcher": run_matcher();
        "matcher_long": run_matcher_long();
        "workload": run_workload();
        "idle": run_idle();
        "throughput": run_throughput();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // reset pins
  initial begin
    forever begin
      @(posedge pclk);
      if (reset_request) begin
        reset_request = 0;
        #(reset_delay);
        reset_asserted_at = $realtime;
        if (reset_core) begin
          rst_n = 1'b0;
          bench::abort_traffic();
        end
        if (reset_apb)
          presetn = 1'b0;
        fork
          if (reset_core) begin
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            while ($realtime < reset_asserted_at + CORE_RESET_PCLK_CYCLES * pclk_period)
              @(posedge clk);

            // an access posted now has its setup phase sampled by the first pclk edge after the release
            if (reset_with_access) begin
              @(negedge pclk);
              apb_request = 1;
              @(posedge pclk);
            end
            #(1.0);
            rst_n = 1'b1;
          end
          if (reset_apb) begin
            repeat (APB_RESET_CYCLES) @(posedge pclk);
            #(1.0);
            presetn = 1'b1;
          end
        join
        reset_with_access = 0;
        reset_busy = 0;
      end
    end
  end

  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("apb_fault=%s", apb_fault));
    void'($urandom(seed));
    bench::start_run();
    if (apb_fault != "" && !(apb_fault inside {"address", "data", "direction", "enable", "setup"}))
      fail($sformatf("unknown APB fault %s", apb_fault));

    // a run takes one test or several, separated by commas, one after the other
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        bench::run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    bench::finish_run();
  end

endmodule
