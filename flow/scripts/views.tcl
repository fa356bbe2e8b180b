source flow/scripts/common.tcl
set views build/views
file mkdir $views
suppress_message STA 1212

# CONSTRAINTS OF ONE MODE
# The port budgets are written out as plain numbers, with the tree's mean
# arrival resolved, so that the top level can read them without this flow.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_corner_libs SS
  read_db $build/6_final.odb
  set ::clock_tree_built 1
  read_sdc flow/constraints/phlox_sed_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
  write_sdc -no_timestamp $views/phlox_sed_$mode.sdc
  puts "wrote $views/phlox_sed_$mode.sdc"
  exit
}

# TIMING MODEL OF ONE CORNER
# One corner per session: with several corners loaded, the fast view gets
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
read_corner_libs $corner
read_db $build/6_final.odb

# The model must not contain the SDC's port drivers, because the top level
# drives the ports itself. The functional SDC is read without its
# set_driving_cell line.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set model_sdc $views/model_$corner.sdc
set sdc_out [open $model_sdc w]
foreach line [split $sdc_text \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# The tree's insertion delay is in every arc of the model. The top's own
# source latency is left out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name phlox_sed_$corner -cell_name phlox_sed $views/phlox_sed_$corner.lib
puts "wrote $views/phlox_sed_$corner.lib"

# LAYOUT, NETLIST AND PARASITICS
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/phlox_sed.lef
  file copy -force $build/6_final.gds $views/phlox_sed.gds
  file copy -force $build/6_final.v $views/phlox_sed.v
  file copy -force $build/6_final.spef $views/phlox_sed.spef
  puts "wrote $views/phlox_sed.lef, .gds, .v and .spef"
}
