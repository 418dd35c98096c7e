# hand-off views of the routed block
read_db $::env(VIEW_DATABASE)

if { $::env(VIEW_KIND) eq "abstract" } {
  write_abstract_lef $::env(VIEW_DIR)/maxixe_tnr.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $::env(VIEW_DIR)/maxixe_tnr.v
  exit
}

# one corner a session
# With both corners loaded the fast model takes the slow clock to output, which hides hold at the top.
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_DIR)/maxixe_tnr.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_DIR)/maxixe_tnr.spef
write_timing_model -library_name maxixe_tnr_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/maxixe_tnr_$::env(VIEW_CORNER).lib
