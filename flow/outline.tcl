# die and core from the synthesized area
# The core holds the synthesized cells and macros at CORE_UTILIZATION, in whole rows and sites, with
# the row count whose core comes closest to 3:2. The die is then exactly 3:2 around it, at least
# CORE_MARGIN wide on every side, so its side margins come out wider than its top and bottom ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  if { [$library findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_target [expr {$design_area * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]

set ideal_rows [expr {sqrt($core_target / $aspect) / $row_height}]
set best {}
foreach rows [list [expr {int(floor($ideal_rows))}] [expr {int(ceil($ideal_rows))}]] {
  set sites [expr {round($core_target / ($rows * $row_height) / $site_width)}]
  set ratio [expr {double($sites) * $site_width / ($rows * $row_height)}]
  if { $best eq {} || abs($ratio - $aspect) < abs([lindex $best 2] - $aspect) } {
    set best [list $rows $sites $ratio]
  }
}
lassign $best rows sites ratio
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# vertical margins in whole rows, horizontal ones from the 3:2 die, centred on the site grid
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set core_bottom [expr {int(ceil(double($margin) / $row_height)) * $row_height}]
set die_height [expr {$core_height + 2 * $core_bottom}]
set die_width [expr {$die_height * 3 / 2}]
if { $die_height % 2 != 0 } {
  utl::error FLW 905 "Die height of $die_height database units has no exact 3:2 width."
}
set core_left [expr {(($die_width - $core_width) / 2 / $site_width) * $site_width}]
if { $core_left < $margin || $die_width - $core_left - $core_width < $margin } {
  utl::error FLW 906 "The 3:2 die leaves under CORE_MARGIN beside the core."
}

proc microns { value } {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
set ::env(DIE_AREA) [list 0 0 [microns $die_width] [microns $die_height]]
set ::env(CORE_AREA) [list [microns $core_left] [microns $core_bottom] \
  [microns [expr {$core_left + $core_width}]] [microns [expr {$core_bottom + $core_height}]]]
unset ::env(CORE_UTILIZATION)
utl::info FLW 907 [format "Design %.0f um2, core %s x %s um (%d rows, %.5f), %.3f%% used, die %s x %s um." \
  [expr {$design_area / $dbu / $dbu}] [microns $core_width] [microns $core_height] $rows $ratio \
  [expr {100.0 * $design_area / (double($core_width) * $core_height)}] \
  [microns $die_width] [microns $die_height]]
