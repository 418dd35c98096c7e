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

# length of each run
# Both runs must cover the same time, or the ratio of their mean powers says nothing about idling.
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
if { abs($idle_ns - $workload_ns) > 0.01 * $workload_ns } {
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
      dict unset clock_ports $port
    }
  }
  close $channel
  if { [dict size $clock_ports] > 0 } {
    fail "$path has no activity of the clock ports [dict keys $clock_ports] under $scope"
  }

  set design [sta::design_power $corner]
  set total_mw [expr { 1e3 * [lindex $design 3] }]
  set pad_mw [expr { 1e3 * [lindex $design 23] }]
  set macro_mw 0.0
  set each_macro {}
  foreach macro $macros {
    set power_mw [expr { 1e3 * [lindex [sta::instance_power $macro $corner] 3] }]
    set macro_mw [expr { $macro_mw + $power_mw }]
    lappend each_macro [get_full_name $macro] [get_property $macro ref_name] $power_mw
  }
  dict set results $run [dict create annotated_pct $annotated_pct total_mw $total_mw macro_mw $macro_mw \
    cells_mw [expr { $total_mw - $macro_mw - $pad_mw }] each_macro $each_macro]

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
foreach {name cell power_mw} [dict get $workload each_macro] {idle_name idle_cell idle_mw} [dict get $idle each_macro] {
  puts [format "%-22s %-34s %12.3f %12.3f" $name $cell $power_mw $idle_mw]
}
puts ""
puts [format "idle over workload, standard cells: %.2f%% (limit %s%%)" $ratio_pct $limit_pct]
if { $ratio_pct > $limit_pct } {
  fail [format "idle standard-cell power is %.2f%% of the workload's, over %s%%" $ratio_pct $limit_pct]
}
puts "POWER PASS"
exit 0
