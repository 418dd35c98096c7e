# macro clock arrival against the registers that capture its outputs
# The driver is that of the clock pin's net, and its distance is the Manhattan distance from
# that driver's output to the clock pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/4_macro_clocks.rpt w]
puts $report [format "%-32s %9s %9s %9s  %-28s %9s %9s %9s" "clock pin" "arrival" "capture" "slack" \
  "driver" "x/um" "y/um" "distance"]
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

    set iterm [[$block findInst [get_full_name $macro]] findITerm [get_property $clock_pin lib_pin_name]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set tap none
    set tap_x 0
    set tap_y 0
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set tap [[$other getInst] getName]
        lassign [$other getAvgXY] found tap_x tap_y
      }
    }
    puts $report [format "%-32s %9.3f %9.3f %9.3f  %-28s %9.1f %9.1f %9.1f" [get_full_name $clock_pin] \
      [get_property $clock_pin arrival_max_rise] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::min {*}$slack] \
      $tap [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}] \
      [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu}]]
  }
}
close $report
