source flow/scripts/common.tcl
load_stage $build/3_2_place_gp.odb $::env(SDC_FILE)
file mkdir $build/reports

# REPAIR
estimate_parasitics -placement

# repair_design leaves nets under case analysis alone, and scan_en drives
# every scan flop and clock gate. It is released for the repair so that it
# gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# The setup repair that ORFS runs at the floorplan (sizing, pin swaps and Vt
# swaps only) runs here instead, once placement parasitics exist.
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap" -verbose
global_connect
save_stage 3_3_resized

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
save_stage 3_4_detail

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl
detailed_placement
check_placement -verbose
set ::placement_legal 1
source flow/scripts/checks.tcl
save_stage 3_5_scan

source flow/scripts/timing_report.tcl
