source flow/scripts/common.tcl
load_stage $build/1_synth.odb
set block [ord::get_db_block]

# OUTLINE
# The die and core are the numbers of the RTL freeze, so that a later
# netlist change cannot move them. The core top lies on a multiple of
# 2.16 um, 8 rows or 45 M4 tracks, so that the macro pins flush with it land
# on the M4 tracks.
set site ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site [$site getName]
source $platform/openRoad/make_tracks.tcl

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_box [$block getCoreArea]
set core_width [um [$core_box dx]]
set core_height [um [$core_box dy]]
puts [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.4f, utilization %.2f%%" \
  [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]] $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 2_1_floorplan
