# swap every flip-flop for its scan twin
# The database refuses a master with other pins, so each flip-flop is made anew under its own name.
# Data, clock, reset and outputs keep their nets, and the scan enable joins the scan_en port. Until the
# chains are stitched by location after global placement, each scan data input reads its own flip-flop's
# output, so that no input floats and every one of them is a timed endpoint.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(dfrbpq?_[0-9])$} $name -> flop] } {
    continue
  }
  set scan_master [[ord::get_db] findMaster sg13g2_s$flop]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set output [$scan_inst findITerm Q]
  if { [$output getNet] eq "NULL" } {
    $output connect [odb::dbNet_create $block ${inst_name}_q]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  incr swapped
}
set plain 0
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_(dfrbp|dl)} [[$inst getMaster] getName]] } {
    incr plain
  }
}
utl::info FLW 912 "$swapped flip-flops became scan flip-flops, $plain plain registers and latches are left."
