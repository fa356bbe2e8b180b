source flow/scripts/common.tcl
load_stage $build/2_2_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1020 "no port $name"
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

proc put_group {names edge start pitch} {
  set along $start
  foreach name $names {
    put_pin $name $edge $along
    set along [expr {$along + $pitch}]
  }
  return [expr {$along - $pitch}]
}

# Release 1.0.1's pitch and group gap: bus bits six M4 tracks apart.
set pitch 0.288
set group_gap [expr {10 * $pitch}]

# SPECTRUM PORTS
# Release 1.0.1's column on the west edge: the ref group to the south and
# the obs group north of it, each from its controls up through its data
# bits. The column is centred on the band under the macro row where it fits.
# Here it is taller than the band, so it starts one row above the core's
# south edge and its top faces the free rows west of the row.
set macro_bottom [um [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match u_report/* [$inst getName]]} {
    set macro_bottom [expr {min($macro_bottom, [um [[$inst getBBox] yMin]])}]
  }
}
set ref_group [concat [port ref_tready] [port ref_tvalid] [port ref_tlast] [bus ref_tdata 64]]
set obs_group [concat [port obs_tready] [port obs_tvalid] [port obs_tlast] [port obs_tuser] [bus obs_tdata 64]]
set span [expr {([llength $ref_group] + [llength $obs_group] - 2) * $pitch + $group_gap}]
set band_centre [expr {([um [$core yMin]] + $macro_bottom) / 2.0}]
set start [expr {max($band_centre - $span / 2.0, [um [$core yMin]] + 0.27)}]
set last [put_group $ref_group west $start $pitch]
set column_top [put_group $obs_group west [expr {$last + $group_gap}] $pitch]
puts [format "west column %.3f to %.3f um, band under the row %.3f to %.3f um" $start $column_top \
  [um [$core yMin]] $macro_bottom]

# REPORT PORT
# The report group stands 2.16 um from the peak-list macro on the side that
# faces the free rows: below it at the north-east corner, above it at the
# south-east corner. Its controls are at the south end.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_report/* [$inst getName]]} {
    set report_box [$inst getBBox]
  }
}
set rpt_group [concat [port rpt_tready] [port rpt_tvalid] [port rpt_tlast] [port rpt_tuser] [bus rpt_tdata 64]]
set rpt_span [expr {([llength $rpt_group] - 1) * $pitch}]
if {[$report_box yMax] == [$core yMax]} {
  set start [expr {[um [$report_box yMin]] - 2.16 - $rpt_span}]
} else {
  set start [expr {[um [$report_box yMax]] + 2.16}]
}
put_group $rpt_group east $start $pitch

# CLOCK, RESET AND SCAN ENABLE
# As in release 1.0.1: the clock pin 0.192 um deep on the M5 track nearest
# the middle of the south edge, with rst_n and scan_en 0.96 um to either side.
set centre [on_track $::env(IO_PLACER_V) [expr {[um [$die xMax]] / 2.0}]]
place_pin -pin_name [port core_clk] -layer $::env(IO_PLACER_V) -location [list $centre [um [$die yMin]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
put_pin [port rst_n] south [expr {$centre - 0.96}]
put_pin [port scan_en] south [expr {$centre + 0.96}]

# SCAN PINS
# Release 1.0.1's positions, scaled to the narrower south edge and put on
# M5 tracks, so that the south edge keeps that release's order. The pins
# are written to the derivative's scan pin file, where the detail placement
# stage puts them back once stitching has moved them to the chain ends.
set scale [expr {[um [$die dx]] / 206.55}]
set taken [list [expr {$centre - 0.96}] $centre [expr {$centre + 0.96}]]
set scan_pins {}
set file [open $::env(RELEASE_PIN_FILE)]
foreach line [split [read $file] \n] {
  if {[regexp {^(scan_(in|out)\[[0-9]+\])\s} $line -> name]} {
    lassign $line name direction edge layer x
    lappend scan_pins [list $name $direction $layer $x]
  }
}
close $file
if {[llength $scan_pins] != 2 * $::env(SCAN_CHAINS)} {
  utl::error FLW 1021 "[llength $scan_pins] scan pins in $::env(RELEASE_PIN_FILE)"
}
set pin_file [open $build/reports/scan_pins.txt w]
puts $pin_file "# Written by pins_compact.tcl: release 1.0.1's scan pins scaled to the derivative's south edge."
puts $pin_file "# port direction edge layer x y width height index (um)"
foreach pin [lsort -real -index 3 $scan_pins] {
  lassign $pin name direction layer x
  set x [on_track $::env(IO_PLACER_V) [expr {$x * $scale}]]
  foreach other $taken {
    if {abs($x - $other) < 0.48} {
      utl::error FLW 1022 "$name at x $x um lies within 0.48 um of another south pin"
    }
  }
  lappend taken $x
  put_pin [port $name] south $x
  puts $pin_file [format "%-14s %-6s south %-5s %9.4f %9.4f  0.024  0.084 %3d" $name $direction $layer $x 0.042 \
    [expr {[llength $taken] - 4}]]
}
close $pin_file

# Every signal pin is placed by now. Any left over is an error.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 1023 "port [$bterm getName] has no pin"
  }
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus "FIRM"
  }
}

save_stage 2_3_pins
