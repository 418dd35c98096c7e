module tnr_noise_gain #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               advance,
  input  logic [31:0]        raw_beat,
  input  logic [41:0]        ref_pixels,
  input  logic               half,
  input  logic               first_frame,
  input  logic [32*16-1:0]   gain_table,
  output logic signed [20:0] difference,
  output logic [19:0]        reference_state,
  output logic               force_weight,
  output logic [15:0]        scaled
);

  logic        select;
  logic [15:0] pixel;
  logic [19:0] ref_state;
  logic        ref_valid;

  logic [4:0]  gain_index;
  logic [19:0] magnitude;
  logic [15:0] gain;
  logic        force_s3;
  logic [28:0] product_low;
  logic [27:0] product_high;
  logic        force_s4;
  logic [20:0] product;

  logic clk_s2;
  logic clk_s3;
  logic clk_s4;
  logic clk_s5;

  // lane pixel
  assign select = (LANES == 2) ? LANE[0] : half;
  assign pixel = select ? raw_beat[31:16] : raw_beat[15:0];
  assign ref_state = select ? ref_pixels[40:21] : ref_pixels[19:0];
  assign ref_valid = select ? ref_pixels[41] : ref_pixels[20];

  tnr_clock_gate u_cg_s2 (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_s2));
  tnr_clock_gate u_cg_s3 (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_s3));
  tnr_clock_gate u_cg_s4 (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_s4));
  tnr_clock_gate u_cg_s5 (.clk(clk), .enable(advance), .test_enable(test_mode), .gated_clk(clk_s5));

  // difference and gain index
  always_ff @(posedge clk_s2) begin
    difference <= {1'b0, pixel, 4'b0000} - {1'b0, ref_valid ? ref_state : 20'd0};
    reference_state <= ref_valid ? ref_state : 20'd0;
    gain_index <= pixel[15:11];
    force_weight <= ~ref_valid | first_frame;
  end

  // magnitude and gain read
  always_ff @(posedge clk_s3) begin
    magnitude <= difference[20] ? 20'(-difference) : difference[19:0];
    gain <= gain_table[gain_index*16 +: 16];
    force_s3 <= force_weight;
  end

  // gain product, rounding constant in the low half
  always_ff @(posedge clk_s4) begin
    product_low <= 29'(magnitude * gain[7:0]) + 29'd32768;
    product_high <= 28'(magnitude * gain[15:8]);
    force_s4 <= force_s3;
  end

  assign product = 21'((37'(product_low) + {1'b0, product_high, 8'd0}) >> 16);

  // round and saturate
  always_ff @(posedge clk_s5) begin
    if (force_s4 || product[20:16] != 5'd0) begin
      scaled <= 16'hffff;
    end else begin
      scaled <= product[15:0];
    end
  end

endmodule
