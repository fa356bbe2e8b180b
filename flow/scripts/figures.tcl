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

# PORT PATHS
# Worst setup and hold slack of the paths from and to each port group, and
# the half-perimeter wire length of its nets.
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set total_hpwl 0.0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set total_hpwl [expr {$total_hpwl + [net_hpwl $net]}]
  }
}
puts $out [format "signal wire length (half perimeter) %.0f um" $total_hpwl]
foreach group {obs_tdata {obs_tvalid obs_tlast obs_tuser} obs_tready ref_tdata {ref_tvalid ref_tlast} ref_tready
               rpt_tready rpt_tdata {rpt_tvalid rpt_tlast rpt_tuser} rst_n scan_in scan_out} {
  set ports [get_ports [lmap name $group {expr {[string match *data* $name] || [string match scan_* $name] ? "$name\[*\]" : $name}}]]
  set length 0.0
  foreach port $ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      set length [expr {$length + [net_hpwl $net]}]
    }
  }
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set setup [get_property [lindex [find_timing_paths -from $ports -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from $ports -path_delay min] 0] slack]
  } else {
    set setup [get_property [lindex [find_timing_paths -to $ports -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $ports -path_delay min] 0] slack]
  }
  puts $out [format "port %-34s setup %7.1f ps, hold %6.1f ps, wire %7.0f um" [join $group /] \
    $setup $hold $length]
}

# CONGESTION
source $platform/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt
close $out
