module tnr_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // no reset, so that the synchronizer follows the other side while this side is in reset
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
