source flow/scripts/common.tcl
load_stage $build/2_2_macros.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $name"
  }
  return $name
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names [port "$name\[$bit\]"]
  }
  return $names
}

# The centre of the track of a layer nearest to a coordinate, in um.
proc on_track {layer_name coordinate} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [um [lindex $tracks 0]]
  set pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  return [expr {$first + round(($coordinate - $first) / $pitch) * $pitch}]
}

# One pin on a track of its edge's layer, 0.024 um wide and 0.084 um deep.
proc put_pin {name edge along} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    west {
      set layer $::env(IO_PLACER_H)
      set location [list [um [$die xMin]] [on_track $layer $along]]
      set size {0.084 0.024}
    }
    east {
      set layer $::env(IO_PLACER_H)
      set location [list [um [$die xMax]] [on_track $layer $along]]
      set size {0.084 0.024}
    }
    south {
      set layer $::env(IO_PLACER_V)
      set location [list [on_track $layer $along] [um [$die yMin]]]
      set size {0.024 0.084}
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# A group of pins from south to north at one pitch, starting at a coordinate.
proc put_group {names edge start pitch} {
  set along $start
  foreach name $names {
    put_pin $name $edge $along
    set along [expr {$along + $pitch}]
  }
  return [expr {$along - $pitch}]
}

# Bus bits stand six M4 tracks apart, so that a neighbour can route them
# straight on M4 with a free track pair between any two.
set pitch 0.288

# SPECTRUM PORTS
# Both spectrum groups share the west edge of the band under the macro row,
# where the port registers and the power/log lanes are placed. The ref group
# is south, next to its power/log lanes, and the obs group north of it. Each
# group starts with its controls and runs up through its data bits, so that
# lane 0's bins ([31:0]) lie south of lane 1's.
set macro_bottom [um [$die yMax]]
set report_bottom [um [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [um [[$inst getBBox] yMin]]
    set macro_bottom [expr {min($macro_bottom, $bottom)}]
    if {[string match u_report/* [$inst getName]]} {
      set report_bottom $bottom
    }
  }
}
set ref_group [concat [port ref_tready] [port ref_tvalid] [port ref_tlast] [bus ref_tdata 64]]
set obs_group [concat [port obs_tready] [port obs_tvalid] [port obs_tlast] [port obs_tuser] [bus obs_tdata 64]]
set group_gap [expr {10 * $pitch}]
set span [expr {([llength $ref_group] + [llength $obs_group] - 2) * $pitch + $group_gap}]
set band_centre [expr {([um [$core yMin]] + $macro_bottom) / 2.0}]
set last [put_group $ref_group west [expr {$band_centre - $span / 2.0}] $pitch]
put_group $obs_group west [expr {$last + $group_gap}] $pitch

# REPORT PORT
# The report group ends 2.16 um below the peak-list macro, beside the output
# register and the report stage, with its controls at the south end.
set rpt_group [concat [port rpt_tready] [port rpt_tvalid] [port rpt_tlast] [port rpt_tuser] [bus rpt_tdata 64]]
set start [expr {$report_bottom - 2.16 - ([llength $rpt_group] - 1) * $pitch}]
put_group $rpt_group east $start $pitch

# CLOCK, RESET AND SCAN
# The clock pin is 0.192 um deep on the M5 track nearest the middle of the
# south edge, with rst_n and scan_en 0.96 um to either side.
set centre [on_track $::env(IO_PLACER_V) [expr {[um [$die xMax]] / 2.0}]]
place_pin -pin_name [port core_clk] -layer $::env(IO_PLACER_V) -location [list $centre [um [$die yMin]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
put_pin [port rst_n] south [expr {$centre - 0.96}]
put_pin [port scan_en] south [expr {$centre + 0.96}]

# Each scan pair starts in the middle of its eighth of the south edge, in
# chain order from west to east. Scan stitching moves each pin to the end of
# its chain once the flops are placed.
set eighth [expr {[um [$die dx]] / 8.0}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set middle [expr {($chain + 0.5) * $eighth}]
  put_pin [port "scan_in\[$chain\]"] south [expr {$middle - 0.96}]
  put_pin [port "scan_out\[$chain\]"] south [expr {$middle + 0.96}]
}

# Every signal pin is placed by now. Any left over is an error.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 921 "port [$bterm getName] has no pin"
  }
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus "FIRM"
  }
}

save_stage 2_3_pins
