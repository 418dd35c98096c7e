# macro clocks ahead of their capture registers
# A read takes 7.85 ns from the macro's clock at the slow corner, late derate included, which
# leaves too little of an 8 ns period when the macro is clocked with the registers beside it. Each
# macro whose reads have less setup slack than MACRO_READ_SLACK therefore gets its clock pins on a
# buffer of their own, fed from ever higher levels of its gated branch until the reads reach that
# slack. Only nets of the clock's own polarity below the root gate are taken, never the root gate's
# output, which is too weak for the wire, and none beyond the fanout limit of 8. Where no tap is
# early enough, delay cells go in front of the leaf gates of the capture registers, up to
# MACRO_CAPTURE_DELAYS of them, and the step fails if the reads still fall short. Where a build sets
# MACRO_TAP_DISTANCE, a net whose driver lies farther than that from the macro's clock pins is not
# taken, because its wire would load the whole branch.
set block [ord::get_db_block]
set db [ord::get_db]
set read_slack_target $::env(MACRO_READ_SLACK)
set delay_limit $::env(MACRO_CAPTURE_DELAYS)
set buffer_master [$db findMaster sg13g2_buf_8]
set delay_master sg13g2_dlygate4sd1_1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]
set tap_limit {}
if { [info exists ::env(MACRO_TAP_DISTANCE)] && $::env(MACRO_TAP_DISTANCE) ne "" } {
  set tap_limit [expr {$::env(MACRO_TAP_DISTANCE) * $dbu}]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Manhattan distance from a net's driver to a pin
proc tap_distance { net iterm } {
  lassign [[net_driver $net] getAvgXY] found tap_x tap_y
  lassign [$iterm getAvgXY] found pin_x pin_y
  return [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
}

proc pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_gate { master } {
  return [expr {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]}]
}

# nets of the macro's polarity up to the root gate, nearest first, with their drivers' arrival
proc tree_taps { net } {
  set taps {}
  set inverted 0
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq {} } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [is_gate $master] } {
      break
    }
    if { !$inverted && $depth > 0 } {
      lappend taps [list $net [get_property [get_pins [pin_name $driver]] arrival_max_rise]]
    }
    if { [string match sg13g2_inv_* $master] } {
      set inverted [expr {!$inverted}]
    } elseif { ![string match sg13g2_buf_* $master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $taps
}

# reads of a macro: worst setup slack and the registers that capture them
proc macro_reads { clock_pins } {
  set slack {}
  set registers {}
  foreach path_end [find_timing_paths -from [get_pins $clock_pins] -path_delay max -group_path_count 2000 \
                      -endpoint_path_count 1] {
    lappend slack [get_property $path_end slack]
    lappend registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  }
  if { [llength $slack] == 0 } {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$slack] [lsort -unique $registers]]
}

proc read_slack { clock_pins } {
  return [lindex [macro_reads $clock_pins] 0]
}

# leaf gates that clock a set of registers
proc capture_gates { registers } {
  set block [ord::get_db_block]
  set gates {}
  foreach register $registers {
    set net [[[$block findInst $register] findITerm CLK] getNet]
    for { set depth 0 } { $depth < 12 } { incr depth } {
      set driver [net_driver $net]
      if { $driver eq {} } {
        break
      }
      if { [is_gate [[[$driver getInst] getMaster] getName]] } {
        lappend gates [[$driver getInst] getName]
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return [lsort -unique $gates]
}

proc refresh { } {
  detailed_placement
  estimate_parasitics -placement
}

set macros {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend macros $inst
  }
}

set moves {}
set delayed {}
set index 0
foreach inst $macros {
  set by_net [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne {} && [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] } {
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
  }
  dict for { net_name iterms } $by_net {
    set pins {}
    foreach iterm $iterms {
      lappend pins [pin_name $iterm]
    }
    set reads [macro_reads $pins]
    if { $reads eq {} } {
      continue
    }
    set before [lindex $reads 0]
    if { $before >= $read_slack_target } {
      lappend moves [list [$inst getName] $pins {} $before {}]
      continue
    }
    set old_net [$block findNet $net_name]

    # a buffer beside the pins, which legalizing takes to the nearest row outside the halo
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set buffered [odb::dbNet_create $block macro_clock_net_$index]
    $buffered setSigType CLOCK
    [$buffer findITerm X] connect $buffered
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffered
    }
    set pin_box [[lindex $iterms 0] getBBox]
    set macro_box [$inst getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 20000, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
    if { [$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax] } {
      set y [expr {max([$core yMin], [$macro_box yMin] - $row_height)}]
    } else {
      set y [expr {min([$core yMax] - $row_height, [$macro_box yMax])}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # the deepest tap that gives the reads their slack, else the best one
    set tried {}
    foreach tap [tree_taps $old_net] {
      lassign $tap net arrival
      if { [llength [net_loads $net]] >= 8 } {
        continue
      }
      set distance [tap_distance $net [lindex $iterms 0]]
      if { $tap_limit ne {} && $distance > $tap_limit } {
        utl::info FLW 956 [format "%s: tap %s passed over, %.1f um away" [$inst getName] [$net getName] \
          [expr {double($distance) / $dbu}]]
        continue
      }
      catch { [$buffer findITerm A] disconnect }
      [$buffer findITerm A] connect $net
      refresh
      set slack [read_slack $pins]
      utl::info FLW 952 [format "%s: tap %s at %.3f ns, %.1f um away, gives the reads %.3f ns of slack" \
        [$inst getName] [$net getName] $arrival [expr {double($distance) / $dbu}] $slack]
      lappend tried [list $net $slack]
      if { $slack >= $read_slack_target } {
        break
      }
    }
    if { [llength $tried] == 0 } {
      utl::error FLW 950 "No tap for the clock of [$inst getName] on $net_name."
    }
    set chosen [lindex [lsort -real -decreasing -index 1 $tried] 0 0]
    if { [[$buffer findITerm A] getNet] ne $chosen } {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $chosen
      refresh
    }

    # buffers left without loads
    set net $old_net
    while { [llength [net_loads $net]] == 0 } {
      set driver [net_driver $net]
      if { $driver eq {} } {
        break
      }
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] } {
        break
      }
      set above [[$driver_inst findITerm A] getNet]
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
      set net $above
    }
    refresh

    # capture registers later where the tap is not early enough
    for { set step 0 } { [read_slack $pins] < $read_slack_target } { incr step } {
      if { $step == $delay_limit } {
        utl::error FLW 954 [format "The reads of %s keep %.3f ns of slack after %d delay cells, below %.3f ns." \
          [$inst getName] [read_slack $pins] $delay_limit $read_slack_target]
      }
      set gates [capture_gates [lindex [macro_reads $pins] 1]]
      if { [llength $gates] == 0 } {
        utl::error FLW 955 "The capture registers of [$inst getName] have no leaf gate to delay."
      }
      foreach gate $gates {
        if { [string match u_cg_* $gate] } {
          utl::error FLW 953 "[$inst getName]: a capture register hangs on the root gate $gate."
        }
        insert_buffer -buffer_cell $delay_master -load_pins [get_pins $gate/CLK] \
          -buffer_name capture_delay -net_name capture_delay_net
        lappend delayed $gate
      }
      refresh
    }
    lappend moves [list [$inst getName] $pins [$chosen getName] $before [tap_distance $chosen [lindex $iterms 0]]]
    incr index
  }
}
global_connect

set report [open $::env(REPORTS_DIR)/4_macro_clock_lead.rpt w]
puts $report [format "%-20s %-26s %8s %8s %8s %9s" macro tap before after arrival distance]
foreach move $moves {
  lassign $move macro pins tap before distance
  set arrival [get_property [get_pins [lindex $pins 0]] arrival_max_rise]
  puts $report [format "%-20s %-26s %8.3f %8.3f %8.3f %9s" $macro [expr {$tap eq {} ? "kept" : $tap}] $before \
    [read_slack $pins] $arrival [expr {$distance eq {} ? "-" : [format %.1f [expr {double($distance) / $dbu}]]}]]
}
foreach gate [lsort -unique $delayed] {
  puts $report "delay ahead of $gate: [llength [lsearch -all -exact $delayed $gate]] x $delay_master"
}
close $report
utl::info FLW 951 [format "%d macro clocks moved for %.2f ns of read slack, %d delay cells ahead of capture gates." \
  $index $read_slack_target [llength $delayed]]
