module tnr_regs #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              cfg_clk,
  input  logic              rst_n_sync,

  input  logic              bridge_ready,
  input  logic              req_toggle,
  input  logic              req_write,
  input  logic [11:2]       req_addr,
  input  logic [15:0]       req_wdata,
  output logic              ack_toggle,
  output logic              ack_slverr,
  output logic [31:0]       ack_rdata,
  output logic              cfg_wake,

  output logic              cfg_enable,
  output logic              commit_pending,
  input  logic              load_flow,
  input  logic              load_gain,
  input  logic              load_weight,
  input  logic              load_profile,
  input  logic              load_kernel,

  output logic [11:0]       act_width,
  output logic [11:0]       act_height,
  output logic [32*16-1:0]  gain_table,
  output logic [32*9-1:0]   weight_table,
  output logic [3:0]        motion_shift,
  output logic [11:0]       kernel_c0,
  output logic [11:0]       kernel_c1,
  output logic [11:0]       kernel_c2,
  output logic [11:0]       prof_width,
  output logic [11:0]       prof_height,

  input  logic              raw_framing_err,
  input  logic              ref_framing_err,
  input  logic              ref_mismatch_err,
  input  logic              frame_done,
  input  logic              frame_active,
  input  logic [6:0]        shift_x,
  input  logic [6:0]        shift_y,
  input  logic              shift_valid
);

  localparam logic [31:0] ID_VALUE = 32'h4D58_0100 + LANES;
  localparam logic [11:0] SIZE_RESET = 12'd2048;
  localparam logic [11:0] CENTRE_RESET = 12'd1024;
  localparam logic [15:0] GAIN_RESET = 16'd4096;
  localparam logic [8:0] WEIGHT_RESET = 9'd256;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WIDTH = 12'h00C;
  localparam logic [11:0] ADDR_HEIGHT = 12'h010;
  localparam logic [11:0] ADDR_MOTION_SHIFT = 12'h014;
  localparam logic [11:0] ADDR_KERNEL_C0 = 12'h018;
  localparam logic [11:0] ADDR_KERNEL_C1 = 12'h01C;
  localparam logic [11:0] ADDR_KERNEL_C2 = 12'h020;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h024;
  localparam logic [11:0] ADDR_LAST_SHIFT = 12'h028;
  localparam logic [4:0] TABLE_GAIN = 5'b00010;
  localparam logic [4:0] TABLE_WEIGHT = 5'b00011;

  localparam int FLOW = 0;
  localparam int GAIN = 1;
  localparam int WEIGHT = 2;
  localparam int PROFILE = 3;
  localparam int KERNEL = 4;

  logic req_sync;
  logic bridge_up;
  logic pending;
  logic tracking;
  logic start;
  logic serving;
  logic perform;
  logic refuse;

  logic cmd_write;
  logic [11:2] cmd_addr;
  logic [15:0] cmd_wdata;
  logic [11:0] address;
  logic [4:0] entry;
  logic gain_select;
  logic weight_select;

  logic mapped;
  logic shadow;
  logic [31:0] read_value;
  logic width_bad;
  logic height_bad;
  logic write;
  logic [2:0] status_clear;

  logic [4:0] owed;
  logic [4:0] loads;

  logic [11:0] width_shadow;
  logic [11:0] height_shadow;
  logic [3:0] shift_shadow;
  logic [11:0] c0_shadow;
  logic [11:0] c1_shadow;
  logic [11:0] c2_shadow;
  logic [31:0][15:0] gain_shadow;
  logic [31:0][8:0] weight_shadow;

  logic raw_framing;
  logic ref_framing;
  logic ref_mismatch;
  logic [15:0] frame_count;
  logic [6:0] last_shift_x;
  logic [6:0] last_shift_y;

  // request detection, always on
  tnr_sync u_request_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  tnr_sync u_bridge_sync (
    .clk (clk),
    .d   (bridge_ready),
    .q   (bridge_up)
  );

  assign pending = req_sync != ack_toggle;
  assign cfg_wake = pending;

  // while either side is in reset the record follows the request, so that a request
  // arriving then is acknowledged as refused and nothing is left to replay
  assign tracking = !rst_n_sync | !bridge_up;

  always_ff @(posedge clk) begin
    if (tracking | perform) begin
      ack_toggle <= req_sync;
    end
    if (pending & (tracking | perform)) begin
      ack_slverr <= tracking | refuse;
    end
  end

  // command copy, then perform
  assign start = pending & !serving & bridge_up;

  // the bridge's reset can be seen one edge after the toggle change that it causes, so the
  // copy may take that change, and the bridge is checked again before anything is performed
  assign perform = serving & pending & bridge_up;

  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      serving <= 1'b0;
    end else begin
      serving <= start;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  // decode and read
  assign address = {cmd_addr, 2'b00};
  assign entry = cmd_addr[6:2];
  assign gain_select = cmd_addr[11:7] == TABLE_GAIN;
  assign weight_select = cmd_addr[11:7] == TABLE_WEIGHT;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    shadow = gain_select | weight_select;
    case (address)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value[1:0] = {commit_pending, cfg_enable};
      end
      ADDR_STATUS: begin
        read_value[10:8] = {ref_mismatch, ref_framing, raw_framing};
        read_value[1:0] = {frame_active, commit_pending};
      end
      ADDR_WIDTH: begin
        read_value[11:0] = width_shadow;
        shadow = 1'b1;
      end
      ADDR_HEIGHT: begin
        read_value[11:0] = height_shadow;
        shadow = 1'b1;
      end
      ADDR_MOTION_SHIFT: begin
        read_value[3:0] = shift_shadow;
        shadow = 1'b1;
      end
      ADDR_KERNEL_C0: begin
        read_value[11:0] = c0_shadow;
        shadow = 1'b1;
      end
      ADDR_KERNEL_C1: begin
        read_value[11:0] = c1_shadow;
        shadow = 1'b1;
      end
      ADDR_KERNEL_C2: begin
        read_value[11:0] = c2_shadow;
        shadow = 1'b1;
      end
      ADDR_FRAME_COUNT: begin
        read_value[15:0] = frame_count;
      end
      ADDR_LAST_SHIFT: begin
        read_value[14:8] = last_shift_y;
        read_value[6:0] = last_shift_x;
      end
      default: begin
        if (gain_select) begin
          read_value[15:0] = gain_shadow[entry];
        end else if (weight_select) begin
          read_value[8:0] = weight_shadow[entry];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // refusals
  assign width_bad = cmd_wdata[0] | (cmd_wdata[11:0] < 12'd128) | (cmd_wdata[11:0] > 12'd2048);
  assign height_bad = (cmd_wdata[11:0] < 12'd128) | (cmd_wdata[11:0] > 12'd2048);

  always_comb begin
    refuse = !mapped;
    if (cmd_write) begin
      if (shadow & commit_pending) begin
        refuse = 1'b1;
      end
      if ((address == ADDR_CTRL) & cmd_wdata[1] & commit_pending) begin
        refuse = 1'b1;
      end
      if ((address == ADDR_WIDTH) & width_bad) begin
        refuse = 1'b1;
      end
      if ((address == ADDR_HEIGHT) & height_bad) begin
        refuse = 1'b1;
      end
    end
  end

  assign write = perform & cmd_write & !refuse;

  always_ff @(posedge cfg_clk) begin
    if (perform) begin
      ack_rdata <= read_value;
    end
  end

  // control and commit
  assign loads = owed & {load_kernel, load_profile, load_weight, load_gain, load_flow};
  assign commit_pending = |owed;

  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      cfg_enable <= 1'b0;
      owed <= '0;
    end else begin
      if (write & (address == ADDR_CTRL)) begin
        cfg_enable <= cmd_wdata[0];
      end
      if (write & (address == ADDR_CTRL) & cmd_wdata[1]) begin
        owed <= '1;
      end else begin
        owed <= owed & ~loads;
      end
    end
  end

  // status
  assign status_clear = (write & (address == ADDR_STATUS)) ? cmd_wdata[10:8] : 3'b000;

  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      raw_framing <= 1'b0;
      ref_framing <= 1'b0;
      ref_mismatch <= 1'b0;
      frame_count <= '0;
      last_shift_x <= '0;
      last_shift_y <= '0;
    end else begin
      raw_framing <= raw_framing_err | (raw_framing & !status_clear[0]);
      ref_framing <= ref_framing_err | (ref_framing & !status_clear[1]);
      ref_mismatch <= ref_mismatch_err | (ref_mismatch & !status_clear[2]);
      if (frame_done) begin
        frame_count <= frame_count + 16'd1;
      end
      if (shift_valid) begin
        last_shift_x <= shift_x;
        last_shift_y <= shift_y;
      end
    end
  end

  // shadow registers
  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      width_shadow <= SIZE_RESET;
      height_shadow <= SIZE_RESET;
      shift_shadow <= '0;
      c0_shadow <= CENTRE_RESET;
      c1_shadow <= '0;
      c2_shadow <= '0;
    end else if (write) begin
      if (address == ADDR_WIDTH) begin
        width_shadow <= cmd_wdata[11:0];
      end
      if (address == ADDR_HEIGHT) begin
        height_shadow <= cmd_wdata[11:0];
      end
      if (address == ADDR_MOTION_SHIFT) begin
        shift_shadow <= cmd_wdata[3:0];
      end
      if (address == ADDR_KERNEL_C0) begin
        c0_shadow <= cmd_wdata[11:0];
      end
      if (address == ADDR_KERNEL_C1) begin
        c1_shadow <= cmd_wdata[11:0];
      end
      if (address == ADDR_KERNEL_C2) begin
        c2_shadow <= cmd_wdata[11:0];
      end
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      gain_shadow <= {32{GAIN_RESET}};
      weight_shadow <= {32{WEIGHT_RESET}};
    end else if (write) begin
      if (gain_select) begin
        gain_shadow[entry] <= cmd_wdata;
      end
      if (weight_select) begin
        weight_shadow[entry] <= cmd_wdata[8:0];
      end
    end
  end

  // active copies, plain registers straight to their readers
  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      act_width <= SIZE_RESET;
      act_height <= SIZE_RESET;
    end else if (loads[FLOW]) begin
      act_width <= width_shadow;
      act_height <= height_shadow;
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      gain_table <= {32{GAIN_RESET}};
    end else if (loads[GAIN]) begin
      gain_table <= gain_shadow;
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      weight_table <= {32{WEIGHT_RESET}};
      motion_shift <= '0;
    end else if (loads[WEIGHT]) begin
      weight_table <= weight_shadow;
      motion_shift <= shift_shadow;
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      prof_width <= SIZE_RESET;
      prof_height <= SIZE_RESET;
    end else if (loads[PROFILE]) begin
      prof_width <= width_shadow;
      prof_height <= height_shadow;
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      kernel_c0 <= CENTRE_RESET;
      kernel_c1 <= '0;
      kernel_c2 <= '0;
    end else if (loads[KERNEL]) begin
      kernel_c0 <= c0_shadow;
      kernel_c1 <= c1_shadow;
      kernel_c2 <= c2_shadow;
    end
  end

endmodule
