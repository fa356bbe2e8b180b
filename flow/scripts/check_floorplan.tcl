set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/2_1_floorplan.odb"}]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/3_5_scan.odb"}]
set failed 0

proc result {ok name detail} {
  global failed
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not set: run through make"
  }
  return $::env($name)
}

# A target of the floorplan: a list of numbers from the environment, or the
# releases' value when it is not set.
proc target {name default count} {
  set value $default
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set value $::env($name)
  }
  if {[llength $value] != $count} {
    error "target $name is \"$value\", expected $count numbers"
  }
  foreach number $value {
    if {![string is double -strict $number]} {
      error "target $name is \"$value\", expected $count numbers"
    }
  }
  return $value
}

proc same_box {first second} {
  if {[llength $first] != 4 || [llength $second] != 4} {
    return 0
  }
  foreach a $first b $second {
    if {![string is double -strict $a] || ![string is double -strict $b] || abs($a - $b) > 0.0005} {
      return 0
    }
  }
  return 1
}

proc open_db {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$file holds no design"
  }
  return $db
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# SETTINGS
set layers [list [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER]]
result [expr {$layers eq {M1 M7}}] "routing layers" "settings give [join $layers ..], plan M1..M7"
set plan_die [target PLAN_DIE_AREA "0 0 206.55 138.24" 4]
set plan_core [target PLAN_CORE_AREA "2.16 2.16 204.39 136.08" 4]
result [expr {[same_box [setting DIE_AREA] $plan_die] && [same_box [setting CORE_AREA] $plan_core]}] \
  "outline settings" "die [setting DIE_AREA], core [setting CORE_AREA]"
result [expr {[setting SCAN_CHAINS] == 8}] "scan settings" "[setting SCAN_CHAINS] chains"

# FLOORPLAN
set db [open_db $floorplan_file]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}
set core_width [um $block [$core dx]]
set core_height [um $block [$core dy]]
set die [$block getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  format %.3f [um $block $value]
}]
set planned [lmap value [concat $plan_die $plan_core] {format %.3f $value}]
lassign $plan_die die_x0 die_y0 die_x1 die_y1
lassign $plan_core core_x0 core_y0 core_x1 core_y1
result [expr {$outline eq $planned}] "frozen outline" \
  [format "die %.3f x %.3f um, core %.3f x %.3f um, frozen %g x %g and %g x %g" \
    [um $block [$die dx]] [um $block [$die dy]] $core_width $core_height \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
set plan_utilization [target PLAN_UTILIZATION 54 1]
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
result [expr {abs($utilization - $plan_utilization) <= 1.0}] "utilization" \
  [format "%.2f%% of the core at the floorplan, target %g +- 1" $utilization $plan_utilization]
set plan_aspect [target PLAN_ASPECT 1.5 1]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $plan_aspect) <= 0.02}] "aspect ratio" \
  [format "%.4f (core %.3f x %.3f um), target %g +- 0.02" $aspect $core_width $core_height $plan_aspect]

# PLACED DATABASE
set db [open_db $placed_file]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# Macro order and orientation, west to east. The row is flush with the
# north edge, and the peak list with the east edge at the corner that
# MACRO_ARRANGEMENT names.
set plan {
  *u_avg_obs*u_sram_even* MY *u_avg_obs*u_sram_odd* R0
  *u_avg_ref*u_sram_even* MY *u_avg_ref*u_sram_odd* R0
  *u_mask*u_sram_even* MY *u_mask*u_sram_odd* R0
  *u_report*u_sram* R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
set found {}
foreach inst $macros {
  lappend found "[$inst getName] [$inst getOrient]"
}
set order_ok [expr {[llength $macros] == [llength $plan] / 2}]
foreach inst $macros {pattern orient} $plan {
  if {$inst eq "" || ![string match $pattern [$inst getName]] || [$inst getOrient] ne $orient} {
    set order_ok 0
  }
}
result $order_ok "macro order" [join $found ", "]

set flush_ok 1
foreach inst [lrange $macros 0 end-1] {
  if {[[$inst getBBox] yMax] != [$core yMax]} {
    set flush_ok 0
  }
}
set last [lindex $macros end]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] ? $::env(MACRO_ARRANGEMENT) : "north_row"}]
switch $arrangement {
  north_row {
    set corner_edge yMax
    set flush_detail "north edge for all, east edge for the peak list"
  }
  south_east {
    set corner_edge yMin
    set flush_detail "north edge for the row, south and east edges for the peak list"
  }
  default {
    error "unknown macro arrangement $arrangement"
  }
}
if {$last eq "" || [[$last getBBox] $corner_edge] != [$core $corner_edge]
    || [$core xMax] - [[$last getBBox] xMax] >= $site_width} {
  set flush_ok 0
}
result $flush_ok "macros flush" $flush_detail

# Only a derivative sets a west margin. The releases' row starts at the west
# edge of the core, and their report has no line for it.
set plan_margin [target PLAN_WEST_MARGIN 0 1]
if {$plan_margin > 0} {
  set first [lindex $macros 0]
  set margin [expr {$first eq "" ? -1.0 : [um $block [expr {[[$first getBBox] xMin] - [$core xMin]}]]}]
  result [expr {$margin >= $plan_margin}] "west margin" \
    [format "%.2f um free between the west edge of the core and the row, target at least %g" $margin $plan_margin]
}

set channels {}
foreach {even odd} [lrange $macros 0 5] {
  if {$odd ne ""} {
    lappend channels [format %.2f [um $block [expr {[[$odd getBBox] xMin] - [[$even getBBox] xMax]}]]]
  }
}
lassign [target PLAN_CHANNEL "16 20" 2] channel_min channel_max
set channel_ok [expr {[llength $channels] == 3}]
foreach channel $channels {
  if {$channel < $channel_min || $channel > $channel_max} {
    set channel_ok 0
  }
}
result $channel_ok "pin channels" \
  "[join $channels {, }] um between facing pin edges, plan about [format %g [expr {($channel_min + $channel_max) / 2.0}]]"

# Keep-outs: no row within the halo of a macro, and a blockage on each seam
# where two macros stand back to back.
set halo [expr {round([setting MACRO_HALO] * [$block getDbUnitsPerMicron])}]
set keepout_ok [expr {$halo > 0}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax]
        && [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      set keepout_ok 0
    }
  }
}
set seams 0
foreach {even odd} [lrange $macros 1 4] {
  set left [[$even getBBox] xMax]
  set right [[$odd getBBox] xMin]
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] <= $left && [$bbox xMax] >= $right} {
      incr seams
      break
    }
  }
}
result [expr {$keepout_ok && $seams == 2}] "keep-outs" "halo [setting MACRO_HALO] um free of rows, $seams of 2 seams blocked"

# Pins by edge, none above M7.
set top_level [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set sides_ok 1
set layers_ok 1
set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set side ""
  switch -glob $name {
    obs_* - ref_* {set side west}
    rpt_* {set side east}
    core_clk - rst_n - scan_* {set side south}
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    set sides_ok 0
    lappend misplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        set layers_ok 0
      }
      set on_side [switch $side {
        west {expr {[$box xMin] == [$die xMin]}}
        east {expr {[$box xMax] == [$die xMax]}}
        south {expr {[$box yMin] == [$die yMin]}}
      }]
      if {!$on_side} {
        set sides_ok 0
        lappend misplaced $name
      }
    }
  }
}
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_offset [um $block [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
result [expr {$sides_ok && $clock_offset < 2.0}] "pin sides" \
  [format "%d signal ports, clock %.2f um from the centre of the south edge%s" $signal_ports $clock_offset \
    [expr {[llength $misplaced] ? ", misplaced: [lrange [lsort -unique $misplaced] 0 5]" : ""}]]
result $layers_ok "pin layers" "every signal pin on [setting MAX_ROUTING_LAYER] or below"

# Scan chains, traced from each scan_in through the database.
proc next_stage {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next [list flop $inst]
    } elseif {[string match BUF* $master]} {
      lappend next [list buffer $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend next [list port $bterm]
    }
  }
  return $next
}

# The net after a run of buffers that reaches a scan input or an output
# port. Hold repair puts runs of buffers on the chains of a routed block.
proc past_buffers {net {depth 0}} {
  set steps [next_stage $net]
  if {[llength [lsearch -all -inline -index 0 $steps flop]] || [llength [lsearch -all -inline -index 0 $steps port]]} {
    return $net
  }
  if {$depth < 50} {
    foreach buffer [lsearch -all -inline -index 0 $steps buffer] {
      set found [past_buffers [[[lindex $buffer 1] findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

set lengths {}
set chained 0
set chains [setting SCAN_CHAINS]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= 100000} {
    set steps [next_stage $net]
    set flops [lsearch -all -inline -index 0 $steps flop]
    set ports [lsearch -all -inline -index 0 $steps port]
    set buffers [lsearch -all -inline -index 0 $steps buffer]
    if {[llength $flops] == 1} {
      incr length
      set net [[[lindex $flops 0 1] findITerm QN] getNet]
    } elseif {[llength $ports]} {
      set end [[lindex $ports 0 1] getName]
      break
    } elseif {[llength $buffers] && ![llength $flops]} {
      set net "NULL"
      foreach buffer $buffers {
        set found [past_buffers [[[lindex $buffer 1] findITerm Y] getNet]]
        if {$found ne "NULL"} {
          set net $found
          break
        }
      }
    } else {
      break
    }
  }
  set ok [expr {$end eq "scan_out\[$chain\]"}]
  lappend lengths [expr {$ok ? $length : -1}]
  incr chained $length
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set valid [expr {[lsearch $lengths -1] < 0 && [llength $lengths] == 8}]
set spread [expr {$valid ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result [expr {$valid && $spread <= 2 && $chained == $flop_count}] "scan chains" \
  "lengths [join $lengths { }] (spread $spread), $chained of $flop_count scan flops chained"

puts "[expr {$failed ? "FAILED: $failed checks" : "all checks passed"}]"
exit [expr {$failed ? 1 : 0}]
