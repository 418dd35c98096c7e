proc fail { text } {
  puts "POWER FAIL: $text"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_files { name } {
  foreach path [setting $name] {
    if { ![file readable $path] || [file size $path] == 0 } {
      fail "$name names $path, which is missing or empty"
    }
  }
  return $::env($name)
}

# inputs
set database [input_files POWER_DB]
set liberty_files [input_files POWER_LIBERTY]
set sdc [input_files POWER_SDC]
set runs [dict create workload [input_files POWER_WORKLOAD] idle [input_files POWER_IDLE]]
set scope [setting POWER_SCOPE]
set limit_pct [setting POWER_LIMIT_PCT]
if { [file normalize [dict get $runs workload]] eq [file normalize [dict get $runs idle]] } {
  fail "the workload and idle activity are the same file"
}

# hand-off reports, when asked for
set report_paths {}
if { [info exists ::env(POWER_SUSTAINED_REPORT)] && $::env(POWER_SUSTAINED_REPORT) ne "" } {
  set report_paths [dict create workload [setting POWER_SUSTAINED_REPORT] idle [setting POWER_IDLE_REPORT]]
  set plusargs [dict create workload [setting POWER_WORKLOAD_ARGS] idle [setting POWER_IDLE_ARGS]]
  set origin [setting POWER_ORIGIN]
}

# corner
set voltages {}
set temperatures {}
foreach lib $liberty_files {
  set channel [open $lib r]
  set head [read $channel 16384]
  close $channel
  if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]
       || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature] } {
    fail "$lib gives no nominal voltage and temperature"
  }
  lappend voltages [format "%.2f V" $voltage]
  lappend temperatures [format "%g C" $temperature]
}
if { [llength [lsort -unique $voltages]] != 1 || [llength [lsort -unique $temperatures]] != 1 } {
  fail "the Liberty files are of different corners ([join $voltages ", "], [join $temperatures ", "])"
}
set corner_name "[lindex $voltages 0], [lindex $temperatures 0]"

# length of each run
# Both runs must cover the same time, or the ratio of their mean powers says nothing about idling.
# The bench ends both at the same cycle, and a difference of up to 0.1% is let pass.
set durations {}
dict for {run path} $runs {
  set channel [open $path r]
  set head [read $channel 4096]
  close $channel
  if { ![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $head -> scale unit]
       || ![regexp {\(DURATION\s+(\d+)\)} $head -> duration] || $duration == 0 } {
    fail "$path has no SAIF header with TIMESCALE and DURATION"
  }
  set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
  dict set durations $run [expr { $duration * $scale * $unit_ns }]
}
set workload_ns [dict get $durations workload]
set idle_ns [dict get $durations idle]
if { abs($idle_ns - $workload_ns) > 0.001 * $workload_ns } {
  fail [format "the idle run lasts %.0f ns and the workload %.0f ns, not the same length" $idle_ns $workload_ns]
}

# layout and constraints
foreach lib $liberty_files {
  read_liberty $lib
}
if { [file extension $database] eq ".def" } {
  foreach lef [input_files POWER_LEFS] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
read_sdc $sdc

# Routed layouts are read with their extracted parasitics and a propagated clock tree. A placed
# one has neither, so its wires are estimated and its clocks stay ideal.
if { [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne "" } {
  set parasitics "extracted"
  set_propagated_clock [all_clocks]
  read_spef [input_files POWER_SPEF]
} else {
  set parasitics "estimated from placement"
  source [input_files POWER_RC]
  estimate_parasitics -placement
}

# macros, reported apart
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [get_cells [$inst getName]]
  }
}
if { [llength $macros] == 0 } {
  fail "no macro found in $database"
}

set corner [sta::cmd_corner]

# power of each run
# Activity is cleared between the runs, so that a pin that the second file misses is not left
# with the first file's value.
set results [dict create]
dict for {run path} $runs {
  unset_power_activity -pins [get_pins -hierarchical *]
  unset_power_activity -input_ports [all_inputs]
  if { [catch { read_saif -scope $scope $path }] } {
    fail "$path could not be read"
  }

  sta::with_output_to_variable annotation { report_activity_annotation }
  set counts [dict create]
  foreach line [split [string trim $annotation] "\n"] {
    if { ![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count] } {
      fail "unexpected line in the annotation report of $path: $line"
    }
    dict set counts $source $count
  }
  set pin_count [tcl::mathop::+ {*}[dict values $counts]]
  set annotated [expr { [dict exists $counts saif] ? [dict get $counts saif] : 0 }]
  set annotated_pct [expr { 100.0 * $annotated / max($pin_count, 1) }]
  if { $annotated_pct < 90.0 } {
    fail [format "%s annotates %.1f%% of %d pins under %s, under 90%%" $path $annotated_pct $pin_count $scope]
  }

  # clocks at the constraints' periods
  # Clock ports take their activity from the constraints, whatever the file says, so the toggle
  # count of each clock port is read from the file itself.
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] [get_property $clock period]
    }
  }
  set cycles [dict create]
  set channel [open $path r]
  set inside 0
  while { [gets $channel line] >= 0 && [dict size $clock_ports] > 0 } {
    if { [regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> instance] } {
      set inside [expr { $instance eq [lindex [split $scope /] end] }]
    } elseif { $inside && [regexp {^\s*\((\S+)\s+\(T0.*\(TC\s+(\d+)\)} $line -> port toggles] \
               && [dict exists $clock_ports $port] } {
      set period_ns [expr { 2.0 * [dict get $durations $run] / max($toggles, 1) }]
      set expected_ns [dict get $clock_ports $port]
      if { abs($period_ns - $expected_ns) > 0.01 * $expected_ns } {
        fail [format "%s runs %s at %.3f ns, not at the constraints' %.3f ns" $path $port $period_ns $expected_ns]
      }
      dict set cycles $port [expr { $toggles / 2 }]
      dict unset clock_ports $port
    }
  }
  close $channel
  if { [dict size $clock_ports] > 0 } {
    fail "$path has no activity of the clock ports [dict keys $clock_ports] under $scope"
  }

  # internal, switching, leakage and total of each group, in mW
  set design [sta::design_power $corner]
  set power [dict create]
  foreach group {total sequential combinational clock macro pad} first {0 4 8 12 16 20} {
    dict set power $group [lmap value [lrange $design $first [expr { $first + 3 }]] { expr { 1e3 * $value } }]
  }
  dict set power cells [lmap sequential [dict get $power sequential] combinational [dict get $power combinational] \
    clock [dict get $power clock] { expr { $sequential + $combinational + $clock } }]

  set macro_mw 0.0
  set each_macro {}
  foreach macro $macros {
    set macro_power [lmap value [sta::instance_power $macro $corner] { expr { 1e3 * $value } }]
    set macro_mw [expr { $macro_mw + [lindex $macro_power 3] }]
    lappend each_macro [get_full_name $macro] [get_property $macro ref_name] $macro_power
  }
  set group_mw [lindex [dict get $power macro] 3]
  if { abs($macro_mw - $group_mw) > 1e-3 * max($group_mw, 1e-3) } {
    fail [format "%s: the macro group takes %.4f mW and the SRAM instances %.4f mW" $path $group_mw $macro_mw]
  }

  dict set results $run [dict create annotated_pct $annotated_pct annotated $annotated pin_count $pin_count \
    total_mw [lindex [dict get $power total] 3] macro_mw $macro_mw cells_mw [lindex [dict get $power cells] 3] \
    each_macro $each_macro power $power cycles $cycles length_ns [dict get $durations $run]]

  puts "\n$run: $path"
  report_power -corner $corner -digits 4
}

# report
set workload [dict get $results workload]
set idle [dict get $results idle]
set workload_mw [dict get $workload cells_mw]
if { $workload_mw <= 0.0 } {
  fail "the workload gives no standard-cell power"
}
set ratio_pct [expr { 100.0 * [dict get $idle cells_mw] / $workload_mw }]

puts "\nlayout      $database"
puts "parasitics  $parasitics"
puts "liberty     [join $liberty_files "\n            "]"
puts [format "length      %.0f ns each" $workload_ns]
puts ""
puts [format "%-10s %9s %14s %10s %10s" run annotated "std cells mW" "macros mW" "total mW"]
dict for {run result} $results {
  puts [format "%-10s %8.1f%% %14.3f %10.3f %10.3f" $run [dict get $result annotated_pct] \
    [dict get $result cells_mw] [dict get $result macro_mw] [dict get $result total_mw]]
}
puts ""
puts [format "%-22s %-34s %12s %12s" macro cell "workload mW" "idle mW"]
foreach {name cell workload_power} [dict get $workload each_macro] {idle_name idle_cell idle_power} [dict get $idle each_macro] {
  puts [format "%-22s %-34s %12.3f %12.3f" $name $cell [lindex $workload_power 3] [lindex $idle_power 3]]
}
puts ""
puts [format "idle over workload, standard cells: %.2f%% (limit %s%%)" $ratio_pct $limit_pct]

# hand-off reports
# Each report carries the ratio of both runs, so that either one alone shows the idle limit.
if { [dict size $report_paths] > 0 } {
  set design_name [[ord::get_db_block] getName]
  set database_sum [lindex [exec sha256sum $database] 0]
  if { $parasitics eq "extracted" } {
    set spef_sum [lindex [exec sha256sum $::env(POWER_SPEF)] 0]
  }
  set clock_names {}
  foreach clock [all_clocks] {
    lappend clock_names [format "%s %g ns" [get_name $clock] [get_property $clock period]]
  }
  set clocking [expr { $parasitics eq "extracted" ? "propagated" : "ideal" }]
  set titles [dict create workload sustained idle idle]
  set verdict [expr { $ratio_pct > $limit_pct ? "not met" : "met" }]
  set header "%-21s %10s %10s %10s %10s"
  set row "%-21s %10.4f %10.4f %10.4f %10.4f"

  dict for {run path} $report_paths {
    set result [dict get $results $run]
    set power [dict get $result power]
    set lengths {}
    dict for {port count} [dict get $result cycles] {
      lappend lengths "$count cycles of $port"
    }

    set lines [list "$design_name power, [dict get $titles $run] run" ""]
    lappend lines "database      [lindex $origin 0]"
    lappend lines "sha256        $database_sum"
    if { $parasitics eq "extracted" } {
      lappend lines "parasitics    extracted, [lindex $origin 1]"
      lappend lines "sha256        $spef_sum"
    } else {
      lappend lines "parasitics    $parasitics"
    }
    lappend lines "corner        $corner_name"
    lappend lines "liberty       [join [lmap lib $liberty_files { file tail $lib }] "\n              "]"
    lappend lines "constraints   $sdc, clocks [join $clock_names ", "], $clocking"
    lappend lines "run           [dict get $plusargs $run]"
    lappend lines [format "length        %s, %.3f us" [join $lengths ", "] [expr { [dict get $result length_ns] / 1e3 }]]
    lappend lines "activity      [dict get $runs $run] under $scope"
    lappend lines [format "annotated     %d of %d pins (%.1f%%)" [dict get $result annotated] \
      [dict get $result pin_count] [dict get $result annotated_pct]]

    lappend lines "" [format $header "group, mW" internal switching leakage total]
    foreach {group label} {sequential sequential combinational combinational clock "clock network" \
                           cells "standard cells" macro macros pad pads total total} {
      lappend lines [format $row $label {*}[dict get $power $group]]
    }

    lappend lines "" [format "%-21s %-34s %10s %10s %10s %10s" "macro, mW (estimate)" cell internal switching leakage total]
    foreach {name cell macro_power} [dict get $result each_macro] {
      lappend lines [format "%-21s %-34s %10.4f %10.4f %10.4f %10.4f" $name $cell {*}$macro_power]
    }
    lappend lines [format "%-21s %-34s %10.4f %10.4f %10.4f %10.4f" "sum" "" {*}[dict get $power macro]]

    lappend lines "" "idle ratio, standard cells"
    foreach {ratio_run file} [list workload [file tail [dict get $report_paths workload]] \
                                   idle [file tail [dict get $report_paths idle]]] {
      lappend lines [format "%-46s %10.4f mW   %s" "[dict get $titles $ratio_run] run ([dict get $plusargs $ratio_run])" \
        [dict get $results $ratio_run cells_mw] $file]
    }
    lappend lines [format "%-46s %10.2f %%    limit %s %%, %s" "idle over sustained" $ratio_pct $limit_pct $verdict]
    lappend lines [format "%-46s %10.3f us   idle run %.3f us, equal within 0.1 %%" "length of the sustained run" \
      [expr { $workload_ns / 1e3 }] [expr { $idle_ns / 1e3 }]]

    lappend lines "" \
      "The clock network is the timer's clock group: every cell whose outputs all carry a clock (tree" \
      "buffers, delay cells and clock gates), with the switching power of the nets that these cells drive," \
      "register clock pins included. The registers' own internal power stays in the sequential group." \
      "Standard cells are the sequential, combinational and clock network groups together." \
      "" \
      "The macro figures are estimates. They rest on the kit's typical Liberty models of the macros alone," \
      "which give the internal power of each pin under the macro's enable conditions and a fixed leakage," \
      "and model no other dependence on activity." \
      "" \
      "The activity comes from a simulation of the netlist without delays, so glitches are not counted."

    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "wrote $path"
  }
}

if { $ratio_pct > $limit_pct } {
  fail [format "idle standard-cell power is %.2f%% of the workload's, over %s%%" $ratio_pct $limit_pct]
}
puts "POWER PASS"
exit 0
