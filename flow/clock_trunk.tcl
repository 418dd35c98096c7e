# clock trunk from the south pin to the root
# clk enters in the south channel, runs north up the channel to the row of the root, then along it to
# the middle of the die. Its repeaters stand at most trunk_step apart.
# Strong repeaters far apart keep the trunk to three stages, since each stage of the trunk adds to
# the latency of every register and to the time that the root-gate enables lose.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set trunk_step [expr {650 * $dbu}]

set port [$block findBTerm clk]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$core yMin]

# the root sits in the row below the root clock gates
set centre_x [expr {[$core xMin] + (([$die xMax] / 2 - [$core xMin]) / $site_width) * $site_width}]
set root_y [expr {[$core yMin] + (([$die yMax] / 2 - [$core yMin]) / $row_height - 1) * $row_height}]

proc place_cell { inst x y } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# repeater spots along the path, nearest the pin first
set north [expr {$root_y - $pin_y}]
set along [expr {abs($centre_x - $pin_x)}]
set length [expr {$north + $along}]
set count [expr {int(ceil(double($length) / $trunk_step))}]
set spots {}
for { set index 0 } { $index < $count } { incr index } {
  set distance [expr {$index * $length / $count + $row_height}]
  if { $distance <= $north } {
    lappend spots [list $pin_x [expr {$pin_y + $distance}]]
  } else {
    set step [expr {$distance - $north}]
    lappend spots [list [expr {$pin_x + ($centre_x > $pin_x ? $step : -$step)}] $root_y]
  }
}

# the root buffer takes over every load of the port's net
set clock_net [$port getNet]
set loads [$clock_net getITerms]
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm X] connect $root_net
place_cell $root $centre_x $root_y

set driven $clock_net
set index 0
foreach spot $spots {
  set repeater [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_trunk_$index]
  [$repeater findITerm A] connect $driven
  set driven [odb::dbNet_create $block clock_trunk_net_$index]
  $driven setSigType CLOCK
  [$repeater findITerm X] connect $driven
  place_cell $repeater {*}$spot
  incr index
}
[$root findITerm A] connect $driven
utl::info FLW 940 "Clock trunk of [llength $spots] repeaters over [expr {$length / $dbu}] um to the root at ([expr {double($centre_x) / $dbu}], [expr {double($root_y) / $dbu}])."
global_connect

# the tree builder must not copy or rebuffer the trunk
set_dont_touch [get_nets {clk clock_trunk_*}]
set_dont_touch [get_cells {clock_trunk_* clock_root}]
