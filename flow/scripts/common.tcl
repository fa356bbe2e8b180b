set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
set_thread_count $::env(NUM_CORES)

# A constraint that matches nothing is an error, never a warning.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    utl::error FLW 900 "constraint matches nothing: $message"
  }
  ::sta::sta_warn_plain $id $message
}

# LIBERTY
# Standard cells come first, so that the session's units are ps and fF.
proc read_corner_libs {corner} {
  global platform
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  foreach macro $::env(MACRO_NAMES) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc load_stage {odb {sdc ""}} {
  global platform
  suppress_message STA 1212
  read_corner_libs SS
  read_db $odb
  if {$sdc ne ""} {
    read_sdc $sdc
  }
  set_dont_use $::env(DONT_USE_CELLS)

  # Parasitics estimates
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# PORT HOLD MARGIN
# Port paths keep PORT_HOLD_MARGIN of hold slack, more than the rest, for
# the clock offset of the neighbour's registers at integration. Hold repair
# sees the ports' minimum delays moved by the difference to its own margin.
# With a shift of 0 they are the SDC's again.
proc shift_port_min_delays {shift} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set_input_delay {*}$::outside -min [expr {-$shift}] $inputs
  set_output_delay {*}$::outside -min [expr {-$shift}] [all_outputs]
}

proc repair_hold {margin} {
  shift_port_min_delays [expr {$::env(PORT_HOLD_MARGIN) - $margin}]
  repair_timing -hold -hold_margin $margin -verbose
  shift_port_min_delays 0
}

# MIRRORING
# Cells are flipped about their vertical axis where that shortens the
# half-perimeter wire length of their nets. The tool's optimize_mirroring
# does the same, but it visits the nets in the order of their addresses in
# memory, so two runs on one database flipped different cells (14,027 and
# 14,025 in two builds of one commit, runs r14 and r15). Here the nets are
# visited longest first, nets of equal length in the database's order, and
# a cell is flipped only where its nets get strictly shorter, so that a run
# repeats exactly. Nets with more than max_pins pins (clock and scan-enable
# roots) are left out, as the tool leaves them out.
proc mirror_cells {{max_pins 100}} {
  set block [ord::get_db_block]
  set lengths [dict create]
  set order {}
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    dict set lengths $net $length
    lappend order [list $net $length [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr total $length
  }

  # Candidates: movable cells with a pin on the edge of a net's box.
  set seen [dict create]
  set candidates {}
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    lassign $entry net length x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen $inst] || ![[$inst getMaster] isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
        dict set seen $inst 1
        lappend candidates $inst
      }
    }
  }

  set mirror {R0 MY MY R0 MX R180 R180 MX}
  set flipped 0
  set before_total $total
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $lengths $net] && $net ni $nets} {
        lappend nets $net
      }
    }
    set orient [$inst getOrient]
    if {![llength $nets] || ![dict exists $mirror $orient]} {
      continue
    }
    set before 0
    foreach net $nets {
      incr before [dict get $lengths $net]
    }
    $inst setLocationOrient [dict get $mirror $orient]
    set after 0
    set new {}
    foreach net $nets {
      set box [$net getTermBBox]
      set length [expr {[$box dx] + [$box dy]}]
      incr after $length
      lappend new $length
    }
    if {$after < $before} {
      incr flipped
      incr total [expr {$after - $before}]
      foreach net $nets length $new {
        dict set lengths $net $length
      }
    } else {
      $inst setLocationOrient $orient
    }
  }
  puts [format "mirroring: %d of %d candidate cells flipped, HPWL of nets up to %d pins %.1f -> %.1f um" \
    $flipped [llength $candidates] $max_pins [um $before_total] [um $total]]
}
