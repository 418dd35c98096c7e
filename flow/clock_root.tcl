# root clock gates and their enable registers at the middle of the die
# The root gates are the top level's clock gate instances on the clk port itself. Each enable register
# stands in the row above its gate, because that path loses the whole insertion delay of the tree.
# Both are fixed before placement, so that the logic around them is placed to suit.
set block [ord::get_db_block]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc row_at { y } {
  foreach row [[ord::get_db_block] getRows] {
    if { [[$row getBBox] yMin] == $y } {
      return $row
    }
  }
  utl::error FLW 930 "No row starts at $y."
}

proc fix_at { inst x y } {
  $inst setOrient [[row_at $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# the register behind an enable, and the buffers or inverters between them
# Synthesis stores an enable that resets high inverted, with an inverter behind the register, so
# that inverter stands beside the gate as well.
proc enable_register { net } {
  set between {}
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} } {
      return {}
    }
    set master [$driver getMaster]
    if { [$master findMTerm CLK] ne "NULL" } {
      return [list $driver $between]
    }
    if { ![regexp {^sg13g2_(buf|inv)_} [$master getName]] } {
      return {}
    }
    lappend between $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set clock_net [[$block findBTerm clk] getNet]
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [regexp {^u_cg_\w+\.u_cell$} [$inst getName]] } {
    lappend gates $inst
  }
}
set gates [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $gates]
if { [llength $gates] == 0 } {
  utl::error FLW 931 "No root clock gate found on clk."
}

# centre of the die on the row and site grid
set core [$block getCoreArea]
set centre_x [expr {[$core xMin] + (([$die xMax] / 2 - [$core xMin]) / $site_width) * $site_width}]
set centre_row [expr {[$core yMin] + (([$die yMax] / 2 - [$core yMin]) / $row_height) * $row_height}]

set pitch 0
foreach gate $gates {
  set path [enable_register [[$gate findITerm GATE] getNet]]
  if { $path eq {} } {
    utl::error FLW 932 "The enable of [$gate getName] does not come from a register."
  }
  dict set pairs $gate $path
  set width [[$gate getMaster] getWidth]
  foreach cell [lindex $path 1] {
    incr width [[$cell getMaster] getWidth]
  }
  set pitch [expr {max($pitch, [[[lindex $path 0] getMaster] getWidth], $width)}]
}
set pitch [expr {$pitch + 2 * $site_width}]
set x [expr {$centre_x - ([llength $gates] * $pitch) / 2}]
set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
dict for { gate path } $pairs {
  lassign $path register between
  fix_at $gate $x $centre_row
  set next [expr {$x + [[$gate getMaster] getWidth]}]
  foreach cell $between {
    fix_at $cell $next $centre_row
    incr next [[$cell getMaster] getWidth]
  }
  fix_at $register $x [expr {$centre_row + $row_height}]
  utl::info FLW 933 "[$gate getName] and [$register getName] fixed at the clock root."
  incr x $pitch
}
