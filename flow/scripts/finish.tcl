source flow/scripts/common.tcl
file mkdir $build/reports

# CORNERS
# As in cts.tcl: SS for setup, SS and FF for hold.
suppress_message STA 1212
define_corners ss ff
rename read_liberty read_liberty_any
foreach {corner lib_corner} {ss SS ff FF} {
  proc read_liberty {file} "read_liberty_any -corner $corner \$file"
  read_corner_libs $lib_corner
}
rename read_liberty ""
rename read_liberty_any read_liberty

read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Every row is filled with plain fill cells. Decaps have M1 of their own,
# which breaks spacing to the routed wires. The placer needs fill cells of
# every flavour in use, since it matches them to the cells' implant.
set fill_cells {}
foreach vt $::env(ASAP7_USE_VT) {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# OUTPUTS
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# PARASITICS
# OpenRCX extracts the routed wires with the platform's rules. The rules have
# one corner, so the same SPEF is read for each corner. The platform gives M8
# and M9 no resistance, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

# FINAL TIMING
set report_file $build/reports/final_timing.rpt
set out [open $report_file w]
puts $out "final timing, extracted parasitics, propagated clocks, [file tail $::env(SDC_FILE)]"
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts $out [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $out
sta::redirect_file_append_begin $report_file
foreach corner {ss ff} {
  puts "\nWORST SETUP PATHS, $corner"
  report_checks -path_delay max -group_path_count 3 -scenes $corner -fields {slew cap fanout} -digits 1
  puts "\nWORST HOLD PATHS, $corner"
  report_checks -path_delay min -group_path_count 3 -scenes $corner -fields {slew cap fanout} -digits 1
}
puts "\nELECTRICAL"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "\nCELLS"
report_design_area
sta::redirect_file_end
puts [exec head -n 4 $report_file]

# GDS
# The platform's KLayout technology gets the LEF files with absolute paths in
# a run-time copy, and ORFS's merge script streams the DEF with the cells'
# layouts as instances. The SRAMs have no layout and stay empty.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach macro $::env(MACRO_NAMES) {
  lappend lefs $platform/lef/$macro.lef
}
set lyt [file normalize $build/klayout.lyt]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $lyt --lef-files {*}$lefs --reference-dir [file normalize $build]
set ::env(GDS_ALLOW_EMPTY) fakeram.*
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=[file normalize $build/6_final.def] \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=[file normalize $build/6_final.gds] \
  -rd tech_file=$lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "saved $build/6_final.gds"
