# timing repair on the routed block
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT_CELLS)/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics of each corner
# They come from OpenROAD's extraction with the kit's rules and sign-off's capacitance factors,
# because the layout program's own nominal extraction read hold at the fast corner up to 0.06 ns
# better than sign-off on wire-heavy paths.
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# connections and places before the edits
proc net_shapes { } {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
remove_fillers
set before [net_shapes]

# edits
global_route -start_incremental
# A mode whose setup is not judged here (scan shift) gets its hold repaired alone.
if { $::env(ECO_SETUP) } {
  repair_design
  repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# only nets whose pins were added, removed or moved are routed again
set after [net_shapes]
set touched 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if { [dict exists $after $name] && (![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]) } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 950 "$touched nets are routed again."
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_RESULT)]_drc.rpt -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULT)
write_def [file rootname $::env(ECO_RESULT)].def
