source flow/scripts/common.tcl
file mkdir $build/reports

# CORNERS
# As in cts.tcl: SS for setup, SS and FF for hold.
suppress_message STA 1212
define_corners ss ff
rename read_liberty read_liberty_any
foreach {corner lib_corner} {ss SS ff FF} {
  proc read_liberty {file} "read_liberty_any -corner $corner \$file"
  read_corner_libs $lib_corner
}
rename read_liberty ""
rename read_liberty_any read_liberty

read_db $build/4_2_cts_repaired.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]

proc slack_line {label} {
  set line $label
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    append line [format ", %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  return $line
}

# GLOBAL ROUTE
# The platform's script sets the layer adjustment and the signal (M1 to M7)
# and clock (M4 to M7) layers. global_route stops on overflow.
source $platform/fastroute.tcl
pin_access
global_route -congestion_report_file $build/reports/congestion_grt.rpt -verbose
estimate_parasitics -global_routing
set figures [list [slack_line "global route"]]
puts [lindex $figures end]

# REPAIR ON GLOBAL-ROUTE PARASITICS
# repair_design leaves nets under case analysis alone. scan_en is released
# for it, as in place_detail.tcl, because the cloned clock gates load the
# scan_en nets further (27 test-enable pins over the slew limit, run r10).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -verbose
repair_hold $::env(HOLD_MARGIN)
detailed_placement

# Legalisation puts every cell it touches back in its row's orientation, so
# cells are mirrored only here, after the last legalisation that moves
# them all. The ECO's legalisation moves its new and resized cells only.
mirror_cells
check_placement -verbose

# The block is routed globally again from scratch. The incremental global
# route (-start_incremental, -end_incremental) stores its guides in an order
# that changed from run to run: two runs of this stage from one database
# gave equal guides, DEF and logs, but different database files.
global_route -congestion_report_file $build/reports/congestion_grt_repaired.rpt -verbose
global_connect
estimate_parasitics -global_routing
lappend figures [slack_line "after repair"]
puts [lindex $figures end]

# ANTENNAS
# The ASAP7 LEF has no antenna rules, so this can only confirm that nothing
# is checked. The count is kept with the figures.
set antenna_nets [check_antennas -report_file $build/reports/antennas_grt.rpt]
lappend figures "antenna check: $antenna_nets violating nets"

write_guides $build/5_1_grt.guide
save_stage 5_1_grt

set out [open $build/reports/grt_figures.txt w]
puts $out [join $figures \n]
close $out
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1 -scenes ff

# GATE FOR DETAILED ROUTING
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]],
                    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]])}]
if {$setup < -$::env(ROUTE_SLACK_ALLOWANCE) || $hold < -$::env(ROUTE_SLACK_ALLOWANCE)} {
  utl::error FLW 980 [format "no detailed routing: setup %.1f ps, hold %.1f ps at global route" $setup $hold]
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $build/reports/5_route_drc.rpt]]
}
check_antennas -report_file $build/reports/antennas_route.rpt
save_stage 5_2_route

set out [open $build/reports/route_figures.txt w]
puts $out "detailed route: $violations DRC violations left by the router"
close $out
puts "detailed route: $violations DRC violations"
