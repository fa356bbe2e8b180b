source flow/scripts/common.tcl
load_stage $build/4_2_cts_repaired.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# DELAY BUFFERS
# The tree builder balances its leaves by wire length, and in the compact
# core the leaves far from the clock pin (the tops of the west channels)
# arrive up to 50 ps after those near it. Leaf buffers whose sinks arrive
# early get delay buffers ahead of them, one per round, as long as their
# latest flop stays at or before the latest flop of the block.
set target_skew $::env(CLOCK_BALANCE_SKEW)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
if {$delay_master eq "NULL"} {
  utl::error FLW 1050 "no cell $::env(CLOCK_BALANCE_BUFFER)"
}

proc arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 1051 "clock pin $name has no arrival"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# LEAF NETS
# A leaf net is driven by a tree buffer, has clock gate or flop clock pins
# and feeds no other tree cell. A delay ahead of a net that also feeds tree
# buffers would delay every leaf below it, and with it the latest flop of
# the block: in run r32 one such net of the root's fourth level, with one
# clock pin and nine leaf buffers, was delayed in each round, and the
# latest flop moved 18 to 22 ps later a round. Each leaf gets its earliest
# sink and its latest flop, through its gates.
proc feeds_tree_cells {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked]
        && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc leaves {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sinks [sinks_of $net]
    if {[llength $sinks] && ![feeds_tree_cells $net]} {
      lappend found [list $driver $sinks]
    }
  }
  return $found
}

proc leaf_figures {sinks} {
  set earliest 1e9
  set latest -1e9
  foreach iterm $sinks {
    set time [arrival $iterm]
    set earliest [expr {min($earliest, $time)}]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach flop [sinks_of [[$inst findITerm GCLK] getNet]] {
        set latest [expr {max($latest, [arrival $flop])}]
      }
    } else {
      set latest [expr {max($latest, $time)}]
    }
  }
  return [list $earliest $latest]
}

# SPARE FLOP CLOCKS
# The 70 spare flops on the root net get a tree of their own, with leaves of
# up to ten flops across 40 um, and on those leaf wires their clock pins saw
# up to 82.6 ps of slew at TT against the 60 ps limit (run r27). Each
# group's two flops therefore get a clock buffer of their own beside them,
# so that the long leaf wires end at buffer inputs. The buffers are named
# clkbuf_spare_gNN, outside the spare cells' own names.
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_sdfh_[0-9]+$} [$inst getName] -> group]} {
    dict lappend spare_groups $group $inst
  }
}
set spare_buffers 0
foreach group [lsort [dict keys $spare_groups]] {
  set flops [dict get $spare_groups $group]
  set feed [[[lindex $flops 0] findITerm CLK] getNet]
  foreach flop $flops {
    if {[[$flop findITerm CLK] getNet] ne $feed || $feed eq "NULL" || [$feed getSigType] ne "CLOCK"} {
      utl::error FLW 1052 "the spare flops of $group do not share one clock net"
    }
  }
  set name clkbuf_$group
  set buffer [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
  }
  set box [[lindex $flops 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr spare_buffers
}
if {!$spare_buffers} {
  utl::error FLW 1053 "no spare flop found"
}
global_connect
detailed_placement
puts "spare flop clocks: $spare_buffers group buffers"

# ROUNDS
# The SRAM buffers that stand beside a leaf buffer and share its input are
# delayed with it, so that each SRAM stays clocked with its flops.
set inserted 0
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  set figures {}
  set block_latest -1e9
  set block_earliest 1e9
  foreach leaf [leaves] {
    lassign $leaf driver sinks
    lassign [leaf_figures $sinks] earliest latest
    lappend figures [list [$driver getName] $driver $earliest $latest]
    set block_latest [expr {max($block_latest, $latest)}]
    set block_earliest [expr {min($block_earliest, $earliest)}]
  }
  puts [format "round %d: %d leaf nets, earliest sink %.1f ps, latest flop %.1f ps, skew %.1f ps" $round \
    [llength $figures] $block_earliest $block_latest [expr {$block_latest - $block_earliest}]]
  set step $::env(CLOCK_BALANCE_STEP)
  set delayed 0
  foreach entry [lsort -index 0 $figures] {
    lassign $entry driver_name driver earliest latest
    if {$earliest >= $block_latest - $target_skew || $latest + $step > $block_latest} {
      continue
    }
    set input [$driver findITerm A]
    set feed [$input getNet]
    set name [$driver getName]_delay$round
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    set box [$driver getBBox]
    foreach iterm [$feed getITerms] {
      set other [$iterm getInst]
      if {[string match clkbuf_sram_* [$other getName]] && [[$other getBBox] xMin] == [$box xMin]
          && [[$other getBBox] yMin] == [$box yMin]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr delayed
  }
  puts "round $round: $delayed leaf buffers delayed"
  incr inserted $delayed
  if {!$delayed} {
    break
  }
  global_connect
  detailed_placement
}
check_placement -verbose
puts "clock balance: $inserted delay buffers"

save_stage 4_2_cts_repaired
