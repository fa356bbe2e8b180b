source flow/scripts/common.tcl
set work $build/views
file mkdir $work
suppress_message STA 1212

# ONE MODE AT ONE CORNER
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)

# CLOCK GATES
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would
# leave the shift mode's gated registers without a clock. As at sign-off,
# the condition on the gate's falling arc is dropped, in run-time copies of
# the sequential libraries.
rename read_liberty read_kit_liberty
proc read_liberty {file} {
  global work
  if {![string match *_SEQ_* $file]} {
    read_kit_liberty $file
    return
  }
  set in [open $file]
  set text [read $in]
  close $in
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    utl::error FLW 941 "$file has no clock gate arc to mend"
  }
  set copy $work/[file tail $file]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  read_kit_liberty $copy
}
read_corner_libs $corner
rename read_liberty ""
rename read_kit_liberty read_liberty
read_db $build/6_final.odb

# The SPEF is read ahead of the SDC, so that the budgets' reference register
# is picked on the extracted tree, and again after it, because the SDC's
# port loads are timed wrongly until then.
read_spef $build/6_final.spef
set ::clock_tree_built 1

# The SDC must load without a warning.
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -line {^\[WARNING} $messages]
if {$warnings} {
  utl::error FLW 940 "$sdc does not load cleanly at $corner, see the warnings above"
}
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# MEAN ARRIVAL AND PORT SLACKS
source /opt/signoff/sdc.tcl
# The hand-off SDC read back from build/views gives the views report, any
# other SDC the block's own.
set source [expr {[file tail [file dirname $sdc]] eq "views" ? "views" : "constraints"}]
set report_file $work/timing_${mode}_${corner}_$source.txt
set out [open $report_file w]
foreach clock [all_clocks] {
  puts $out [format "mean %s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths $direction $port -path_delay $delay -group_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      puts $out [format "%s %s %.2f" [get_name $port] $check $worst]
    }
  }
}
close $out
puts "wrote $report_file"
