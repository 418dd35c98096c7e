# hand-off parasitics of one corner
foreach lef $::env(PARASITICS_LEFS) {
  read_lef $lef
}
read_def $::env(PARASITICS_DEF)

# The kit's rules hold one model. The slow and fast corners scale the extracted capacitance as
# sign-off does, and the resistance stays as extracted.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
set factor $::env(PARASITICS_CAP_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(PARASITICS_SPEF)
