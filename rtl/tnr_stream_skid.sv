module tnr_stream_skid #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             allow_empty,
  input  logic             allow_held,
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,
  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  assign push = s_valid & s_ready;
  assign pop = head_valid & m_ready;

  assign head_load = (push & (~head_valid | pop)) | (pop & spare_valid);
  assign spare_load = push & head_valid & ~pop;

  assign head_valid_next = push | spare_valid | (head_valid & ~pop);
  assign spare_valid_next = spare_load | (spare_valid & ~pop);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      s_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      s_ready <= ~spare_valid_next & (head_valid_next ? allow_held : allow_empty);
    end
  end

  // data entries
  tnr_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  tnr_clock_gate u_cg_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_data <= '0;
    end else if (spare_valid) begin
      m_data <= spare_data;
    end else begin
      m_data <= s_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= s_data;
  end

  assign m_valid = head_valid;

endmodule
