include = "signoff/maxixe_tnr_lanes2.limits.toml"
# design.json with TNR_LANES defined as 2
design = "design_lanes2.json"
# four times each tool's time-out, for a design of this size
patience = 4

[vars]
results = "build/lanes2/flow/results/ihp-sg13g2/maxixe_tnr"

[files]
synth = "$results/base/1_2_yosys.v"
def = "$results/eco/6_final.def"
gds = "$results/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_toggle", "u_regs.ack_toggle", "u_apb_bridge.u_reset_sync.stage2"]
reason = "request and acknowledge toggles of the APB handshake, and the bridge's reset state for the register file"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_regs.ack_rdata", "u_regs.ack_slverr"]
reason = "words held stable behind the request and acknowledge toggles"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan_shift"]
reason = "test mode passes the reset pins around their synchronizers, and the tester holds them deasserted while shifting"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in layout"

[[allow]]
what = "latch"
names = ["scan_chain0_lockup"]
reason = "lockup latch where chain 0 passes from the clk flops to the pclk flops"

[[allow]]
what = "unread_input"
names = ["penable", "paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "s_ref_tdata[21]", "s_ref_tdata[22]", "s_ref_tdata[23]", "s_ref_tdata[45]", "s_ref_tdata[46]", "s_ref_tdata[47]"]
reason = "the APB bridge starts each access in the setup phase and ends it with PREADY, registers are word aligned and at most 16 bits wide, and the reference format's zero fields carry nothing (interface document, sections APB and Streams)"

[power]
workload = "test=workload"

[decks]
# The main deck runs in full. The extra rules run on one core and took over 90 minutes on this die,
# so they are left out here as a release leaves them out above 10,000 cells.
extra_rules = false

