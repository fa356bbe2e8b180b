source flow/scripts/common.tcl
load_stage $build/3_5_scan.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# PIN FILE
set positions {}
set file [open $::env(SCAN_PIN_FILE)]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 9} {
    utl::error FLW 1001 "cannot parse pin line: $line"
  }
  lassign $line name direction edge layer x y width height
  if {[string match scan_in* $name] || [string match scan_out* $name]} {
    if {$edge ne "south"} {
      utl::error FLW 1002 "$name is on the $edge edge, expected south"
    }
    dict set positions $name [list $layer $x $width $height]
  }
}
close $file
if {[dict size $positions] != 2 * $chains} {
  utl::error FLW 1003 "[dict size $positions] scan pins in $::env(SCAN_PIN_FILE), expected [expr {2 * $chains}]"
}

# PINS AND PORT BUFFERS
# Each pin is placed at its given position, and the buffer that joins it to
# its chain is moved next to it before legalization.
set die [$block getDieArea]
set core [$block getCoreArea]
dict for {name position} $positions {
  lassign $position layer x width height
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1004 "no port $name"
  }
  set before [[lindex [$bterm getBPins] 0] getBBox]
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus PLACED
  }
  place_pin -pin_name $name -layer $layer -location [list $x [um [$die yMin]]] -pin_size [list $width $height] \
    -force_to_die_boundary
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set placed_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {abs($placed_x - $x) > 0.0005} {
    utl::error FLW 1005 "$name placed at x $placed_x um, not $x um"
  }

  regexp {^(scan_in|scan_out)\[([0-9]+)\]$} $name -> kind chain
  set buffer [$block findInst ${kind}_${chain}_buffer]
  if {$buffer eq "NULL"} {
    utl::error FLW 1006 "no port buffer ${kind}_${chain}_buffer"
  }
  set buffer_x [expr {min(max([dbu $x], [$core xMin]), [$core xMax] - [dbu 1.0])}]
  $buffer setLocation $buffer_x [$core yMin]
  $buffer setPlacementStatus PLACED
  puts [format "%-12s x %.4f um (was %.4f um)" $name $placed_x [um [expr {([$before xMin] + [$before xMax]) / 2}]]]
}

detailed_placement
check_placement -verbose
set ::placement_legal 1
source flow/scripts/checks.tcl
save_stage 3_5_scan
