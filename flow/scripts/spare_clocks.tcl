source flow/scripts/common.tcl
load_stage $build/3_5_scan.odb $::env(SDC_FILE)
set block [ord::get_db_block]

# SPARE FLOP CLOCKS
# Every other register of the block sits behind a clock gate. With the spare
# flops on the root net, the tree builder built a second tree for them, whose
# buffers stood with the main tree's at the east row end of the mask channel
# (VSS drop estimated at 3.50%, run r25). Each spare flop is therefore moved
# to the gated clock of the nearest clock gate, which the clock-tree stage
# then clones with its other flops as for any gate.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list [$inst getName] $inst {*}[centre $inst]]
  }
}
if {![llength $gates]} {
  utl::error FLW 1060 "no clock gate in the design"
}
set gates [lsort -index 0 $gates]

set moved 0
set root [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g[0-9]+_sdfh_[0-9]+$} [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne $root} {
    utl::error FLW 1061 "[$inst getName] is not clocked from the root net"
  }
  lassign [centre $inst] x y
  set best ""
  foreach gate $gates {
    lassign $gate name gate_inst gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $gate_inst
      set best_distance $distance
    }
  }
  $clock disconnect
  $clock connect [[$best findITerm GCLK] getNet]
  puts [format "%-22s clocked by %s, %.1f um away" [$inst getName] [$best getName] [um $best_distance]]
  incr moved
}
if {!$moved} {
  utl::error FLW 1062 "no spare flop found"
}
puts "spare flops on gated clocks: $moved"

save_stage 3_5_scan
