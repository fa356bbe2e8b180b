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

read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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

proc read_corner_spef {file} {
  foreach corner {ss ff} {
    read_spef -corner $corner $file
  }
}

# PARASITICS
# OpenRCX rewrites every wire it extracts, and detailed_route would then keep
# the rewritten wires. The routed block is therefore extracted in a session
# of its own, and only the SPEF is read here.
set extract_script $build/5_3_eco_extract.tcl
set out [open $extract_script w]
puts $out "source flow/scripts/common.tcl
read_db $build/5_2_route.odb
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_input.spef"
close $out
exec openroad -no_init -exit $extract_script >@ stdout 2>@ stderr
read_corner_spef $build/5_3_eco_input.spef
set figures [list [slack_line "routed, extracted"]]
puts [lindex $figures end]

# CELLS BEFORE THE REPAIR
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Routing takes a few ps of hold from the estimate at global route, mostly
# on the short paths from the scan inputs. The repair aims above zero by
# ECO_HOLD_MARGIN, because the sign-off extraction differs from OpenRCX's.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
repair_hold $::env(ECO_HOLD_MARGIN)

set changed {}
set is_changed [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
  dict set is_changed $name 1
}
set repair_line "repair: $added cells added, [expr {[llength $changed] - $added}] resized"
puts $repair_line

# LEGALIZATION
# Only the added and resized cells may move, so that every other wire stays
# valid.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
# The global route stays incremental here, so that the rerouted nets' guides
# are planned around the routed block. Routed from scratch instead, the
# guides ignored the existing wires, and the router had not converged after
# 17 iterations (158 to 322 violations) when it crashed (run r17). Three
# runs of the incremental route from one routed database wrote equal
# database files (run r17).
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# NETS TO REROUTE
# The resizer deletes the wire of every net whose connections it changes, and
# of a few nets it only visits, so every signal net without a wire is routed.
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}
set reroute [dict create]
foreach net $signal_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
    dict set reroute [$net getName] changed
  }
}

# Wires on M1 to M3 within 0.1 um of a changed cell are routed again as well.
# Kept in place, they short to the new cells' pins or block the access to
# them, and the router cannot move a net that has no guides.
set halo [expr {round([dbu 0.1])}]
set bin [expr {round([dbu 2.0])}]
set bins [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lassign $area x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend bins $i,$j $area
    }
  }
}

proc near_changed_cell {xa ya xb yb} {
  global bins bin
  set x0 [expr {min($xa, $xb)}]
  set y0 [expr {min($ya, $yb)}]
  set x1 [expr {max($xa, $xb)}]
  set y1 [expr {max($ya, $yb)}]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach area [dict get $bins $i,$j] {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
          return 1
        }
      }
    }
  }
  return 0
}

set decoder [odb::dbWireDecoder]
foreach net $signal_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[[$decoder getLayer] getRoutingLevel] <= 3} {
        if {$last eq {}} {
          set last $point
        }
        if {[near_changed_cell {*}$last {*}$point]} {
          dict set reroute [$net getName] neighbour
          break
        }
      }
      set last $point
    } elseif {$opcode != $odb::dbWireDecoder_VIA && $opcode != $odb::dbWireDecoder_TECH_VIA} {
      set last {}
    }
  }
}

# Nets with a non-default rule are routed again too. Reading their wires, the
# router gives the rule's width to the default-width pin stubs, writes them
# back wider and then reports spacing violations to the rails it cannot fix.
foreach net $signal_nets {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    dict set reroute [$net getName] rule
  }
}

# Nets named in ECO_ACCESS_NETS are routed again as well. The router found
# no access point on one of their pins while they kept their wires
# (DRT-1231), and stopped.
foreach name $::env(ECO_ACCESS_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 985 "ECO_ACCESS_NETS names $name, which is not a net"
  }
  if {![dict exists $reroute $name]} {
    dict set reroute $name access
  }
}

# REROUTING
# detailed_route routes every net that has guides and keeps the wires of the
# others in place. The routed block still holds the guides of every net,
# which would send all of them through track assignment again on top of
# their own wires, so only the nets to reroute keep theirs.
set counts [dict create changed 0 neighbour 0 rule 0 access 0]
foreach net $signal_nets {
  set name [$net getName]
  if {[dict exists $reroute $name]} {
    dict incr counts [dict get $reroute $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } else {
    $net clearGuides
  }
}
set reroute_line [format "rerouting %d nets: %d changed, %d near a changed cell, %d with a non-default rule" \
  [dict size $reroute] [dict get $counts changed] [dict get $counts neighbour] [dict get $counts rule]]
if {[dict get $counts access]} {
  append reroute_line ", [dict get $counts access] for pin access"
}
puts $reroute_line

# The stubborn-tile iterations take minutes each, so a route that has not
# converged after 20 iterations is stopped rather than left to run all 64.
set drc_report $build/reports/5_3_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]
if {![file exists $drc_report]} {
  utl::error FLW 983 "detailed_route wrote no DRC report"
}
set reported [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
if {$reported != $violations} {
  utl::error FLW 984 "the router counts $violations DRC violations, its report lists $reported"
}
set routed [design_is_routed -verbose]

lappend figures $repair_line
lappend figures $reroute_line
lappend figures "detailed route: $violations DRC violations left by the router"
save_stage 5_3_eco

# TIMING AFTER THE ECO
# Extracted after the database is written, for the reason given above.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_corner_spef $build/5_3_eco.spef
lappend figures [slack_line "after ECO, extracted"]

set out [open $build/reports/eco_figures.txt w]
puts $out [join $figures \n]
close $out
puts [join $figures \n]
if {$violations > 0} {
  utl::error FLW 981 "the ECO route left $violations DRC violations"
}
if {!$routed} {
  utl::error FLW 982 "the ECO route left unrouted nets"
}
