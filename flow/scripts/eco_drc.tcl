source flow/scripts/common.tcl

# The ECO stage's router can stop at its iteration limit with a few markers
# left where a rerouted net ends beside other pins (three M2 end-of-line
# keep-outs around one sorter net, run r26). This script runs only after
# eco.tcl has failed. It accepts that failure only if the stage wrote its
# database and a figures file that blames DRC markers alone, then routes
# the block again on the ECO's placement, and fails unless the block ends
# clean and fully routed.
set figures_file $build/reports/eco_figures.txt
set drc_report $build/reports/5_3_eco_drc.rpt
foreach file [list $build/5_3_eco.odb $figures_file $drc_report] {
  if {![file exists $file]} {
    utl::error FLW 1080 "the ECO stage failed before writing $file"
  }
}
set figures [exec cat $figures_file]
if {![regexp {detailed route: ([0-9]+) DRC violations left by the router} $figures -> left] || $left == 0} {
  utl::error FLW 1081 "the ECO stage did not fail on DRC markers: $figures"
}

# MARKER NETS
set nets {}
foreach line [split [exec cat $drc_report] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $nets} {
      lappend nets $name
    }
  }
}
puts "[llength $nets] nets at $left DRC markers: [join $nets { }]"

read_db $build/5_3_eco.odb
set block [ord::get_db_block]

# ROUTE AGAIN
# Rerouted alone, and with the 129 nets of the cells around them, the
# marker nets came back to three markers that the router did not clear in
# 20 iterations (run r26). The ECO's cells stay where they are, and every
# signal and clock net is routed again as in the route stage, which left no
# marker on this placement.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $platform/fastroute.tcl
pin_access
global_route -congestion_report_file $build/reports/congestion_eco_drc.rpt -verbose

set report $build/reports/5_3_eco_drc_rerouted.rpt
file delete $report
detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
set routed [design_is_routed -verbose]
puts "routed again: $violations DRC violations left by the router"
if {$violations > 0} {
  utl::error FLW 1084 "routing again left $violations DRC violations"
}
if {!$routed} {
  utl::error FLW 1085 "routing again left unrouted nets"
}
set out [open $figures_file a]
puts $out "routed again after the ECO: $violations DRC violations left by the router"
close $out

save_stage 5_3_eco
