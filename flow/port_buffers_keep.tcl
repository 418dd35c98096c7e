# port buffers kept through the repairs after the clock tree (two-lane derivative only)
# The setup repair after the clock tree removes and moves buffers freely, which can take a port's
# buffer away or move it far into the core, so that the port drives a long wire again. Each port's
# single buffer, which port_buffers.tcl put beside its pin and the first repair sized, is marked
# dont_touch here. The repairs still buffer and size the nets behind it.
if { ![info exists ::env(PORT_BUFFER_DISTANCE)] || $::env(PORT_BUFFER_DISTANCE) eq "" } {
  return
}

source $::env(FLOW_SCRIPTS)/port_buffer_list.tcl

set kept 0
foreach {bterm inst} [port_buffer_pairs [ord::get_db_block]] {
  set_dont_touch [get_cells [$inst getName]]
  incr kept
}
utl::info FLW 972 "Kept $kept port buffers through the repairs."
