set failures 0
proc fail { text } {
  puts "FAIL  $text"
  incr ::failures
}

foreach lib $::env(PLACED_LIBERTY) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# constraints
# A get_* query that finds nothing only warns in the timer, so each one is counted here.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(PLACED_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}
foreach entry $unmatched {
  fail "constraint matches nothing: $entry"
}
puts "[llength $unmatched] constraints match nothing in $::env(PLACED_SDC)"

# endpoints
# check_setup also lists data pins that only a set_max_delay from an unclocked input bounds, such as a
# synchronizer that the reset pin reaches through the test-mode bypass. Those count as constrained.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock }
set open_ends {}
foreach line [split $gaps "\n"] {
  set pin [string trim $line]
  if { $pin eq "" || [string match "Warning:*" $pin] } {
    continue
  }
  set found [get_pins -quiet $pin]
  if { [llength $found] == 0 } {
    set found [get_ports -quiet $pin]
  }
  if { [llength $found] == 0 || [llength [find_timing_paths -to $found -path_delay max]] == 0 } {
    lappend open_ends $pin
  }
}
if { [string trim $gaps] ne "" && [llength [split [string trim $gaps] "\n"]] == 1 } {
  lappend open_ends [string trim $gaps]
}
foreach pin [lrange $open_ends 0 19] {
  puts "  unconstrained: $pin"
}
if { [llength $open_ends] } {
  fail "[llength $open_ends] unconstrained endpoints or unclocked registers"
} else {
  puts "no unconstrained endpoint"
}

# macros
set die [$block getDieArea]
set grid [[ord::get_db] getTech]
set step [expr { [$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1 }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    fail "macro $name is not placed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if { $x % $step || $y % $step } {
    fail "macro $name is off the manufacturing grid at $x $y"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    fail "macro $name is turned [$inst getOrient]"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set one [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set two [[lindex $macros $j] getBBox]
    if { [$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      if { $open_supplies < 10 } {
        puts "  open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
if { $open_supplies } {
  fail "$open_supplies supply pins are unconnected"
} else {
  puts "every supply pin is connected"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      fail "supply net [$net getName] does not pass the grid check: $message"
    } else {
      puts "supply net [$net getName] passes the grid check"
    }
  }
}

if { [info exists ::env(PLACED_NETLIST)] } {
  write_verilog $::env(PLACED_NETLIST)
}

if { $failures } {
  puts "PLACED FAIL ($failures)"
  exit 1
}
puts "PLACED PASS"
exit 0
