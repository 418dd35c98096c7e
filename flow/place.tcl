# placed view for the early sign-off run and for pictures
write_def $::env(RESULTS_DIR)/3_place.def

# worst setup paths by unit at the slow corner
# A unit is the first level of the endpoint's name, so that each RTL owner finds the paths to pipeline.
set report [open $::env(REPORTS_DIR)/3_place_units.rpt w]
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 10 -sort_by_slack] {
  set end [get_full_name [get_property $path_end endpoint]]
  set cell [file dirname $end]
  if { $cell eq "." } {
    set unit ports
  } elseif { [string first . $cell] < 0 } {
    set unit top
  } else {
    set unit [lindex [split $cell .] 0]
  }
  dict lappend worst $unit [list [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] $end]
}
puts $report [format "%-24s %9s %9s %9s %9s  %s" unit "slack/ns" failing "under 0.5" endpoints "worst path"]
dict for { unit ends } $worst {
  set ends [lsort -real -index 0 $ends]
  lassign [lindex $ends 0] slack start end
  set failing 0
  set near 0
  foreach entry $ends {
    if { [lindex $entry 0] < 0 } {
      incr failing
    }
    if { [lindex $entry 0] < 0.5 } {
      incr near
    }
  }
  puts $report [format "%-24s %9.3f %9d %9d %9d  %s -> %s" $unit $slack $failing $near [llength $ends] $start $end]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/3_place_paths.rpt
