source flow/scripts/common.tcl
read_db $::env(BOXES_DB)
set block [ord::get_db_block]

# One line a shape: kind or unit, then the box in um.
proc put_box {file kind box} {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set boxes [open $::env(BOXES_OUT) w]
put_box $boxes die [$block getDieArea]
put_box $boxes core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  put_box $boxes blockage [$blockage getBBox]
}

# CELLS
# Repair buffers inside a unit carry its prefix (u_sorter/hold123), so the
# buffers are told apart by their source type. Clock gates go with them, so
# that the top-level gate u_gate_port_reset is not drawn as a unit.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match FILLER* [$master getName]]} {
    continue
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[$inst getSourceType] eq "TIMING" || [string match ICG* [$master getName]]} {
    set kind buffer
  } elseif {[string match u_* $name]} {
    set kind [lindex [split $name /] 0]
  } else {
    set kind top
  }
  put_box $boxes $kind [$inst getBBox]
}

# PINS AND STRAPS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      put_box $boxes pin [$pin getBBox]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          put_box $boxes strap $wire
        }
      }
    }
  }
}
close $boxes
puts "wrote $::env(BOXES_OUT) from $::env(BOXES_DB)"
