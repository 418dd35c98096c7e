foreach library $::env(BOUND_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(BOUND_NETLIST)
link_design $::env(BOUND_TOP)

# The linker makes a black box of a cell without a model, and would time the block without it.
set references {}
foreach instance [get_cells *] {
  dict set references [get_property $instance ref_name] 1
}
foreach reference [dict keys $references] {
  if { [llength [get_lib_cells -quiet */$reference]] == 0 } {
    error "no Liberty model of $reference"
  }
}

read_spef $::env(BOUND_SPEF)
read_sdc $::env(BOUND_SDC)

# early and late arrival at every output, by clock edge and transition
set out [open $::env(BOUND_RESULT) w]
foreach port [all_outputs] {
  with_output_to_variable report [list report_arrival -digits 6 $port]
  puts $out "arrival\t[get_name $port]\t[string map {\n " " \t " "} $report]"
}
puts $out end
close $out
