source flow/scripts/common.tcl
load_stage $build/2_4_pdn.odb
set block [ord::get_db_block]
file mkdir $build/reports

foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    utl::error FLW 1040 "the floorplan already holds spare cells ([$inst getName])"
  }
}

# SPARE GROUP
# Each group fills two neighbouring rows, laid out west to east. The tie
# cell stands between the flops, which take two of its loads each.
set flavour [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set group_rows {
  {sdfh_1 SDFHx1 tie_lo TIELOx1 sdfh_2 SDFHx1}
  {nand2_1 NAND2x1 nand2_2 NAND2x1 nor2_1 NOR2x1 nor2_2 NOR2x1 inv_1 INVx1 inv_2 INVx1 buf_1 BUFx2
   aoi21_1 AOI21x1 oai21_1 OAI21x1 ao22_1 AO22x1}
}
set group_width 0
set group_size 0
foreach cells $group_rows {
  set width 0
  foreach {tag cell} $cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 1041 "no master ${cell}_ASAP7_75t_$flavour"
    }
    dict set masters $tag $master
    incr width [$master getWidth]
    incr group_size
  }
  set group_width [expr {max($group_width, $width)}]
}

# ROWS
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

proc row_bin {y} {
  global core row_height
  return [expr {($y - [$core yMin]) / $row_height}]
}

# KEEP-OUTS
# tapcell does not work around fixed cells: a tap that falls on one is left
# out, and an endcap is put over it (8 fixed cells on the release floorplan
# cost 4 taps and overlapped 4 endcaps). The taps and endcaps are therefore
# inserted here as place.tcl inserts them, with the same settings, their
# boxes are kept out of the groups, and they are removed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set tap TAPCELL_ASAP7_75t_$flavour
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set keepouts {}
set trial {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend trial $inst
  }
}
foreach inst $trial {
  odb::dbInst_destroy $inst
}
if {[llength [$block getRows]] != [llength $rows]} {
  utl::error FLW 1042 "tapcell changed the rows, so its trial run cannot be undone"
}
puts "keep-outs: [llength $trial] taps and endcaps of a trial tapcell run, removed again"

set halo [dbu $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Taken spans by row
set bins [dict create]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  for {set bin [row_bin $y0]} {$bin <= [row_bin [expr {$y1 - 1}]]} {incr bin} {
    dict lappend bins $bin $keepout
  }
}
set taken {}
foreach row $rows {
  lassign $row rx0 ry0 rx1 ry1
  set spans {}
  if {[dict exists $bins [row_bin $ry0]]} {
    foreach keepout [dict get $bins [row_bin $ry0]] {
      lassign $keepout x0 y0 x1 y1
      if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
        lappend spans [list $x0 $x1]
      }
    }
  }
  lappend taken $spans
}

# ROW PAIRS
# A group stands on a row and the row above it, where both share the sites.
set rows_by_bottom [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  dict lappend rows_by_bottom [lindex $rows $index 1] $index
}
set pairs {}
for {set lower 0} {$lower < [llength $rows]} {incr lower} {
  lassign [lindex $rows $lower] x0 y0 x1 y1
  if {![dict exists $rows_by_bottom $y1]} {
    continue
  }
  foreach upper [dict get $rows_by_bottom $y1] {
    lassign [lindex $rows $upper] ux0 uy0 ux1 uy1
    set lo [expr {max($x0, $ux0)}]
    set hi [expr {min($x1, $ux1)}]
    if {$hi - $lo >= $group_width && ($ux0 - $x0) % $site_width == 0} {
      lappend pairs [list $lower $upper $y1 $lo $hi $x0]
    }
  }
}

# Free spans of a row pair
proc free_spans {pair} {
  global taken group_width
  lassign $pair lower upper y lo hi
  set used [lsort -integer -index 0 [concat [lindex $taken $lower] [lindex $taken $upper]]]
  set spans {}
  set start $lo
  foreach span $used {
    lassign $span x0 x1
    if {$x0 - $start >= $group_width} {
      lappend spans [list $start [expr {min($x0, $hi)}]]
    }
    set start [expr {max($start, $x1)}]
    if {$start >= $hi} {
      break
    }
  }
  if {$hi - $start >= $group_width} {
    lappend spans [list $start $hi]
  }
  return $spans
}

# The free site nearest to a wanted group centre. Equal distances go to the
# lower, then the western spot, so that the result does not depend on the
# order of the rows.
proc nearest_spot {x y} {
  global pairs group_width site_width
  set best {}
  set index -1
  foreach pair $pairs {
    incr index
    lassign $pair lower upper pair_y lo hi origin
    set dy [expr {abs($pair_y - $y)}]
    if {[llength $best] && $dy > [lindex $best 0]} {
      continue
    }
    foreach span [free_spans $pair] {
      lassign $span start end
      set left [expr {min(max($x - $group_width / 2.0, $start), $end - $group_width)}]
      set left [expr {$origin + round(($left - $origin) / double($site_width)) * $site_width}]
      if {$left < $start} {
        incr left $site_width
      }
      if {$left + $group_width > $end} {
        incr left -$site_width
      }
      if {$left < $start} {
        continue
      }
      set distance [expr {hypot($left + $group_width / 2.0 - $x, $dy)}]
      set spot [list $distance $pair_y $left $index]
      if {![llength $best] || $distance < [lindex $best 0]
          || ($distance == [lindex $best 0] && ($pair_y < [lindex $best 1]
          || ($pair_y == [lindex $best 1] && $left < [lindex $best 2])))} {
        set best $spot
      }
    }
  }
  return $best
}

set groups {}
proc take_spot {x y} {
  global groups pairs taken group_width
  set spot [nearest_spot $x $y]
  if {![llength $spot]} {
    utl::error FLW 1043 "no free row pair for a spare group"
  }
  lassign $spot distance pair_y left index
  lassign [lindex $pairs $index] lower upper
  foreach row [list $lower $upper] {
    lset taken $row [concat [lindex $taken $row] [list [list $left [expr {$left + $group_width}]]]]
  }
  lappend groups [list $lower $upper $left $pair_y]
}

# LATTICE
# The core is divided into near-square cells no wider than the reach times
# root 2, one group per cell at the centroid of the cell's rows. Cells with
# less than a tenth of their area in rows get no group. The cells shrink
# until the groups hold the SPARE_SHARE percentage of the standard cells.
set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
set wanted [expr {int(ceil($::env(SPARE_SHARE) / 100.0 * $cell_count / $group_size))}]
set reach [dbu $::env(SPARE_REACH)]
set core_width [$core dx]
set core_height [$core dy]
set pitch [expr {$reach * sqrt(2.0)}]
while {1} {
  set columns [expr {int(ceil($core_width / $pitch))}]
  set bands [expr {int(ceil($core_height / $pitch))}]
  set cell_width [expr {double($core_width) / $columns}]
  set cell_height [expr {double($core_height) / $bands}]
  set targets {}
  for {set band 0} {$band < $bands} {incr band} {
    set cy0 [expr {[$core yMin] + $band * $cell_height}]
    set cy1 [expr {$cy0 + $cell_height}]
    for {set column 0} {$column < $columns} {incr column} {
      set cx0 [expr {[$core xMin] + $column * $cell_width}]
      set cx1 [expr {$cx0 + $cell_width}]
      set area 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach row $rows {
        lassign $row x0 y0 x1 y1
        set width [expr {min($x1, $cx1) - max($x0, $cx0)}]
        set height [expr {min($y1, $cy1) - max($y0, $cy0)}]
        if {$width > 0 && $height > 0} {
          set piece [expr {$width * $height}]
          set area [expr {$area + $piece}]
          set sum_x [expr {$sum_x + $piece * (max($x0, $cx0) + $width / 2.0)}]
          set sum_y [expr {$sum_y + $piece * (max($y0, $cy0) + $height / 2.0)}]
        }
      }
      if {$area >= 0.1 * $cell_width * $cell_height} {
        lappend targets [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
      }
    }
  }
  if {[llength $targets] >= $wanted} {
    break
  }
  set pitch [expr {$pitch * 0.98}]
}
puts [format "lattice: %d x %d cells of %.2f x %.2f um, %d groups (%d wanted)" $columns $bands \
  [um [expr {round($cell_width)}]] [um [expr {round($cell_height)}]] [llength $targets] $wanted]

# RELAXATION
# Where a cell edge runs down a macro channel, two groups came to stand side
# by side in the channel. Each target moves to the centroid of the row
# positions nearest to it, on every fourth row every 1 um, ten times over,
# which spreads the groups evenly over the rows.
set coarse {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {[row_bin $y0] % 4 == 0} {
    for {set x $x0} {$x < $x1} {incr x [dbu 1.0]} {
      lappend coarse $x [expr {($y0 + $y1) / 2}]
    }
  }
}
for {set pass 0} {$pass < 10} {incr pass} {
  set sums [lrepeat [llength $targets] {0 0.0 0.0}]
  foreach {x y} $coarse {
    set best Inf
    set index 0
    foreach target $targets {
      lassign $target tx ty
      set square [expr {($x - $tx) * ($x - $tx) + ($y - $ty) * ($y - $ty)}]
      if {$square < $best} {
        set best $square
        set best_index $index
      }
      incr index
    }
    lassign [lindex $sums $best_index] count sum_x sum_y
    lset sums $best_index [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  set targets [lmap target $targets sum $sums {
    lassign $sum count sum_x sum_y
    expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $target}
  }]
}
foreach target $targets {
  take_spot {*}$target
}

# REACH
# Row positions every 0.5 um, each with the square of its distance to the
# nearest group. While one is farther than the reach, a group is added at
# the farthest.
set samples {}
set step [dbu 0.5]
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x < $x1} {incr x $step} {
    lappend samples $x $y
  }
  lappend samples $x1 $y
}

proc group_centre {group} {
  global group_width
  lassign $group lower upper left y
  return [list [expr {$left + $group_width / 2.0}] $y]
}

set nearest [lrepeat [expr {[llength $samples] / 2}] Inf]
proc update_nearest {group} {
  global samples nearest
  lassign [group_centre $group] gx gy
  set index 0
  foreach {x y} $samples {
    set square [expr {($x - $gx) * ($x - $gx) + ($y - $gy) * ($y - $gy)}]
    if {$square < [lindex $nearest $index]} {
      lset nearest $index $square
    }
    incr index
  }
}

proc farthest {} {
  global nearest
  set worst -1.0
  set worst_index 0
  set index 0
  foreach square $nearest {
    if {$square > $worst} {
      set worst $square
      set worst_index $index
    }
    incr index
  }
  return [list [expr {sqrt($worst)}] $worst_index]
}

foreach group $groups {
  update_nearest $group
}
set added 0
lassign [farthest] distance index
while {$distance > $reach} {
  if {[incr added] > $wanted} {
    utl::error FLW 1044 [format "spare groups cannot reach (%.2f, %.2f) um" \
      [um [lindex $samples [expr {2 * $index}]]] [um [lindex $samples [expr {2 * $index + 1}]]]]
  }
  take_spot [lindex $samples [expr {2 * $index}]] [lindex $samples [expr {2 * $index + 1}]]
  update_nearest [lindex $groups end]
  lassign [farthest] distance index
}
set worst_x [um [lindex $samples [expr {2 * $index}]]]
set worst_y [um [lindex $samples [expr {2 * $index + 1}]]]
puts [format "reach: %d groups added, largest distance %.2f um at (%.2f, %.2f)" $added [um [expr {round($distance)}]] $worst_x $worst_y]

# CELLS
# Combinational spares and the tie cell are dont_touch, so that repair and
# buffering leave them alone. The flops are not, because the clock tree
# builder stops on a dont_touch sink (ODB-0370), and scan stitching rewires
# their SI and QN like any other scan flop's. Each flop's QN gets a net of
# its own, which the stitching takes on to the next flop's SI.
set clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set counts [dict create]
set untouchable {}
set report [open $build/reports/spare_cells.txt w]
puts $report [format "%-10s %10s %10s  %s" group "x (um)" "y (um)" rows]
set row_names [lmap row [$block getRows] {$row getName}]
set number 0
foreach group $groups {
  lassign $group lower upper left y
  set prefix [format spare_g%02d [incr number]]
  # The tie net must not share the tie cell's name, because nets and cells
  # share one name space in the Verilog netlist.
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo_net]
  foreach row [list $lower $upper] cells $group_rows {
    set x $left
    set orient [lindex $rows $row 4]
    set bottom [lindex $rows $row 1]
    foreach {tag cell} $cells {
      set master [dict get $masters $tag]
      set inst [odb::dbInst_create $block $master ${prefix}_$tag]
      $inst setOrient $orient
      $inst setLocation $x $bottom
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      dict incr counts [$master getName]
      if {[string match SDFH* $cell]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SI] connect $tie_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${tag}_qn]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {[$iterm isOutputSignal] && [string match TIE* $cell]} {
          $iterm connect $tie_net
        }
      }
      lappend untouchable $inst
    }
  }
  puts $report [format "%-10s %10.3f %10.3f  %s" $prefix [um $left] [um [lindex $rows $lower 1]] \
    "[lindex $row_names $lower] [lindex $row_names $upper]"]
}

# global_connect skips dont_touch cells (ODB-0383), so the supplies are
# connected first.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# SUMMARY
set total [tcl::mathop::+ {*}[dict values $counts]]
set lines [list [format "spare cells: %d groups, %d cells, %.2f%% of %d cells" [llength $groups] $total \
  [expr {100.0 * $total / $cell_count}] $cell_count]]
foreach master [lsort [dict keys $counts]] {
  lappend lines [format "  %-22s %4d" $master [dict get $counts $master]]
}
lappend lines [format "largest distance from a row position to a group: %.2f um at (%.2f, %.2f), reach %s um" \
  [um [expr {round($distance)}]] $worst_x $worst_y $::env(SPARE_REACH)]
puts $report ""
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

save_stage 2_4_pdn
