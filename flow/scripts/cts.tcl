source flow/scripts/common.tcl
file mkdir $build/reports

# CORNERS
# Setup is repaired at SS and hold at SS and FF, so both corners are loaded.
# read_corner_libs reads into the current corner only, so read_liberty is
# wrapped for the two calls to add -corner.
suppress_message STA 1212
define_corners ss ff
rename read_liberty read_liberty_any
foreach {corner lib_corner} {ss SS ff FF} {
  proc read_liberty {file} "read_liberty_any -corner $corner \$file"
  read_corner_libs $lib_corner
}
rename read_liberty ""
rename read_liberty_any read_liberty

read_db $build/3_5_scan.odb
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own and clocks
# them ahead of the registers. Their clock pins are taken off the clock net
# here and put on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      lappend sram_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the clock net: [expr {[llength $sram_pins] / 2}]"

# CLOCK GATE CLONES
# The clock gates are sinks of the tree, so each gate must drive its flops
# with no buffer between. A gate with more flops than CLOCK_GATE_FANOUT, or
# with flops spread over more than CLOCK_GATE_SPAN (um, width plus height),
# is cloned, one copy for each group of nearby flops. Every gate gets the same
# cell, so that their delays match.
set gate_fanout $::env(CLOCK_GATE_FANOUT)
set gate_span [dbu $::env(CLOCK_GATE_SPAN)]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]

proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {max(2, ([llength $sinks] + $limit - 1) / $limit)}]
  set half [expr {($groups / 2) * [llength $sinks] / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc place_at_centre {inst sinks} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set groups [split_sinks $sinks $gate_fanout $gate_span]
  $gate swapMaster $gate_master
  if {[llength $groups] > 1} {
    place_at_centre $gate [lindex $groups 0]
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_clone$index
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_clone$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $clone $group
    incr clones
  }
}
global_connect
puts "clock gates: [llength $gates], clones added: $clones"

# CLOCK TREE
# Only the trunk is built. The gated nets stay unbuffered below their gates.
set clock_buffers $::env(CLOCK_BUFFERS)
repair_clock_inverters
clock_tree_synthesis -clk_nets [[[$block findBTerm core_clk] getNet] getName] \
  -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers -repair_clock_nets \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# SRAMs ON THE REGISTER TREE
# An SRAM clock pin loads 25 fF, as much as a leaf net's gates together, so
# each SRAM gets a tree buffer of its own. It stands beside the leaf buffer
# that clocks the clock gate nearest to the SRAM, and is fed from the same
# net, so that the SRAM is clocked about when the flops are.
set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set leaf_net [[$inst findITerm CLK] getNet]
    lappend gate_pins [list $leaf_net {*}[iterm_location [$inst findITerm CLK]]]
  }
}
set sram_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set index 0
foreach {iterm old_net} $sram_pins {
  lassign [iterm_location $iterm] x y
  set best ""
  foreach gate_pin $gate_pins {
    lassign $gate_pin net pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed $best
  set leaf_buffer ""
  foreach leaf_iterm [$best getITerms] {
    set driver [$leaf_iterm getInst]
    if {[$leaf_iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      set feed [[$driver findITerm A] getNet]
      set leaf_buffer $driver
    }
  }
  if {$leaf_buffer eq ""} {
    utl::error FLW 961 "no tree buffer drives [$best getName]"
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set leaf_box [$leaf_buffer getBBox]
  $buffer setLocation [$leaf_box xMin] [$leaf_box yMin]
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "SRAM %s clocked from %s, beside the leaf net %s" [[$iterm getInst] getName] [$feed getName] [$best getName]]
}
global_connect

# LEGALIZE THE TREE
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
save_stage 4_1_cts

# TIMING REPAIR
# The port budgets count from the mean register latency once the tree is
# built, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts "setup before repair: WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts "hold before repair: WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# repair_design leaves nets under case analysis alone. scan_en is released
# for it, as in place_detail.tcl, because the cloned clock gates load the
# scan_en nets further (27 test-enable pins over the slew limit, run r10).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -verbose
repair_hold $::env(HOLD_MARGIN)
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap" -verbose

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
save_stage 4_2_cts_repaired

# FIGURES
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set out [open $build/reports/cts_figures.txt w]
foreach corner {ss ff} {
  puts $out [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
puts $out [format "cells %d (taps and macros aside), cell area %.1f um2" $cells $area]
close $out
puts [exec cat $build/reports/cts_figures.txt]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
