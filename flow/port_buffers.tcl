# port buffers beside their pins (two-lane derivative only)
# Port buffering puts one buffer on each data port, and global placement then pulls it towards
# the port's loads, up to 1.4 mm into the derivative's core. The port then drives that wire
# itself, and the hand-off timing model, which sees the port's wire as one lumped load, reads
# the input's setup 52 ps below the flat layout at the slow corner. This step runs after global
# placement and before the first repair: each port buffer farther than PORT_BUFFER_DISTANCE um
# from its pin moves to the core's edge beside the pin, and detailed placement legalizes it. The
# repair that follows sizes the buffer for the wire that it now drives. Clock ports keep the
# tree's own root. Without PORT_BUFFER_DISTANCE (the one-lane builds) the step changes nothing.
if { ![info exists ::env(PORT_BUFFER_DISTANCE)] || $::env(PORT_BUFFER_DISTANCE) eq "" } {
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr { round($::env(PORT_BUFFER_DISTANCE) * $dbu) }]
set core [$block getCoreArea]

source $::env(FLOW_SCRIPTS)/port_buffer_list.tcl

set moved 0
set report [open $::env(REPORTS_DIR)/3_port_buffers.rpt w]
puts $report [format "%-20s %-16s %10s  %s" port buffer "from/um" "to (x, y)/um"]
foreach {bterm inst} [port_buffer_pairs $block] {
  set port [$bterm getName]
  set master [$inst getMaster]
  lassign [$bterm getFirstPinLocation] valid pin_x pin_y
  if { !$valid } {
    utl::error FLW 970 "Port $port has no placed pin."
  }
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr { abs($inst_x + $width / 2 - $pin_x) + abs($inst_y + $height / 2 - $pin_y) }]
  if { $distance <= $limit } {
    continue
  }
  set x [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
  puts $report [format "%-20s %-16s %10.1f  (%.2f, %.2f)" $port [$inst getName] \
    [expr { double($distance) / $dbu }] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
close $report
utl::info FLW 971 "Moved $moved port buffers to their pins (farther than $::env(PORT_BUFFER_DISTANCE) um)."
