source flow/scripts/common.tcl
load_stage $build/2_3_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under M9 straps, which are also the block's supply pins.
# Each rail reaches every M9 strap it crosses through a stacked via, with
# nothing drawn on M3 to M7 but the stack's landing pads. The stacks are one
# cut wide: full-width stacks left a 1.6 um pad on M3 over every rail and cut
# the M3 tracks under each strap in every row. M8 runs parallel
# to the rails and would cut them off from M9 wherever it lies over a row,
# so the M8 half of the mesh is drawn over the macros only.
#
# The M9 straps take their own pitch and offset (PDN_M9_PITCH,
# PDN_M9_OFFSET), set from the macro row so that every macro channel gets
# both nets at the same places. The macro grid's M8 keeps the release
# pitch: M8 straps at the M9 pitch of the derivative stood in the way of
# the SRAMs' M4-to-M9 stacks and left three SRAMs without VDD (run r26).
set width $::env(PDN_STRAP_WIDTH)
set m9_pitch $::env(PDN_M9_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$m9_pitch / 2 - $width}] -pitch $m9_pitch \
  -offset $::env(PDN_M9_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $::env(PDN_CUT_PITCH) -max_columns 1 -max_rows 1

# MACRO GRID
# The SRAMs' supply pins are M4 stripes. M8 straps over each macro join the
# M9 straps into a mesh, and stacked vias join the M4 pins to M9. These
# stacks are at most four cuts wide, so that their M7 pads stay under the
# deck's 640 nm (M7.W.2). Full-width stacks broke that rule (run r09), and
# one-cut stacks put the drop at the north-east macro over 3% (run r10).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) -halo [lrepeat 4 $::env(MACRO_HALO)]
set pitch $::env(PDN_STRAP_PITCH)
add_pdn_stripe -grid sram -layer M8 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
  -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $::env(PDN_CUT_PITCH) -max_columns 4 -max_rows 1
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH)

pdngen -failed_via_report $build/2_4_pdn_failed_vias.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_4_pdn
