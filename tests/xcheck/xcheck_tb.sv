`timescale 1ns / 1ps

`ifndef TNR_LANES
`define TNR_LANES 1
`endif

module xcheck_tb;

  localparam int CLK_PERIOD_NS = 10;
  localparam int PCLK_PERIOD_NS = 20;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int APB_TIMEOUT = 400;
  localparam int WIDTH = 128;
  localparam int HEIGHT = 128;
  localparam int BEATS_PER_LINE = WIDTH / 2;
  localparam int FRAME_BEATS = BEATS_PER_LINE * HEIGHT;
  localparam int FRAME_TIMEOUT = 100_000;
  localparam int RUN_LIMIT_US = 1_000;

  localparam int ADDR_ID = 12'h000;
  localparam int ADDR_CTRL = 12'h004;
  localparam int ADDR_WIDTH = 12'h00C;
  localparam int ADDR_HEIGHT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4D58_0100 + `TNR_LANES;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  logic        s_raw_tvalid = 1'b0;
  wire         s_raw_tready;
  logic [31:0] s_raw_tdata = '0;
  logic        s_raw_tuser = 1'b0;
  logic        s_raw_tlast = 1'b0;
  logic        s_ref_tvalid = 1'b0;
  wire         s_ref_tready;
  logic [47:0] s_ref_tdata = '0;
  logic        s_ref_tuser = 1'b0;
  logic        s_ref_tlast = 1'b0;

  wire         m_state_tvalid;
  wire  [47:0] m_state_tdata;
  wire         m_state_tuser;
  wire         m_state_tlast;
  wire         m_filt_tvalid;
  wire  [31:0] m_filt_tdata;
  wire         m_filt_tuser;
  wire         m_filt_tlast;
  wire  [6:0]  shift_x;
  wire  [6:0]  shift_y;
  wire         shift_valid;
  wire  [7:0]  scan_out;

  maxixe_tnr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .s_raw_tvalid   (s_raw_tvalid),
    .s_raw_tready   (s_raw_tready),
    .s_raw_tdata    (s_raw_tdata),
    .s_raw_tuser    (s_raw_tuser),
    .s_raw_tlast    (s_raw_tlast),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tready   (s_ref_tready),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tuser    (s_ref_tuser),
    .s_ref_tlast    (s_ref_tlast),
    .m_state_tvalid (m_state_tvalid),
    .m_state_tready (1'b1),
    .m_state_tdata  (m_state_tdata),
    .m_state_tuser  (m_state_tuser),
    .m_state_tlast  (m_state_tlast),
    .m_filt_tvalid  (m_filt_tvalid),
    .m_filt_tready  (1'b1),
    .m_filt_tdata   (m_filt_tdata),
    .m_filt_tuser   (m_filt_tuser),
    .m_filt_tlast   (m_filt_tlast),
    .shift_x        (shift_x),
    .shift_y        (shift_y),
    .shift_valid    (shift_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clocks, pclk offset so that the edges of the two domains never meet
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #3.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // control outputs
  localparam int CONTROLS = 19;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "s_raw_tready", "s_ref_tready", "m_state_tvalid", "m_state_tuser", "m_state_tlast",
    "m_filt_tvalid", "m_filt_tuser", "m_filt_tlast", "shift_valid", "pready", "pslverr",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
    "scan_out[6]", "scan_out[7]"};
  wire [CONTROLS-1:0] controls = {
    scan_out[7], scan_out[6], scan_out[5], scan_out[4], scan_out[3], scan_out[2], scan_out[1],
    scan_out[0], pslverr, pready, shift_valid, m_filt_tlast, m_filt_tuser, m_filt_tvalid,
    m_state_tlast, m_state_tuser, m_state_tvalid, s_ref_tready, s_raw_tready};

  bit    judging = 1'b0;
  string phase = "reset";
  int    failures = 0;
  int    samples = 0;
  bit    reported [CONTROLS];

  function automatic void fail(string message);
    $display("XCHECK FAIL %s", message);
    failures++;
  endfunction

  // Outputs are sampled at the falling edge of either clock, where every registered output has settled.
  function automatic void sample_controls(string clock);
    if (!judging)
      return;
    samples++;
    for (int index = 0; index < CONTROLS; index++)
      if ($isunknown(controls[index]) && !reported[index]) begin
        reported[index] = 1'b1;
        fail($sformatf("%s is %b at %0.1f ns, %s edge, phase %s", CONTROL_NAME[index], controls[index],
                       $realtime, clock, phase));
      end
  endfunction

  always @(negedge clk) sample_controls("clk");
  always @(negedge pclk) sample_controls("pclk");

  // apb accesses, the setup phase one pclk edge ahead of the access phase
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited = 0;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT);
    read_data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    if (waited >= APB_TIMEOUT)
      fail($sformatf("APB access to %h did not complete in %0d pclk cycles", address, APB_TIMEOUT));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h refused", address));
  endtask

  // one frame, each input stream with its own handshake and both sinks always ready
  int state_beats = 0;
  int filt_beats = 0;
  int strobes = 0;

  always @(posedge clk) begin
    if (rst_n && m_state_tvalid === 1'b1)
      state_beats++;
    if (rst_n && m_filt_tvalid === 1'b1)
      filt_beats++;
    if (rst_n && shift_valid === 1'b1)
      strobes++;
  end

  function automatic logic [15:0] pixel(int x, int y);
    return 16'((x * 97 + y * 211) & 16'hFFFF);
  endfunction

  task automatic drive_raw();
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      int x = 2 * (beat % BEATS_PER_LINE);
      int y = beat / BEATS_PER_LINE;
      #1;
      s_raw_tvalid = 1'b1;
      s_raw_tdata = {pixel(x + 1, y), pixel(x, y)};
      s_raw_tuser = beat == 0;
      s_raw_tlast = beat % BEATS_PER_LINE == BEATS_PER_LINE - 1;
      do
        @(posedge clk);
      while (s_raw_tready !== 1'b1);
    end
    #1;
    s_raw_tvalid = 1'b0;
    s_raw_tuser = 1'b0;
    s_raw_tlast = 1'b0;
  endtask

  // The reference carries a valid state word equal to the raw pixel, as a still scene would.
  task automatic drive_ref();
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      int x = 2 * (beat % BEATS_PER_LINE);
      int y = beat / BEATS_PER_LINE;
      #1;
      s_ref_tvalid = 1'b1;
      s_ref_tdata = {3'd0, 1'b1, pixel(x + 1, y), 4'd0, 3'd0, 1'b1, pixel(x, y), 4'd0};
      s_ref_tuser = beat == 0;
      s_ref_tlast = beat % BEATS_PER_LINE == BEATS_PER_LINE - 1;
      do
        @(posedge clk);
      while (s_ref_tready !== 1'b1);
    end
    #1;
    s_ref_tvalid = 1'b0;
    s_ref_tuser = 1'b0;
    s_ref_tlast = 1'b0;
  endtask

  function automatic void finish();
    if (failures == 0)
      $display("XCHECK PASS %0d control outputs known at %0d samples over %0.1f us", CONTROLS, samples,
               $realtime / 1000.0);
    else
      $error("XCHECK FAIL %0d checks failed", failures);
    $finish;
  endfunction

  // A stream whose TREADY stays unknown would hold its driver forever.
  initial begin
    #(RUN_LIMIT_US * 1us);
    fail($sformatf("run did not end within %0d us, phase %s", RUN_LIMIT_US, phase));
    finish();
  end

  task automatic run_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    logic [31:0] id;
    int waited;

    // both resets from time 0, released on their own falling edges
    repeat (RESET_PCLK_CYCLES / 2) @(negedge pclk);
    judging = 1'b1;
    repeat (RESET_PCLK_CYCLES / 2) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    phase = "idle";
    run_cycles(IDLE_CYCLES);

    phase = "apb";
    apb_read(ADDR_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", id, ID_VALUE));
    apb_write(ADDR_WIDTH, WIDTH);
    apb_write(ADDR_HEIGHT, HEIGHT);
    apb_write(ADDR_CTRL, 32'h3);
    run_cycles(IDLE_CYCLES / 4);

    phase = "frame";
    fork
      drive_raw();
      drive_ref();
    join
    for (waited = 0; waited < FRAME_TIMEOUT && (strobes == 0 || filt_beats < FRAME_BEATS); waited++)
      @(posedge clk);
    if (state_beats != FRAME_BEATS || filt_beats != FRAME_BEATS || strobes != 1)
      fail($sformatf("frame gave %0d state beats, %0d filtered beats and %0d strobes, expected %0d, %0d and 1",
                     state_beats, filt_beats, strobes, FRAME_BEATS, FRAME_BEATS));

    phase = "idle after the frame";
    run_cycles(IDLE_CYCLES);

    finish();
  end

endmodule
