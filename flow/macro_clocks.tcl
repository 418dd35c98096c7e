# macro clock arrival against the registers that capture its outputs
set report [open $::env(REPORTS_DIR)/4_macro_clocks.rpt w]
puts $report [format "%-32s %9s %9s %9s" "clock pin" "arrival" "capture" "slack"]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach clock_pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    if { [string match *BIST* [get_full_name $clock_pin]] } {
      continue
    }
    set captures {}
    set slack {}
    foreach path_end [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1000 \
                        -endpoint_path_count 1] {
      set register [get_cells -of_objects [get_property $path_end endpoint]]
      foreach register_clock [get_pins -of_objects $register -filter "is_clock == 1"] {
        lappend captures [get_property $register_clock arrival_max_rise]
      }
      lappend slack [get_property $path_end slack]
    }
    if { [llength $captures] == 0 } {
      continue
    }
    puts $report [format "%-32s %9.3f %9.3f %9.3f" [get_full_name $clock_pin] \
      [get_property $clock_pin arrival_max_rise] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::min {*}$slack]]
  }
}
close $report
