source flow/scripts/common.tcl
load_stage $build/2_1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1010 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc on_site {x {round ceil}} {
  global site_width core
  set origin [um [$core xMin]]
  set sites [expr {($x - $origin) / $site_width}]
  set sites [expr {$round eq "ceil" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$origin + $sites * $site_width}]
}

# MACRO ROW
# As in the releases, each averager and the mask own a pair of SRAMs whose
# pin edges face each other across a channel, and pairs stand back to back,
# west to east in data-flow order, flush with the north edge. The row starts
# MACRO_WEST_MARGIN from the west edge of the core, so that the top of the
# spectrum pin column, which is taller than the band under the row, faces
# free rows and not the back of a macro.
set order {
  u_avg_obs u_sram_even MY
  u_avg_obs u_sram_odd R0
  u_avg_ref u_sram_even MY
  u_avg_ref u_sram_odd R0
  u_mask u_sram_even MY
  u_mask u_sram_odd R0
}
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set top [um [$core yMax]]
set x [on_site [expr {[um [$core xMin]] + $::env(MACRO_WEST_MARGIN)}]]
set placed {}
foreach {unit memory orient} $order {
  set inst [find_macro "${unit}*${memory}*"]
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  if {$orient eq "R0" && [llength $placed]} {
    set x [on_site [expr {$x + $channel}]]
  }
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation $orient -exact
  lappend placed $inst
  set x [on_site [expr {$x + $width}]]
}

# PEAK LIST
# The peak list stands flush with the east edge of the core, its pins facing
# west toward the report logic: at the north-east corner in the row
# (north_row), or at the south-east corner under the free rows east of the
# row (south_east), where its pins face the band of the sorter and the
# report stage.
set inst [find_macro "*u_report*u_sram*"]
set width [um [[$inst getMaster] getWidth]]
set height [um [[$inst getMaster] getHeight]]
set x [on_site [expr {[um [$core xMax]] - $width}] floor]
if {$x < [um [[[lindex $placed end] getBBox] xMax]] + $channel / 2.0} {
  utl::error FLW 1011 "core too narrow for the macro row"
}
switch $::env(MACRO_ARRANGEMENT) {
  north_row {
    set y [expr {$top - $height}]
  }
  south_east {
    set y [um [$core yMin]]
  }
  default {
    utl::error FLW 1012 "unknown macro arrangement $::env(MACRO_ARRANGEMENT)"
  }
}
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
lappend placed $inst

foreach inst $placed {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-32s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# KEEP-OUTS
# Rows are cut around each macro by the halo. Where two macros stand back to
# back, a hard blockage also covers the seam between them.
foreach inst $placed {
  set box [$inst getBBox]
  foreach other $placed {
    set next [$other getBBox]
    set gap [expr {[$next xMin] - [$box xMax]}]
    if {$gap >= 0 && $gap < [dbu [expr {2 * $site_width}]] && [$inst getOrient] eq "R0"
        && [$next yMin] < [$box yMax] && [$box yMin] < [$next yMax]} {
      odb::dbBlockage_create $block [expr {[$box xMax] - [dbu $halo]}] [$box yMin] \
        [expr {[$next xMin] + [dbu $halo]}] [$box yMax]
    }
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

save_stage 2_2_macros
