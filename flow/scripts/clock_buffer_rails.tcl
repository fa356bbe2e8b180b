source flow/scripts/common.tcl
load_stage $build/4_2_cts_repaired.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set reach [dbu $::env(CLOCK_BUFFER_RAIL_REACH)]

# RAIL STACKS
# The x of every via that leaves a supply rail (M1 or M2) for the straps,
# by the rail's y.
set stacks [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ni {M1 M2}} {
        continue
      }
      dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {![dict size $stacks]} {
  utl::error FLW 1010 "no rail stacks found on VDD or VSS"
}

proc row_of {inst} {
  set box [$inst getBBox]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      return $row_box
    }
  }
  utl::error FLW 1011 "[$inst getName] stands on no row"
}

# CLOCK BUFFERS
# A tree buffer draws about 35 uA, and the rails are thin. Where a rail is
# fed between two stacks, no point lies more than half the strap pitch
# (5.4 um) from one, but where a macro cuts the row a rail can end far from
# its only stack (VDD dropped 3.14% in run r21 under two tree buffers 9.5 um
# from the only VDD stack of the u_mask channel). A buffer whose VDD or VSS
# rail has no stack within CLOCK_BUFFER_RAIL_REACH is moved along its row
# toward that stack, and legalized with the rest.
set moved 0
set checked 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  incr checked
  set box [$inst getBBox]
  set row [row_of $inst]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set worst ""
  foreach rail [list [$box yMin] [$box yMax]] {
    set nearest ""
    if {[dict exists $stacks $rail]} {
      foreach x [dict get $stacks $rail] {
        if {$x < [$row xMin] || $x > [$row xMax]} {
          continue
        }
        set distance [expr {$x - $centre}]
        if {$nearest eq "" || abs($distance) < abs($nearest)} {
          set nearest $distance
        }
      }
    }
    if {$nearest eq ""} {
      puts "[$inst getName]: no stack on its rail at y [um $rail] inside its row"
    } elseif {$worst eq "" || abs($nearest) > abs($worst)} {
      set worst $nearest
    }
  }
  if {$worst eq "" || abs($worst) <= $reach} {
    continue
  }
  set best $worst
  set shift [expr {$best > 0 ? $best - $reach : $best + $reach}]
  $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin]
  $inst setPlacementStatus PLACED
  incr moved
  puts [format "%s moved %.2f um along its row, %.2f um from the nearest stack before" [$inst getName] \
    [um $shift] [um [expr {abs($best)}]]]
}
puts "clock buffers: $checked checked, $moved moved to within $::env(CLOCK_BUFFER_RAIL_REACH) um of a rail stack"

detailed_placement
check_placement -verbose
global_connect
save_stage 4_2_cts_repaired
