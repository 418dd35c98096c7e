# port buffers kept through the repairs after the clock tree (two-lane derivative only)
# The setup repair after the clock tree removes and moves buffers freely, which can take a port's
# buffer away or move it far into the core, so that the port drives a long wire again. Each port's
# single buffer, which port_buffers.tcl put beside its pin and the first repair sized, is marked
# dont_touch here. The repairs still buffer and size the nets behind it.
if { ![info exists ::env(PORT_BUFFER_DISTANCE)] || $::env(PORT_BUFFER_DISTANCE) eq "" } {
  return
}

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set kept 0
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
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  set_dont_touch [get_cells [$inst getName]]
  incr kept
}
utl::info FLW 972 "Kept $kept port buffers through the repairs."
