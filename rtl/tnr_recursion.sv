module tnr_recursion (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               advance,
  input  logic signed [20:0] difference,
  input  logic [19:0]        reference_state,
  input  logic               force_weight,
  input  logic [8:0]         weight,
  output logic [19:0]        state,
  output logic [15:0]        rounded
);

  localparam int HALF = 3;

  logic signed [20:0] difference_early [HALF];
  logic [19:0]        reference_early [HALF];
  logic               force_early [HALF];
  logic signed [20:0] difference_late [HALF];
  logic [19:0]        reference_late [HALF];
  logic               force_late [HALF];

  logic [8:0]         weight_used;
  logic signed [4:0]  weight_low;
  logic signed [5:0]  weight_high;
  logic signed [25:0] part_low;
  logic signed [26:0] part_high;
  logic [19:0]        reference_s9;
  logic signed [30:0] product;
  logic signed [22:0] update;
  logic [19:0]        reference_s10;
  logic signed [23:0] sum;
  logic [16:0]        sum_rounded;

  logic clk_early;
  logic clk_late;
  logic clk_s9;
  logic clk_s10;
  logic clk_s11;

  tnr_clock_gate u_cg_early (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_early));
  tnr_clock_gate u_cg_late (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_late));
  tnr_clock_gate u_cg_s9 (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_s9));
  tnr_clock_gate u_cg_s10 (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_s10));
  tnr_clock_gate u_cg_s11 (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_s11));

  // operands wait for the weight, S3 to S8
  always_ff @(posedge clk_early) begin
    difference_early[0] <= difference;
    reference_early[0] <= reference_state;
    force_early[0] <= force_weight;
    for (int i = 1; i < HALF; i++) begin
      difference_early[i] <= difference_early[i-1];
      reference_early[i] <= reference_early[i-1];
      force_early[i] <= force_early[i-1];
    end
  end

  always_ff @(posedge clk_late) begin
    difference_late[0] <= difference_early[HALF-1];
    reference_late[0] <= reference_early[HALF-1];
    force_late[0] <= force_early[HALF-1];
    for (int i = 1; i < HALF; i++) begin
      difference_late[i] <= difference_late[i-1];
      reference_late[i] <= reference_late[i-1];
      force_late[i] <= force_late[i-1];
    end
  end

  // weight times difference, split at bit 4
  assign weight_used = force_late[HALF-1] ? 9'd256 : weight;
  assign weight_low = {1'b0, weight_used[3:0]};
  assign weight_high = {1'b0, weight_used[8:4]};

  always_ff @(posedge clk_s9) begin
    part_low <= difference_late[HALF-1] * weight_low;
    part_high <= difference_late[HALF-1] * weight_high;
    reference_s9 <= reference_late[HALF-1];
  end

  // sum and round to 1/16
  assign product = 31'(part_low) + 31'(part_high <<< 4) + 31'sd128;

  always_ff @(posedge clk_s10) begin
    update <= 23'(product >>> 8);
    reference_s10 <= reference_s9;
  end

  // add, saturate, round to 16 bits
  assign sum = 24'(signed'({1'b0, reference_s10})) + 24'(update);
  assign sum_rounded = {1'b0, sum[19:4]} + 17'(sum[3]);

  always_ff @(posedge clk_s11) begin
    if (sum[23]) begin
      state <= 20'd0;
      rounded <= 16'd0;
    end else if (sum[22:20] != 3'd0) begin
      state <= 20'hfffff;
      rounded <= 16'hffff;
    end else begin
      state <= sum[19:0];
      rounded <= sum_rounded[16] ? 16'hffff : sum_rounded[15:0];
    end
  end

endmodule
