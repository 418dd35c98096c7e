set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set ::grid_step [expr {[[[ord::get_db] getTech] getManufacturingGrid] / double($dbu)}]
set ::site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc macro { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "$name matches [llength $found] macros, not one."
  }
  return [lindex $found 0]
}

proc size { name } {
  set master [[macro $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# macros go on the site grid from the core's left edge, rounded towards the west, so that those flush
# with the east edge stay inside the core, and on the manufacturing grid upright
proc put { name x y orientation } {
  set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
  set y [expr {round($y / $::grid_step) * $::grid_step}]
  place_macro -macro_name [[macro $name] getName] -location [list $x $y] -orientation $orientation -exact
}

proc edges { name } {
  set box [[macro $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

# north row, pins facing south
lassign [size u_sd_line0] width height
put u_sd_line0 $::core_left [expr {$core_top - $height}] R0
lassign [size u_row_prof] width height
put u_row_prof [expr {($::core_left + $core_right - $width) / 2}] [expr {$core_top - $height}] R0
lassign [size u_st_line0] width height
put u_st_line0 [expr {$core_right - $width}] [expr {$core_top - $height}] R0

# south row, mirrored so that the pins face north
put u_col_prof0 $::core_left $core_bottom MX
lassign [size u_col_prof1] width height
put u_col_prof1 [expr {($::core_left + $core_right - $width) / 2}] $core_bottom MX
lassign [size u_st_line1] width height
put u_st_line1 [expr {$core_right - $width}] $core_bottom MX

# west line memory facing the north one
# The band between its pins and those of u_sd_line0 holds the raw skid, noise gain and motion window
# for both lanes, so it gets three fifths of the height left between the rows.
set free_bottom [lindex [edges u_col_prof0] 3]
set free_top [lindex [edges u_sd_line0] 1]
lassign [size u_sd_line1] width height
set channel [expr {0.4 * ($free_top - $free_bottom - $height)}]
put u_sd_line1 $::core_left [expr {$free_bottom + $channel}] MX

# halos and channels
foreach pair {{u_sd_line0 u_row_prof} {u_row_prof u_st_line0} {u_col_prof0 u_col_prof1} {u_col_prof1 u_st_line1}} {
  lassign $pair left right
  set gap [expr {[lindex [edges $right] 0] - [lindex [edges $left] 2]}]
  if { $gap < 2 * $halo_x } {
    utl::error FLW 902 "The channel between $left and $right is [format %.1f $gap] um, under two halos."
  }
}
foreach pair {{u_col_prof0 u_sd_line1} {u_sd_line1 u_sd_line0} {u_st_line1 u_st_line0}} {
  lassign $pair lower upper
  set gap [expr {[lindex [edges $upper] 1] - [lindex [edges $lower] 3]}]
  if { $gap < 2 * $halo_y } {
    utl::error FLW 903 "The channel between $lower and $upper is [format %.1f $gap] um, under two halos."
  }
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pin windows between the macros
proc window { side low high } {
  return [format "%s:%.2f-%.2f" $side $low $high]
}
set north_west [window top [expr {[lindex [edges u_sd_line0] 2] + $halo_x}] [expr {[lindex [edges u_row_prof] 0] - $halo_x}]]
set north_east [window top [expr {[lindex [edges u_row_prof] 2] + $halo_x}] [expr {[lindex [edges u_st_line0] 0] - $halo_x}]]
set south_west [window bottom [expr {[lindex [edges u_col_prof0] 2] + $halo_x}] [expr {[lindex [edges u_col_prof1] 0] - $halo_x}]]
set south_east [window bottom [expr {[lindex [edges u_col_prof1] 2] + $halo_x}] [expr {[lindex [edges u_st_line1] 0] - $halo_x}]]
set west [window left [expr {[lindex [edges u_sd_line1] 3] + $halo_y}] [expr {[lindex [edges u_sd_line0] 1] - $halo_y}]]
set east [window right [expr {[lindex [edges u_st_line1] 3] + $halo_y}] [expr {[lindex [edges u_st_line0] 1] - $halo_y}]]

# ports by interface
set sides [list \
  $west {s_raw_*} \
  $north_west {s_ref_*} \
  $north_east {m_state_* shift_*} \
  $east {m_filt_*} \
  $south_west {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr} \
  $south_east {clk rst_n test_mode scan_en scan_in* scan_out*}]
set placed {}
foreach {region patterns} $sides {
  set names [lmap port [get_ports $patterns] { get_name $port }]
  set_io_pin_constraint -pin_names $names -region $region
  lappend placed {*}$names
}
foreach port [get_ports *] {
  if { [get_name $port] ni $placed } {
    utl::error FLW 904 "Port [get_name $port] has no side."
  }
}
place_pins -hor_layers Metal3 -ver_layers Metal2

# later pin placement must leave them where they are
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    $pin setPlacementStatus FIRM
  }
}
