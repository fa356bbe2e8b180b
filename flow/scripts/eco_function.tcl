source flow/scripts/common.tcl
source $::env(ECO_PLAN)
set out $::env(ECO_OUT)
file mkdir $out/reports

# CORNERS
# As in the frozen ECO stage: SS for setup, SS and FF for hold.
suppress_message STA 1212
define_corners ss ff
rename read_liberty read_liberty_any
foreach {corner lib_corner} {ss SS ff FF} {
  proc read_liberty {file} "read_liberty_any -corner $corner \$file"
  read_corner_libs $lib_corner
}
rename read_liberty ""
rename read_liberty_any read_liberty

read_db $::env(ECO_START_DB)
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
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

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

proc violated {} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      return 1
    }
  }
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

# Registers go by their RTL name: the instance name without escapes and
# without the suffix that synthesis appends.
proc register_name {inst} {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}

proc registers_of {block} {
  set registers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict lappend registers [register_name $inst] $inst
    }
  }
  return $registers
}

proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} {
      return $iterm
    }
  }
  return ""
}

set figures [list [slack_line "release database, OpenRCX"]]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# GUIDES
# The release database keeps the guides of the nets that its own ECO stage
# routed again, and the detailed router would route those again too.
foreach net [$block getNets] {
  $net clearGuides
}

# PATCHED CONES
# Each changed register's fan-in is traced in the patched netlist back to
# registers and macros. Gate and net names of the two netlists differ, so
# only register names link them.
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(ECO_NETLIST_DB)
set patched [[$patched_db getChip] getBlock]
set patched_registers [registers_of $patched]
set registers [registers_of $block]

set cone_cells {}
set cone_nets [dict create]
set leaves [dict create]
set roots {}
foreach name $eco_registers {
  foreach {found label} [list $patched_registers "patched netlist" $registers "release database"] {
    if {![dict exists $found $name] || [llength [dict get $found $name]] != 1} {
      utl::error FLW 960 "register $name is not found exactly once in the $label"
    }
  }
  set d_net [[[lindex [dict get $patched_registers $name] 0] findITerm D] getNet]
  lappend roots $name [$d_net getName]
  set stack [list $d_net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set key [$net getName]
    if {[dict exists $cone_nets $key]} {
      continue
    }
    dict set cone_nets $key 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      utl::error FLW 961 "net $key in the cone of $name has no driving cell in the patched netlist"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict set leaves $key [list [register_name $inst] [[$driver getMTerm] getName]]
      continue
    }
    if {$inst in $cone_cells} {
      continue
    }
    lappend cone_cells $inst
    foreach iterm [$inst getITerms] {
      if {![is_output $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
}

set leaf_names [dict create]
dict for {key leaf} $leaves {
  dict set leaf_names [lindex $leaf 0] 1
}
foreach name $eco_expected_leaves {
  if {![dict exists $leaf_names $name]} {
    utl::error FLW 962 "the patched cone of $eco_registers does not read $name"
  }
}
puts "patched cone: [llength $cone_cells] cells, [dict size $leaf_names] registers at its inputs"

# NEW CELLS
# A cone's inputs join the release database's nets at the registers of the
# same names, on the same pins.
set main_nets [dict create]
set touched [dict create]
set net_count 0
dict for {key leaf} $leaves {
  lassign $leaf name pin
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    utl::error FLW 963 "register $name of the patched cone is not found exactly once in the release database"
  }
  set iterm [[lindex [dict get $registers $name] 0] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 964 "register $name has no pin $pin in the release database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${eco_name}_net[incr net_count]]
    $iterm connect $net
  }
  dict set main_nets $key $net
  dict set touched [$net getName] 1
}

set new_cells {}
foreach cell $cone_cells {
  set master_name [[$cell getMaster] getName]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 965 "cell $master_name of the patched cone is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master ${eco_name}_cell[llength $new_cells]]
  lappend new_cells $inst
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {![is_output $iterm] || $net eq "NULL" || ![dict exists $cone_nets [$net getName]]} {
      continue
    }
    set new_net [odb::dbNet_create $block ${eco_name}_net[incr net_count]]
    dict set main_nets [$net getName] $new_net
    [$inst findITerm [[$iterm getMTerm] getName]] connect $new_net
  }
}
foreach cell $cone_cells inst $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {[is_output $iterm] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    [$inst findITerm [[$iterm getMTerm] getName]] connect [dict get $main_nets [$net getName]]
  }
}

# OLD CONES
# Each changed register takes the new cone on its D pin. Cells that then
# drive nothing are removed, back to the registers.
set dead {}
foreach {name key} $roots {
  set pin [[lindex [dict get $registers $name] 0] findITerm D]
  lappend dead [$pin getNet]
  $pin disconnect
  $pin connect [dict get $main_nets $key]
}
set removed {}
while {[llength $dead]} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![is_output $iterm]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [llength [$inst getITerms]] == 0} {
    dict set touched [$net getName] 1
    continue
  }
  set inputs {}
  set other_outputs 0
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
      continue
    }
    if {[is_output $iterm]} {
      if {$other ne $net} {
        incr other_outputs
      }
    } else {
      lappend inputs $other
    }
  }
  if {$other_outputs > 0} {
    dict set touched [$net getName] 1
    continue
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend dead {*}$inputs
}
set cone_line "cones: [llength $new_cells] cells added, [llength $removed] removed, [dict size $touched] nets of the release database touched"
puts $cone_line
lappend figures $cone_line

# PLACEMENT
# Fill cells give way and are placed again at the finish. Each new cell
# starts at the mean of its neighbours and is then legalized with every
# other cell locked.
remove_fillers
set centre [dict create]
set sum_x 0
set sum_y 0
set count 0
dict for {key net} $main_nets {
  if {![dict exists $leaves $key]} {
    continue
  }
  set box [[[driver_of $net] getInst] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr count
}
foreach {name key} $roots {
  set box [[lindex [dict get $registers $name] 0] getBBox]
  incr sum_x [expr {2 * ([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {2 * ([$box yMin] + [$box yMax]) / 2}]
  incr count 2
}
foreach inst $new_cells {
  dict set centre [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $centre [$neighbour getName]]} {
          lassign [dict get $centre [$neighbour getName]] nx ny
        } else {
          set box [$neighbour getBBox]
          set nx [expr {([$box xMin] + [$box xMax]) / 2}]
          set ny [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        incr x $nx
        incr y $ny
        incr n
      }
    }
    if {$n > 0} {
      dict set centre [$inst getName] [list [expr {$x / $n}] [expr {$y / $n}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $centre [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc legalize {movable} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize $new_cells
global_connect

# REPAIR
# The release database meets every constraint, so the repair can only act
# on paths through the new cells. It runs only where something is violated.
# The new nets have no parasitics until they are routed, and the routed
# block is judged again below.
lappend figures [slack_line "placed, new nets without wires"]
puts [lindex $figures end]
set repaired {}
if {[violated]} {
  repair_design -slew_margin 0 -verbose
  repair_timing -setup -setup_margin 0 -verbose
  repair_timing -hold -hold_margin 0 -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && $inst ni $new_cells} {
      lappend repaired $inst
    } elseif {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
    }
  }
  legalize [concat $new_cells $repaired]
  global_connect
}
set repair_line "repair: [llength $repaired] cells added or resized"
puts $repair_line
lappend figures $repair_line

# NETS TO ROUTE AGAIN
# The new nets, the nets whose pins changed, every net that the repair left
# without a wire, and the nets with a non-default rule, for the reason given
# in the frozen ECO stage.
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}
set reroute [dict create]
foreach net $signal_nets {
  set name [$net getName]
  if {[dict exists $touched $name] || [string match "${eco_name}_net*" $name]} {
    dict set reroute $name changed
  } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set reroute $name changed
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    dict set reroute $name rule
  }
}

# Wires on M1 to M3 that cross a new or repaired cell, or pass within one
# 36 nm track of its outline, are routed again as well, since they can short
# to the new pins or block access to them. A wire further out leaves the
# cell's pins and their access vias a free track.
set halo [expr {round([dbu 0.036])}]
set areas {}
foreach inst [concat $new_cells $repaired] {
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc near_new_cell {xa ya xb yb} {
  global areas
  set x0 [expr {min($xa, $xb)}]
  set y0 [expr {min($ya, $yb)}]
  set x1 [expr {max($xa, $xb)}]
  set y1 [expr {max($ya, $yb)}]
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
      return 1
    }
  }
  return 0
}

set decoder [odb::dbWireDecoder]
foreach net $signal_nets {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $reroute [$net getName]]} {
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
        if {[near_new_cell {*}$last {*}$point]} {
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

# ROUTING
# The global router skips every net that has a wire, so after the wires of
# the nets to route again are removed, it routes exactly those, and only
# they get guides for the detailed router. Every other wire stays in place.
set counts [dict create changed 0 neighbour 0 rule 0]
foreach net $signal_nets {
  set name [$net getName]
  if {[dict exists $reroute $name]} {
    dict incr counts [dict get $reroute $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set reroute_line [format "rerouting %d nets: %d new or changed, %d near a new cell, %d with a non-default rule" \
  [dict size $reroute] [dict get $counts changed] [dict get $counts neighbour] [dict get $counts rule]]
puts $reroute_line
lappend figures $reroute_line
global_route -congestion_report_file $out/reports/congestion_${eco_name}.rpt
set guided 0
foreach net $signal_nets {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
set expected 0
foreach net $signal_nets {
  if {[dict exists $reroute [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr expected
  }
}
if {$guided != $expected} {
  utl::error FLW 971 "the global route gave guides to $guided nets, not to the $expected nets to route again"
}

set drc_report $out/reports/5_3_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]
if {![file exists $drc_report]} {
  utl::error FLW 966 "detailed_route wrote no DRC report"
}
set reported [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
if {$reported != $violations} {
  utl::error FLW 967 "the router counts $violations DRC violations, its report lists $reported"
}
set routed [design_is_routed -verbose]
lappend figures "detailed route: $violations DRC violations left by the router"

# OUTPUTS
# The finish stage of the frozen flow fills, extracts and streams this
# database. The cell and net lists are the ECO's own record.
write_db $out/5_3_eco.odb
puts "saved $out/5_3_eco.odb"
set report [open $out/reports/${eco_name}_cells.txt w]
foreach inst $new_cells {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $repaired {
  puts $report "repaired [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $report "removed $line"
}
foreach name [lsort [dict keys $reroute]] {
  puts $report "rerouted $name [dict get $reroute $name]"
}
close $report

# TIMING AFTER THE ECO
# OpenRCX rewrites the wires it extracts, so it runs after the database is
# written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_3_eco.spef
}
lappend figures [slack_line "after the ECO, OpenRCX"]
sta::redirect_file_begin $out/reports/${eco_name}_paths.txt
foreach corner {ss ff} {
  foreach delay {max min} {
    puts "\n$corner $delay, through the new cells"
    report_checks -path_delay $delay -scenes $corner -through [get_pins ${eco_name}_cell*/*] \
      -fields {slew cap fanout} -digits 1
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set report [open $out/reports/${eco_name}_figures.txt w]
puts $report [join $figures \n]
close $report
puts [join $figures \n]
if {$violations > 0} {
  utl::error FLW 968 "the ECO route left $violations DRC violations"
}
if {!$routed} {
  utl::error FLW 969 "the ECO route left unrouted nets"
}
if {[violated]} {
  utl::error FLW 970 "timing is violated after the ECO, see $out/reports/${eco_name}_paths.txt"
}
