source flow/scripts/common.tcl

# No Liberty is read. With the libraries loaded, the solver read a drop of
# 86% on release 1.1's final database, where the sign-off reads 2.72%
# (run r24). Without them it reads 2.72% there as well.
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCE
# The technology LEF has none. Sheet resistance is the platform's estimate
# per um (setRC.tcl) times the layer's minimum width, and each cut takes the
# platform's via resistance. M8 and M9 take the flow's values of common.tcl.
set per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02
  M7 1.25311E-02 M8 8.4E-03 M9 8.9E-03}
dict for {name kohms} $per_um {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {1000.0 * $kohms * [um [$layer getWidth]]}]
}
foreach {name kohms} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.2E-03 V7 8.2E-03
  V8 6.3E-03} {
  [$tech findLayer $name] setResistance [expr {1000.0 * $kohms}]
}

# INSTANCE POWER
# Each instance takes the power of the instance of the same name in a
# reference run's power table (IR_POWER: instance, cell, ..., total in W).
# Cells that the reference does not have, such as other repair and tree
# buffers, take the mean of their cell type there. Macros get their
# specified power for IR (IR_MACRO_MW) on top.
set by_name [dict create]
set by_cell [dict create]
set file [open $::env(IR_POWER)]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![string is double -strict $total]} {
    utl::error FLW 1030 "cannot parse power line: $line"
  }
  dict set by_name $name $total
  dict lappend by_cell $cell $total
}
close $file
if {![dict size $by_name]} {
  utl::error FLW 1031 "no instance in $::env(IR_POWER)"
}
set mean [dict create]
dict for {cell values} $by_cell {
  dict set mean $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set matched 0
set by_type 0
set missing {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $by_name $name]} {
    set watts [dict get $by_name $name]
    incr matched
  } elseif {[dict exists $mean $cell]} {
    set watts [dict get $mean $cell]
    incr by_type
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {FILLER*} $cell] || [string match {TAPCELL*} $cell]} {
    continue
  } else {
    lappend missing $cell
    continue
  }
  if {[$master isBlock]} {
    set watts [expr {$watts + 1e-3 * [dict get $::env(IR_MACRO_MW) $cell]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
puts [format "instance power: %d by name, %d by cell type, %d without a figure (%s), total %.2f mW" $matched $by_type \
  [llength $missing] [lsort -unique $missing] [expr {1e3 * $total}]]

# DROP
# The SoC's grid lands on the M9 straps over their whole length, so every
# M9 node is a source.
set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
# The SoC's grid lands on the M9 straps, which are also the supply pins, so
# every pin shape is a source. The shapes are drawn as wires too and
# gathered in one source pin for each net.
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set wire [odb::dbSWire_create $supply ROUTED]
  set boxes {}
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
  }
  set source [odb::dbBPin_create [lindex [$supply getBTerms] 0]]
  foreach box $boxes {
    odb::dbBox_create $source {*}$box
  }
  $source setPlacementStatus FIRM
  puts "$net: [llength $boxes] source shapes"
}
file mkdir $::env(IR_OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
