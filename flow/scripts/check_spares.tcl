set failed 0

proc result {ok name detail} {
  global failed
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}

proc give_up {message} {
  puts [format "%-4s %-22s %s" FAIL "spare check" "cannot run: $message"]
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "setting $name is not set: run through make"
  }
  return $::env($name)
}

proc open_db {file} {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    give_up "$file: $message"
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    give_up "$file holds no design"
  }
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc spares_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g[0-9]+_} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_of {inst} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}

proc kind_of {inst} {
  switch -glob [[$inst getMaster] getName] {
    SDFH* {return flop}
    TIE* {return tie}
    default {return logic}
  }
}

# A few names of a list, with the count of the rest.
proc some {names} {
  set shown [join [lrange $names 0 2] ", "]
  if {[llength $names] > 3} {
    append shown " and [expr {[llength $names] - 3}] more"
  }
  return $shown
}

# SETTINGS
set plan_file [setting SPARE_PLAN_DB]
set judged_file [setting SPARE_DB]
set reach [setting SPARE_REACH]
if {![string is double -strict $reach] || $reach <= 0} {
  give_up "SPARE_REACH is $reach, not a distance in um"
}
set plan [open_db $plan_file]
set block [open_db $judged_file]
set planned [spares_of $plan]
if {![llength $planned]} {
  give_up "$plan_file holds no spare cells"
}

# COUNT BY TYPE
set planned_counts [dict create]
set found_counts [dict create]
set missing {}
set changed {}
set judged {}
foreach inst $planned {
  dict incr planned_counts [cell_of $inst]
  set found [$block findInst [$inst getName]]
  if {$found eq "NULL"} {
    lappend missing [$inst getName]
    continue
  }
  if {[[$found getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend changed "[$inst getName] ([cell_of $inst] -> [cell_of $found])"
  }
  lappend judged [list $inst $found]
}
set unplanned {}
set spares [spares_of $block]
foreach inst $spares {
  dict incr found_counts [cell_of $inst]
  if {[$plan findInst [$inst getName]] eq "NULL"} {
    lappend unplanned [$inst getName]
  }
}
set types {}
foreach cell [lsort [dict keys $planned_counts]] {
  set count [expr {[dict exists $found_counts $cell] ? [dict get $found_counts $cell] : 0}]
  lappend types "$count/[dict get $planned_counts $cell] $cell"
}
set detail "[llength $spares] spares of [llength $planned] planned ([join $types {, }])"
foreach {label names} [list missing $missing "changed master" $changed unplanned $unplanned] {
  if {[llength $names]} {
    append detail ", $label: [some $names]"
  }
}
result [expr {![llength $missing] && ![llength $changed] && ![llength $unplanned]}] "spare count" $detail

# PLACEMENT
set moved {}
set loose {}
foreach pair $judged {
  lassign $pair inst found
  if {[$found getLocation] ne [$inst getLocation] || [$found getOrient] ne [$inst getOrient]} {
    lassign [$found getLocation] x y
    lappend moved [format "%s at (%.3f, %.3f) %s" [$found getName] [um $block $x] [um $block $y] [$found getOrient]]
  }
  if {![$found isFixed]} {
    lappend loose "[$found getName] [$found getPlacementStatus]"
  }
}
set problems {}
if {[llength $moved]} {
  lappend problems "moved: [some $moved]"
}
if {[llength $loose]} {
  lappend problems "not fixed: [some $loose]"
}
result [expr {![llength $problems]}] "spare placement" \
  [expr {[llength $problems] ? [join $problems ", "] : "[llength $judged] spares at their planned location and orientation, FIXED"}]

set wrong_touch {}
foreach inst $spares {
  if {[$inst isDoNotTouch] != ([kind_of $inst] ne "flop")} {
    lappend wrong_touch "[$inst getName] [expr {[$inst isDoNotTouch] ? "dont_touch" : "touchable"}]"
  }
}
result [expr {![llength $wrong_touch]}] "spare dont_touch" \
  [expr {[llength $wrong_touch] ? [some $wrong_touch] : "logic and tie cells dont_touch, flops not"}]

# REACH
# Every row position, every 0.5 um and at each row end, against the centre
# of the nearest group's cells.
set boxes [dict create]
foreach inst $spares {
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  set box [$inst getBBox]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set centres {}
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
if {![llength [$block getRows]]} {
  give_up "$judged_file has no rows"
}
set step [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set worst -1.0
set samples 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set xs {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    lappend xs $x
  }
  lappend xs [$box xMax]
  foreach x $xs {
    set nearest Inf
    foreach {gx gy} $centres {
      set square [expr {($x - $gx) * ($x - $gx) + ($y - $gy) * ($y - $gy)}]
      if {$square < $nearest} {
        set nearest $square
      }
    }
    incr samples
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y]
    }
  }
}
set distance [um $block [expr {sqrt($worst)}]]
result [expr {[dict size $boxes] > 0 && $distance <= $reach}] "spare reach" \
  [format "largest distance %.2f um at (%.2f, %.2f) from %d groups, %d row positions, reach %s um" $distance \
    [um $block [lindex $worst_at 0]] [um $block [lindex $worst_at 1]] [dict size $boxes] $samples $reach]

# CONNECTIONS
# The spare flops' scan pins are judged as the chains stand: tied low before
# stitching, and in a chain after it, which shows as a load on scan_in[0].
proc port_named {net pattern} {
  foreach bterm [$net getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  return [[$inst findITerm A] getNet]
}

proc tied {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]}]
}

# The root port, or a clock buffer or clock gate fed from it.
proc on_clock {net {depth 0}} {
  if {$net eq "NULL" || $depth > 50} {
    return 0
  }
  if {[port_named $net core_clk]} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[is_buffer $inst]} {
    return [on_clock [buffer_input $inst] [expr {$depth + 1}]]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [on_clock [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
  }
  return 0
}

proc on_scan_enable {net {depth 0}} {
  if {$net eq "NULL" || $depth > 50} {
    return 0
  }
  if {[port_named $net scan_en]} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return 0
  }
  return [on_scan_enable [buffer_input [$driver getInst]] [expr {$depth + 1}]]
}

# Another scan flop's QN or a scan_in port, through any run of buffers.
proc from_chain {net self {depth 0}} {
  if {$net eq "NULL" || $depth > 50} {
    return 0
  }
  if {[port_named $net {scan_in\[*\]}]} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
    return [expr {$inst ne $self}]
  }
  if {[is_buffer $inst]} {
    return [from_chain [buffer_input $inst] $self [expr {$depth + 1}]]
  }
  return 0
}

# The count of scan inputs and scan_out ports that a net reaches through
# buffers, or -1 if it reaches anything else.
proc to_chain {net {depth 0}} {
  if {$net eq "NULL"} {
    return 0
  }
  if {$depth > 50} {
    return -1
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      incr sinks
    } elseif {[is_buffer $inst]} {
      set further [to_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$further < 0} {
        return -1
      }
      incr sinks $further
    } else {
      return -1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match {scan_out\[*\]} [$bterm getName]]} {
      return -1
    }
    incr sinks
  }
  return $sinks
}

proc loads_of {net driver} {
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads "port [$bterm getName]"
  }
  return $loads
}

set scan_in [$block findBTerm {scan_in[0]}]
set stitched 0
if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set stitched 1
    }
  }
}

set driven {}
set driving {}
foreach inst $spares {
  set kind [kind_of $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    set where "[$inst getName]/$pin"
    if {[$iterm isInputSignal]} {
      switch -glob $kind/$pin {
        flop/CLK {set ok [on_clock $net]}
        flop/SE {set ok [on_scan_enable $net]}
        flop/SI {set ok [expr {$stitched ? [from_chain $net $inst] : [tied $net]}]}
        default {set ok [tied $net]}
      }
      if {!$ok} {
        lappend driven "$where on $net_name"
      }
      continue
    }
    set loads [loads_of $net $iterm]
    switch $kind {
      logic {set ok [expr {![llength $loads]}]}
      tie {
        set ok 1
        foreach load $loads {
          if {![regexp {^spare_g[0-9]+_} $load]} {
            set ok 0
          }
        }
      }
      flop {
        set sinks [to_chain $net]
        set ok [expr {$stitched ? $sinks > 0 : $sinks == 0 && ![llength $loads]}]
      }
    }
    if {!$ok} {
      lappend driving "$where drives [expr {[llength $loads] ? [some $loads] : "nothing"}]"
    }
  }
}
set stage [expr {$stitched ? "scan chains stitched" : "before scan stitching"}]
result [expr {![llength $driven]}] "spare inputs" \
  [expr {[llength $driven] ? "driven by logic: [some $driven]" : "ties, clock tree, scan enable and scan path only, $stage"}]
result [expr {![llength $driving]}] "spare outputs" \
  [expr {[llength $driving] ? "driving logic: [some $driving]" : "logic unloaded, ties on spares only, flops on the scan path only"}]

puts "[expr {$failed ? "FAILED: $failed checks" : "all checks passed"}]"
exit [expr {$failed ? 1 : 0}]
