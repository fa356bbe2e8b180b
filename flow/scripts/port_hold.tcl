source flow/scripts/common.tcl
file mkdir $build/reports

set corner $::env(PORT_CORNER)
set database $::env(PORT_DB)
set spef $::env(PORT_SPEF)
set spec $::env(PORT_HOLD_SPEC)
if {$corner ni {SS FF}} {
  utl::error FLW 990 "PORT_CORNER must be SS or FF, not '$corner'"
}
if {![string is double -strict $spec] || $spec <= 0} {
  utl::error FLW 991 "port hold figure at $corner is not a positive number: '$spec'"
}
foreach file [list $database $spef] {
  if {![file exists $file]} {
    utl::error FLW 992 "cannot read $file"
  }
}

# ONE CORNER A SESSION
suppress_message STA 1212
read_corner_libs $corner
read_db $database
read_spef $spef

# The port budgets refer to the register nearest the mean clock arrival,
# which the SDC picks as it is read. The SPEF is read first, so that the
# pick is made on the extracted tree as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SKEW
# Late rising arrivals at every clock pin of a flop, clock gate or SRAM, as
# the clock report measures them.
sta::worst_slack_cmd max
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]] && ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || ![$iterm isInputSignal]} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise max]
    if {$path eq "NULL" || ![string match "*(clock prop)*" [$path tag]]} {
      utl::error FLW 993 "clock pin $name has no clock arrival"
    }
    lappend arrivals [sta::time_sta_ui [$path arrival]]
  }
}
if {![llength $arrivals]} {
  utl::error FLW 994 "$database has no clock pins"
}
set arrivals [lsort -real $arrivals]
set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
set margin [expr {$skew / 2 + 6}]

# WORST PORT PATHS
# scan_en is held by case analysis in the functional mode, so it starts no
# functional path.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {core_clk scan_en}} {
    lappend inputs $port
  }
}
set worst {}
foreach {side direction ports} [list input -from $inputs output -to [all_outputs]] {
  set path_end [lindex [find_timing_paths $direction $ports -path_delay min -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    utl::error FLW 995 "no $side port path at $corner"
  }
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    utl::error FLW 996 "hold slack of the worst $side port path at $corner is '$slack'"
  }
  dict set worst $side [list $slack [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# REPORT
set report_file $build/reports/port_hold_$corner.txt
set out [open $report_file w]
puts $out "port hold at $corner, propagated, [file tail $spef], [file tail $database]"
puts $out [format "skew %.1f ps, derived margin %.1f ps, specification %s ps" $skew $margin $spec]
foreach side {input output} {
  lassign [dict get $worst $side] slack start end
  puts $out [format "worst %-6s path %7.1f ps  %s -> %s" $side $slack $start $end]
}
close $out
puts [exec cat $report_file]

if {$spec < $margin} {
  utl::error FLW 997 [format "specification figure %s ps at %s is below the derived margin %.1f ps" $spec $corner $margin]
}
foreach side {input output} {
  set slack [lindex [dict get $worst $side] 0]
  if {$slack < $spec} {
    utl::error FLW 998 [format "%s port hold slack %.1f ps at %s is below %s ps" $side $slack $corner $spec]
  }
}
puts "port hold at $corner within the specification"
