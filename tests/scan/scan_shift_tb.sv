`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD_NS = 40;
  localparam int WINDOW = 256;
  localparam int FUNCTIONAL_CYCLES = 64;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // functional outputs, left open
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        s_raw_tready;
  wire        s_ref_tready;
  wire        m_state_tvalid;
  wire [47:0] m_state_tdata;
  wire        m_state_tuser;
  wire        m_state_tlast;
  wire        m_filt_tvalid;
  wire [31:0] m_filt_tdata;
  wire        m_filt_tuser;
  wire        m_filt_tlast;
  wire [6:0]  shift_x;
  wire [6:0]  shift_y;
  wire        shift_valid;

  // Both resets stay released: in test mode they reach the flops straight from the pins, and the
  // chains must shift from the unknown start state.
  maxixe_tnr dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          (12'd0),
    .pwdata         (32'd0),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .s_raw_tvalid   (1'b0),
    .s_raw_tready   (s_raw_tready),
    .s_raw_tdata    (32'd0),
    .s_raw_tuser    (1'b0),
    .s_raw_tlast    (1'b0),
    .s_ref_tvalid   (1'b0),
    .s_ref_tready   (s_ref_tready),
    .s_ref_tdata    (48'd0),
    .s_ref_tuser    (1'b0),
    .s_ref_tlast    (1'b0),
    .m_state_tvalid (m_state_tvalid),
    .m_state_tready (1'b0),
    .m_state_tdata  (m_state_tdata),
    .m_state_tuser  (m_state_tuser),
    .m_state_tlast  (m_state_tlast),
    .m_filt_tvalid  (m_filt_tvalid),
    .m_filt_tready  (1'b0),
    .m_filt_tdata   (m_filt_tdata),
    .m_filt_tuser   (m_filt_tuser),
    .m_filt_tlast   (m_filt_tlast),
    .shift_x        (shift_x),
    .shift_y        (shift_y),
    .shift_valid    (shift_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks from one edge
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  // chain lengths and the Q of every flop, by chain and position from the scan input
  `include "scan_chains.svh"

  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];
  int   failures = 0;

  function automatic void fail(string message);
    $display("SCAN FAIL %s", message);
    failures++;
  endfunction

  // one shift: drive scan_in after the falling edge, sample scan_out before the next rising edge
  task automatic shift(input logic [7:0] bits);
    @(negedge clk);
    scan_in = bits;
    @(posedge clk);
    #(PERIOD_NS / 4);
  endtask

  // bit k of a chain's pattern, a 16-bit LFSR seeded per chain
  logic [15:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    logic feedback = lfsr[chain][15] ^ lfsr[chain][14] ^ lfsr[chain][12] ^ lfsr[chain][3];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  // Sample k is taken after k + 1 rising edges, so a chain of n flops shows bit k - n + 1 in it.
  function automatic logic expected(int chain, int length, int k);
    return k + 1 >= length ? logic'(sent[chain][k + 1 - length]) : 1'bx;
  endfunction

  // how many shifts the pattern took, or 0 where it never came out whole
  function automatic int observed_length(int chain);
    for (int length = 1; length + WINDOW <= seen[chain].size(); length++) begin
      bit match = 1'b1;
      for (int k = length - 1; k < seen[chain].size() && match; k++)
        match = seen[chain][k] === expected(chain, length, k);
      if (match)
        return length;
    end
    return 0;
  endfunction

  function automatic void check_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    int compared = 0;
    int mismatches = 0;
    int rises = 0;
    int falls = 0;

    for (int k = length - 1; k < seen[chain].size(); k++) begin
      compared++;
      if (seen[chain][k] !== expected(chain, length, k))
        mismatches++;
      if (k >= length && seen[chain][k - 1] === 1'b0 && seen[chain][k] === 1'b1)
        rises++;
      if (k >= length && seen[chain][k - 1] === 1'b1 && seen[chain][k] === 1'b0)
        falls++;
    end

    if (compared < WINDOW)
      fail($sformatf("chain %0d: only %0d bits compared", chain, compared));
    else if (mismatches > 0)
      fail($sformatf("chain %0d: %0d of %0d bits differ at scan_out, out after %0d shifts, expected %0d",
                     chain, mismatches, compared, observed_length(chain), length));
    else if (rises == 0 || falls == 0)
      fail($sformatf("chain %0d: %0d rising and %0d falling transitions", chain, rises, falls));
    else
      $display("chain %0d: %0d flops, %0d bits out after exactly %0d shifts, %0d rising and %0d falling",
               chain, length, compared, length, rises, falls);
  endfunction

  function automatic void check_flops(int chain, int shifts);
    int wrong = 0;
    int first = 0;
    for (int position = 1; position <= CHAIN_LENGTH[chain]; position++)
      if (chain_flop[chain][position] !== logic'(sent[chain][shifts - position])) begin
        wrong++;
        first = first == 0 ? position : first;
      end
    if (wrong > 0)
      fail($sformatf("chain %0d: %0d of %0d flops hold the wrong bit, first at position %0d",
                     chain, wrong, CHAIN_LENGTH[chain], first));
  endfunction

  // one shift of all chains, recorded at both ends
  int shifts = 0;

  task automatic shift_chains(input logic [7:0] bits);
    for (int chain = 0; chain < CHAINS; chain++)
      sent[chain].push_back(bits[chain]);
    shift(bits);
    shifts++;
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain].push_back(scan_out[chain]);
  endtask

  initial begin
    logic [7:0] bits;

    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));

    // outside test mode from the unknown start, scan_out must already be low
    for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) begin
      shift(8'($urandom));
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %b with test_mode 0 at start cycle %0d", scan_out, cycle));
    end

    // patterns through every chain
    test_mode = 1'b1;
    for (int cycle = 0; cycle < LONGEST_CHAIN + WINDOW; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = next_bit(chain);
      shift_chains(bits);
    end

    // each flop holds the bit shifted in as many shifts ago as its position
    for (int chain = 0; chain < CHAINS; chain++)
      check_flops(chain, shifts);

    // ones into every flop
    repeat (LONGEST_CHAIN)
      shift_chains(8'hFF);
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    // leaving test mode must force scan_out low at once, with ones in the last flops
    if (scan_out !== 8'hFF)
      fail($sformatf("scan_out %b before leaving test mode, expected all ones", scan_out));
    test_mode = 1'b0;
    #1;
    if (scan_out !== 8'h00)
      fail($sformatf("scan_out %b right after test_mode fell", scan_out));
    for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) begin
      shift(8'($urandom));
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %b with test_mode 0 at cycle %0d after test mode", scan_out, cycle));
    end

    if (failures == 0)
      $display("SCAN PASS %0d chains, %0d flops, %0d shifts", CHAINS, CHAIN_LENGTH.sum(), shifts);
    else
      $error("SCAN FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
