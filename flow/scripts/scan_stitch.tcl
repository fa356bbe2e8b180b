# Sourced by place_detail.tcl on a legal placement.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The driver of a net, seen through buffers and inverters.
proc source_of {net} {
  for {set hops 0} {$hops < 8 && $net ne "NULL"} {incr hops} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return logic
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
        break
      }
    }
  }
  return logic
}

# SCAN FLOPS
# A flop that samples a port directly can be the first stage of a
# synchronizer, so no chain ends on one.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
    if {[source_of [[$inst findITerm D] getNet]] eq "port"} {
      dict set first_stages $inst 1
    }
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 950 "only $total scan flops for $chains chains"
}
puts "scan flops: $total, of which [dict size $first_stages] sample a port"

# ORDER BY LOCATION
# Strips of equal count from west to east, one chain each. Inside a strip the
# chain runs north on its west half and back south on its east half, so that
# both ends lie near the scan pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set chain_insts [lmap flop [concat $west $east] {lindex $flop 0}]
  for {set end [expr {[llength $chain_insts] - 1}]} {[dict exists $first_stages [lindex $chain_insts $end]]} {incr end -1} {}
  if {$end < 0} {
    utl::error FLW 951 "chain $chain has only port-sampling flops"
  }
  set chain_insts [concat [lreplace $chain_insts $end $end] [list [lindex $chain_insts $end]]]
  lappend ordered $chain_insts
}

# SCAN PINS
# Each scan_in moves to the M5 track under its chain's first flop and each
# scan_out under its last, at least 0.48 um from any other south pin.
set die [$block getDieArea]
set taken {}
foreach name {core_clk rst_n scan_en} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
}
set clearance [dbu 0.48]
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_insts [lindex $ordered $chain]
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] inst [list [lindex $chain_insts 0] [lindex $chain_insts end]] {
    set x [lindex [centre $inst] 0]
    set free 0
    while {!$free} {
      set free 1
      foreach other $taken {
        if {abs($x - $other) < $clearance} {
          set free 0
          set x [expr {$other + $clearance}]
        }
      }
    }
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] {
      $pin setPlacementStatus PLACED
    }
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list [um $x] [um [$die yMin]]] \
      -pin_size {0.024 0.084} -force_to_die_boundary
    foreach pin [$bterm getBPins] {
      $pin setPlacementStatus FIRM
      set box [$pin getBBox]
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

# STITCHING
proc add_buffer {name input output near} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 1.0])}]
  return [list $x $y]
}

set orphans {}
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_insts [lindex $ordered $chain]

  # scan_in[i] reaches the first flop through the port buffer.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  set first_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  add_buffer "scan_in_${chain}_buffer" $in_net $first_net [pin_location $in_port]

  set previous $first_net
  foreach inst $chain_insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out[i] leaves its constant driver for the last flop, through a buffer.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  add_buffer "scan_out_${chain}_buffer" $previous $out_net [pin_location $out_port]
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    lappend orphans $old_net
  }

  # Synthesis may share the port's constant net with other loads. That net
  # stays, but under the port's name write_verilog would join it to the port.
  if {$old_net ne "NULL" && [$old_net getName] eq [$out_port getName]} {
    $old_net rename "scan_out_${chain}_constant"
  }

  set length 0
  set from [centre [lindex $chain_insts 0]]
  foreach inst [lrange $chain_insts 1 end] {
    set to [centre $inst]
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set from $to
  }
  puts $report [format "chain %d: %d flops, %.1f um, %s -> %s" $chain [llength $chain_insts] [um $length] \
    [[lindex $chain_insts 0] getName] [[lindex $chain_insts end] getName]]
}
close $report

# The tie cells and port buffers that held scan_out low now drive nothing.
# They are removed in the order found: sorting the nets' handles, which are
# addresses, would make the order differ from run to run.
set removed 0
set unique_orphans {}
foreach net $orphans {
  if {$net ni $unique_orphans} {
    lappend unique_orphans $net
  }
}
foreach net $unique_orphans {
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan stitching: $chains chains, $removed constant drivers removed"
global_connect
