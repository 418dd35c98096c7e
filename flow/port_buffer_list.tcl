# the single buffer of each signal port, clock ports aside, as port and instance pairs
proc port_buffer_pairs { block } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set pairs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 1 } {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend pairs $bterm $inst
    }
  }
  return $pairs
}
