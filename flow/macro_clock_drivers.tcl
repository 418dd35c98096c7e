# macro clock drivers beside their pins
# The tree builder places a leaf buffer between its sinks and its parent, which can leave a macro's
# clock pins on a wire of several hundred microns. Where the driver of a macro's clock pins lies
# farther from them than MACRO_DRIVER_DISTANCE, a buffer of their own beside the pins takes them over,
# fed by the old driver, which the tree sized for that wire. The wire is not given to the old
# driver's parent, because some parents are as weak as sg13g2_buf_1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_limit [expr {$::env(MACRO_DRIVER_DISTANCE) * $dbu}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

proc pin_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc pin_distance { from iterms } {
  lassign [$from getAvgXY] found from_x from_y
  set farthest 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $from_x) + abs($y - $from_y))}]
  }
  return $farthest
}

set macros {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend macros $inst
  }
}

set index 0
foreach inst $macros {
  set by_net [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] } {
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
  }
  dict for { net_name iterms } $by_net {
    set net [$block findNet $net_name]
    set driver [pin_driver $net]
    if { $driver eq {} } {
      utl::error FLW 960 "The clock pins of [$inst getName] on $net_name have no driver."
    }
    set distance [pin_distance $driver $iterms]
    if { $distance <= $driver_limit } {
      continue
    }
    set driver_buffer [odb::dbInst_create $block $buffer_master macro_clock_driver_$index]
    set driver_net [odb::dbNet_create $block macro_clock_driver_net_$index]
    $driver_net setSigType CLOCK
    [$driver_buffer findITerm A] connect $net
    [$driver_buffer findITerm X] connect $driver_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $driver_net
    }

    # beside the pin edge, where legalizing takes it to the nearest row outside the halo
    set pin_box [[lindex $iterms 0] getBBox]
    set macro_box [$inst getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 20000, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
    if { [$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax] } {
      set y [expr {max([$core yMin], [$macro_box yMin] - $row_height)}]
    } else {
      set y [expr {min([$core yMax] - $row_height, [$macro_box yMax])}]
    }
    $driver_buffer setLocation $x $y
    $driver_buffer setPlacementStatus PLACED

    utl::info FLW 962 [format "%s: clock pins moved from %s, %.1f um away, to macro_clock_driver_%d." \
      [$inst getName] [[$driver getInst] getName] [expr {double($distance) / $dbu}] $index]
    incr index
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 963 "$index macro clock drivers placed beside their pins, farther than $::env(MACRO_DRIVER_DISTANCE) um before."
