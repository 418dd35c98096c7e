# scan chains stitched by location
# Flip-flops are taken in a serpentine over bands of rows, bottom to top, and the order is cut into
# eight chains of equal length. The pclk flip-flops sit together in the south, so they close the
# first chain behind one lockup latch. clk and its gated branches count as one clock.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

# the port at the root of a clock net, through buffers and clock gates
proc clock_source { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver eq {} } {
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return unknown
    }
  }
  return unknown
}

proc place_near { inst x y } {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# names as the netlist writes them, without the database's escapes
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
  }
  return [$iterm getNet]
}

# the net behind an input port's buffer, if it has one
proc port_net { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# flip-flops by clock
set clocks [dict create]
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if { $source ni {clk pclk} } {
    utl::error FLW 920 "[$inst getName] is clocked from $source, neither clk nor pclk."
  }
  dict lappend clocks $source $inst
}

# serpentine order
set core [$block getCoreArea]
set flop_count [expr {[llength [dict get $clocks clk]] + [llength [dict get $clocks pclk]]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {max(1, round(sqrt(double([$core dx]) * [$core dy] / $flop_count) / $row_height)) * $row_height}]
proc serpentine { insts band bottom } {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {($y - $bottom) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}
set core_order [serpentine [dict get $clocks clk] $band [$core yMin]]
set apb_order [serpentine [dict get $clocks pclk] $band [$core yMin]]

# a chain must not end on the first stage of a synchronizer
proc first_stage { inst } {
  return [regexp {u_\w*sync\w*[./]stage1\y} [$inst getName]]
}
proc safe_end { order } {
  set last [expr {[llength $order] - 1}]
  for { set index $last } { $index >= 0 && [first_stage [lindex $order $index]] } { incr index -1 } { }
  if { $index < 0 } {
    utl::error FLW 921 "Every flip-flop of a chain is a synchronizer stage."
  }
  set tail [lindex $order $index]
  return [linsert [lreplace $order $index $index] end $tail]
}

# equal lengths, the apb flip-flops at the end of chain 0
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr {($flop_count * ($chain + 1)) / $chain_count - ($flop_count * $chain) / $chain_count}]
  if { $chain == 0 } {
    set length [expr {$length - [llength $apb_order]}]
  }
  set members [lrange $core_order $start [expr {$start + $length - 1}]]
  incr start $length
  if { $chain == 0 } {
    lappend chains [list [safe_end $members] [safe_end $apb_order]]
  } else {
    lappend chains [list [safe_end $members]]
  }
}

set test_mode [port_net test_mode]
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set gate_master [$db findMaster sg13g2_and2_2]
set buffer_master [$db findMaster sg13g2_buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain position instance role clock"

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # scan input through its own buffer
  set input [port_net "scan_in\[$chain\]"]
  if { $input eq [$scan_in getNet] } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in${chain}_buffer"]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block "scan_in${chain}_buffered"]
    [$buffer findITerm X] connect $input
    set pin_box [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
    place_near $buffer [$pin_box xMin] [expr {[$core yMin] + $row_height}]
  }

  set previous $input
  set previous_inst {}
  set position 0
  foreach segment [lindex $chains $chain] {
    set segment_clock [clock_source [[[lindex $segment 0] findITerm CLK] getNet]]

    # lockup latch on the clock of the segment before, open while that clock is low
    if { $previous_inst ne {} } {
      set latch [odb::dbInst_create $block $latch_master "scan_chain${chain}_lockup"]
      set tie [odb::dbInst_create $block $tie_high "scan_chain${chain}_lockup_tie"]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      lassign [centre $previous_inst] x0 y0
      lassign [centre [lindex $segment 0]] x1 y1
      place_near $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      place_near $tie [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 + $row_height}]
      set previous [output_net $latch Q]
      incr position
      puts $report "$chain $position [plain_name $latch] lockup [clock_source [[$previous_inst findITerm CLK] getNet]]"
    }

    foreach inst $segment {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $inst Q]
      set previous_inst $inst
      incr position
      puts $report "$chain $position [plain_name $inst] flop $segment_clock"
    }
  }

  # scan output held low outside test mode, through its own port buffer
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if { [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} || [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set used 0
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1 } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $inst
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out${chain}_gate"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
  set gated [odb::dbNet_create $block "scan_out${chain}_gated"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $out_net
  set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  place_near $gate [$pin_box xMin] [expr {[$core yMin] + 2 * $row_height}]
  place_near $buffer [$pin_box xMin] [expr {[$core yMin] + $row_height}]
  utl::info FLW 922 "Chain $chain: $position cells from scan_in\[$chain\] to scan_out\[$chain\]."
}
close $report
global_connect
