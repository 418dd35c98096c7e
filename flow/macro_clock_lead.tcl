# macro clocks ahead of their capture registers
# A read takes 7.85 ns from the macro's clock at the slow corner, late derate included, which
# leaves too little of an 8 ns period when the macro is clocked with the registers beside it. Each
# macro's clock pins therefore move to a buffer of their own, fed from the level of the macro's
# gated tree that brings them MACRO_CLOCK_LEAD ahead of the earliest register capturing a read.
# Only nets of the clock's own polarity below the root gate are taken, and none beyond the fanout
# limit of 8.
set block [ord::get_db_block]
set db [ord::get_db]
set lead $::env(MACRO_CLOCK_LEAD)
set buffer_master [$db findMaster sg13g2_buf_8]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tolerance 0.02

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

proc pin_arrival { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# nets of the macro's polarity up to the root gate's output, nearest first, with their drivers' arrival
proc tree_taps { net } {
  set taps {}
  set inverted 0
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq {} } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master] } {
      break
    }
    if { !$inverted && $depth > 0 } {
      lappend taps [list $net [pin_arrival $driver]]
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

# earliest clock arrival of the registers that a macro's reads reach
proc capture_arrival { macro_name clock_pins } {
  set captures {}
  foreach path_end [find_timing_paths -from [get_pins $clock_pins] -path_delay max -group_path_count 2000 \
                      -endpoint_path_count 1] {
    set register [get_cells -of_objects [get_property $path_end endpoint]]
    foreach register_clock [get_pins -of_objects $register -filter "is_clock == 1"] {
      lappend captures [get_property $register_clock arrival_max_rise]
    }
  }
  if { [llength $captures] == 0 } {
    return {}
  }
  return [tcl::mathfunc::min {*}$captures]
}

set macros {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend macros $inst
  }
}

set moves {}
set index 0
foreach inst $macros {
  set by_net [dict create]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [$iterm getNet] eq {} || ![regexp {^[AB]_CLK$} $name] } {
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  dict for { net_name iterms } $by_net {
    set pins {}
    foreach iterm $iterms {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
    set capture [capture_arrival [$inst getName] $pins]
    if { $capture eq {} } {
      continue
    }
    set target [expr {$capture - $lead}]
    set old_net [$block findNet $net_name]
    set before [pin_arrival [lindex $iterms 0]]

    # a buffer beside the pins, fed from ever earlier taps until the pins reach the target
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
      set y [expr {max([$core yMin], [$macro_box yMin] - 2 * $row_height)}]
    } else {
      set y [expr {min([$core yMax] - $row_height, [$macro_box yMax] + $row_height)}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set tried {}
    foreach tap [tree_taps $old_net] {
      lassign $tap net arrival
      if { [llength [net_loads $net]] >= 8 || $arrival > $target } {
        continue
      }
      catch { [$buffer findITerm A] disconnect }
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set reached [pin_arrival [lindex $iterms 0]]
      utl::info FLW 952 [format "%s: tap %s at %.3f ns brings the pins to %.3f ns against %.3f" [$inst getName] \
        [$net getName] $arrival $reached $target]
      lappend tried [list $net $reached]
      if { $reached <= $target + $tolerance } {
        break
      }
    }
    if { [llength $tried] == 0 } {
      utl::error FLW 950 "No tap for the clock of [$inst getName] on $net_name."
    }
    set chosen [lindex [lsort -real -index 1 $tried] 0 0]
    if { [[$buffer findITerm A] getNet] ne $chosen } {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $chosen
      estimate_parasitics -placement
    }

    # buffers left without loads
    set net $old_net
    while { [llength [net_loads $net]] == 0 } {
      set driver [net_driver $net]
      if { $driver eq {} } {
        break
      }
      set driver_inst [$driver getInst]
      if { ![string match sg13g2_buf_* [[$driver_inst getMaster] getName]] && \
           ![string match sg13g2_inv_* [[$driver_inst getMaster] getName]] } {
        break
      }
      set above [[$driver_inst findITerm A] getNet]
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
      set net $above
    }
    lappend moves [list [$inst getName] $net_name [$chosen getName] $capture $target $before $pins]
    incr index
  }
}
global_connect
estimate_parasitics -placement

# capture registers later where the tree cannot bring a macro far enough ahead
# The registers that take a macro's reads stand behind clock gates of their own, so the delay goes
# in front of those gates, one cell at a time until the lead is reached.
set delay_master sg13g2_dlygate4sd1_1
set delayed {}
foreach move $moves {
  lassign $move macro net_name tap capture target before pins
  for { set step 0 } { $step < 4 } { incr step } {
    set arrival [get_property [get_pins [lindex $pins 0]] arrival_max_rise]
    set capture [capture_arrival $macro $pins]
    if { $capture - $arrival >= $lead - $tolerance } {
      break
    }
    set gates {}
    foreach path_end [find_timing_paths -from [get_pins $pins] -path_delay max -group_path_count 2000 \
                        -endpoint_path_count 1] {
      set register [get_cells -of_objects [get_property $path_end endpoint]]
      set net [[[ord::get_db_block] findInst [get_full_name $register]] findITerm CLK]
      set net [$net getNet]
      for { set depth 0 } { $depth < 12 } { incr depth } {
        set driver [net_driver $net]
        if { $driver eq {} } {
          break
        }
        set master [[[$driver getInst] getMaster] getName]
        if { [string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master] } {
          if { [lsearch $gates [[$driver getInst] getName]] < 0 } {
            lappend gates [[$driver getInst] getName]
          }
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    foreach gate $gates {
      if { [string match u_cg_* $gate] } {
        utl::error FLW 953 "$macro: a capture register hangs on the root gate $gate."
      }
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins $gate/CLK] \
        -buffer_name capture_delay -net_name capture_delay_net
      lappend delayed $gate
    }
    estimate_parasitics -placement
  }
}

set report [open $::env(REPORTS_DIR)/4_macro_clock_lead.rpt w]
puts $report [format "%-20s %-26s %8s %8s %8s %8s %8s" macro tap capture target before after lead]
foreach move $moves {
  lassign $move macro net_name tap capture target before pins
  set after [get_property [get_pins [lindex $pins 0]] arrival_max_rise]
  set capture [capture_arrival $macro $pins]
  puts $report [format "%-20s %-26s %8.3f %8.3f %8.3f %8.3f %8.3f" $macro $tap $capture $target $before $after \
    [expr {$capture - $after}]]
}
foreach gate [lsort -unique $delayed] {
  puts $report "delay ahead of $gate: [llength [lsearch -all $delayed $gate]] x $delay_master"
}
close $report
utl::info FLW 951 "[llength $moves] macro clocks moved [format %.2f $lead] ns ahead of their capture registers."
