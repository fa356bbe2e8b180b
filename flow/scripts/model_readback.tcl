# THE MODELS AS A TIMER READS THEM
# Run in sta (OpenSTA): the wrapper has no layout, which openroad needs.
# The late model of VIEW_CORNER is read as the max library and the early
# model as the min library, and the block is placed in a wrapper whose ports
# are its own, with a propagated clock, the SDC's output loads and no port
# drivers, as in views.tcl. The port figures come out in the format of
# views.tcl's ports file, so that port_timing.py can set them against the
# block's.
set corner $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "build/flow/views"}]
read_liberty -max $views/phlox_sed_${corner}_late.lib
read_liberty -min $views/phlox_sed_${corner}_early.lib

# WRAPPER
set cell [lindex [get_lib_cells */phlox_sed] 0]
set declarations {}
set connections {}
foreach port [get_lib_pins [get_name [get_property $cell library]]/phlox_sed/*] {
  set name [get_name $port]
  if {[string match {*\[*} $name] || $name in {VDD VSS}} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    error "model port $name has direction $direction"
  }
  set range ""
  if {[$port is_bus]} {
    set bits [llength [get_lib_pins [get_name [get_property $cell library]]/phlox_sed/${name}\[*\]]]
    set range "\[[expr {$bits - 1}]:0\] "
  }
  lappend declarations "  $direction $range$name"
  lappend connections "    .$name\($name\)"
}
set wrapper $work/model_top_$corner.v
set out [open $wrapper w]
puts $out "module model_top (\n[join $declarations ",\n"]\n);\n  phlox_sed u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $out
read_verilog $wrapper
link_design model_top

# CONSTRAINTS
# The loads are the block's, from its ports file.
create_clock -name core_clk -period 941 [get_ports core_clk]
set_propagated_clock [all_clocks]
set loads [dict create]
set in [open $work/ports_$corner.txt]
foreach line [split [read $in] \n] {
  if {[lindex $line 1] eq "load"} {
    dict set loads [lindex $line 0] [lindex $line 2]
  }
}
close $in
if {![dict size $loads]} {
  error "$work/ports_$corner.txt gives no output loads"
}
dict for {port load} $loads {
  if {$port ni {VDD VSS}} {
    set_load $load [get_ports $port]
  }
}
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]

# PORT FIGURES
proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}
set out [open $work/model_ports_$corner.txt w]
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name eq "core_clk"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    foreach rf {rise fall} {
      foreach {check delay} {setup max hold min} {
        set path_end [lindex [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1] 0]
        if {$path_end eq "" || ![$path_end is_check]} {
          continue
        }
        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set clock [$path_end target_clk_delay]
        set margin [$path_end margin]
        set need [expr {$check eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
        puts $out "$name $check $rf [ps $need]"
      }
    }
  } else {
    foreach rf {rise fall} {
      foreach delay {max min} {
        set path_end [lindex [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1] 0]
        if {$path_end ne ""} {
          puts $out "$name $delay $rf [ps [$path_end data_arrival_time]]"
        }
      }
    }
  }
}
close $out
puts "wrote $work/model_ports_$corner.txt"
