# The kit's extra DRC rules on the final layout, run apart from the whole sign-off because they
# take hours on this die (make signoff-extra).
include = "signoff/maxixe_tnr_lanes2.limits.toml"
name = "maxixe_tnr_lanes2_extra"
design = "design_lanes2.json"
patience = 8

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

[decks]
extra_rules = true
