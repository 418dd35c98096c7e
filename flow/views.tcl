# hand-off views of the routed block
read_db $::env(VIEW_DATABASE)

if { $::env(VIEW_KIND) eq "abstract" } {
  # Every routing layer is blocked over the whole die apart from the pins, because only TopMetal2
  # is left to the chip.
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/maxixe_tnr.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $::env(VIEW_DIR)/maxixe_tnr.v
  exit
}

if { $::env(VIEW_KIND) eq "constraints" } {
  # With every corner loaded the constraints pick the register nearest the mean clock arrival at all
  # three, so that one file serves each corner.
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(VIEW_LIBERTY_[string toupper $corner]) {
      read_liberty -corner $corner $library
    }
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_DIR)/maxixe_tnr_$corner.spef
  }
  set ::clock_tree_built 1

  # The clock ports keep no driving cell. The integrator's tree drives them, and a cell there would
  # go into the stated arrivals and into every arc of the timing models.
  rename set_driving_cell set_driving_cell_on_ports
  proc set_driving_cell {args} {
    set data_ports [all_inputs -no_clocks]
    set ports {}
    foreach port [lindex $args end] {
      if { $port in $data_ports } {
        lappend ports $port
      }
    }
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
  }
  source $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  set written [file tempfile written_file]
  close $written
  write_sdc -digits 6 $written_file

  set mode $::env(VIEW_MODE)
  set out [open $::env(VIEW_DIR)/maxixe_tnr_$mode.sdc w]
  puts $out "# Port delays count from the clock arrival at the reference pin of their clock, as sign-off"
  puts $out "# timed them: a -max delay from the late arrival and a -min delay from the early one, for"
  puts $out "# inputs and outputs alike. To count a delay from the clock port, add that arrival to an"
  puts $out "# input delay and subtract it from an output delay. Arrivals are in ns at each corner,"
  puts $out "# derates included, with the clock ports driven ideally as in the timing models."
  set written [open $written_file]
  set lines [split [string trimright [read $written] \n] \n]
  close $written
  file delete $written_file

  # reference pins and their arrivals
  set references {}
  foreach line $lines {
    if { [regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin] } {
      dict set references $clock $pin 1
    }
  }
  dict for {clock pins} $references {
    if { [dict size $pins] != 1 } {
      error "clock $clock has the reference pins [dict keys $pins], one was expected"
    }
    set pin [lindex [dict keys $pins] 0]
    puts $out "# reference $clock $pin"
    foreach corner $corners {
      with_output_to_variable report [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
      if { ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late] } {
        error "no rising arrival of $clock at $pin, corner $corner"
      }
      puts $out "# arrival $clock $corner $early $late"
    }
  }

  # The timer's banner comments are left out, and the drivers name no library, so that the file
  # holds at every corner.
  foreach line $lines {
    if { [string match "#*" $line] } {
      continue
    }
    if { [string match "set_driving_cell *" $line] } {
      regsub { -library \S+} $line {} line
      regsub { -input_transition_rise 0\.0+ -input_transition_fall 0\.0+} $line {} line
    }
    puts $out $line
  }
  close $out
  exit
}

# one mode and corner a session
# With both corners loaded the fast model takes the slow clock to output, which hides hold at the top.
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}

# The models are written without the drivers, which would otherwise be counted into every arc.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set constraints [open $::env(VIEW_DIR)/maxixe_tnr_$mode.sdc]
set model_sdc [file tempfile model_sdc_file]
foreach line [split [read $constraints] \n] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $model_sdc $line
  }
}
close $constraints
close $model_sdc
read_sdc $model_sdc_file
file delete $model_sdc_file
read_spef $::env(VIEW_DIR)/maxixe_tnr_$corner.spef
write_timing_model -library_name maxixe_tnr_${mode}_$corner $::env(VIEW_MODEL)
