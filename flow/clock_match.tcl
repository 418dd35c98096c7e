# registers that no edge reaches report an infinite arrival and are left out
proc mean_arrival { clock_name } {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) < 1e6 } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set port [$block findBTerm pclk]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set target [mean_arrival clk]

set index 0
while { [mean_arrival pclk] < $target - 0.1 && $index < 16 } {
  set port_net [$port getNet]
  set delay [odb::dbInst_create $block $delay_master pclk_delay_$index]
  set delayed [odb::dbNet_create $block pclk_delay_net_$index]
  $delayed setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay findITerm A] connect $port_net
  [$delay findITerm X] connect $delayed
  $delay setLocation [$pin_box xMin] [expr {[$core yMin] + ($index % 4 + 1) * $row_height}]
  $delay setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  incr index
}
utl::info FLW 945 [format "pclk gets %d delay cells: mean arrival %.3f ns against %.3f ns for clk." \
  $index [mean_arrival pclk] $target]
detailed_placement
