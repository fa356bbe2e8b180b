source flow/scripts/common.tcl
load_stage $build/3_5_scan.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set out [open $build/reports/figures.txt w]

# CELLS AND AREA
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts $out [format "placed cells %d (taps and endcaps %d more), cell area %.1f um2, macros %.1f um2" $cells $taps $cell_area $macro_area]
puts $out [format "utilization %.1f%% of the core (%.1f um2)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
dict for {flavour count} $flavours {
  puts $out [format "flavour %-3s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# TIMING
estimate_parasitics -placement
puts $out [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (ideal clocks)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# CONGESTION
source $platform/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt
close $out
