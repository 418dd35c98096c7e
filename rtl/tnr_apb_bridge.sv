module tnr_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [15:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        bridge_ready,
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        ack_slverr,
  input  logic [31:0] ack_rdata
);

  logic reset_n;
  logic ack_sync;
  logic link_idle;
  logic waiting;
  logic launch;
  logic complete;

  tnr_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  tnr_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign bridge_ready = reset_n;

  // the acknowledge mirrors the request toggle once the access is done
  assign link_idle = ack_sync == req_toggle;

  // launched from the setup phase, and pready keeps the completing transfer from
  // launching again
  assign launch = psel & !waiting & !pready & link_idle;
  assign complete = waiting & link_idle;

  // handshake control
  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      // tnr_regs absorbs this change of the toggle because it sees the bridge in reset
      req_toggle <= 1'b0;
      waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      if (launch) begin
        req_toggle <= !req_toggle;
      end
      waiting <= launch | (waiting & !link_idle);
      pready <= complete;
      pslverr <= complete & ack_slverr;
    end
  end

  // held request words, unchanged until the acknowledge returns
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_write <= pwrite;
      req_addr <= paddr;
      req_wdata <= pwdata;
    end
  end

  // read data
  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      prdata <= '0;
    end else if (complete & !req_write) begin
      prdata <= ack_slverr ? '0 : ack_rdata;
    end
  end

endmodule
