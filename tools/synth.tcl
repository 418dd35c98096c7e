proc words { name } {
  if { [info exists ::env($name)] } { return [string trim $::env($name)] }
  return {}
}

# libraries
set_thread_count [words SYNTH_THREADS]
read_liberty -dont_use [words SYNTH_DONT_USE] {*}[words SYNTH_LIBS]
read_lef -tech [words SYNTH_TECH_LEF]
read_lef -library {*}[words SYNTH_LEFS]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# registers stay as written, so that the RTL and the netlist pair register by register
set_register_policy keep
set_keep_registers

# design
set defines {}
foreach define [words SYNTH_DEFINES] {
  lappend defines -define $define
}
read_rtl -top [words SYNTH_TOP] {*}$defines -ignore_assertions {*}[words SYNTH_RTL]
link_design
read_sdc -read_dir /opt/signoff [words SYNTH_SDC]

# the stages give the equivalence checker its hints
synthesize -effort [words SYNTH_EFFORT] -stages [words SYNTH_STAGES]

report_results
report_cell_usage -flat > [words SYNTH_STAT]
report_estimate -path_count 20 > [words SYNTH_PATHS]
write_netlist -flat [words SYNTH_NETLIST]
