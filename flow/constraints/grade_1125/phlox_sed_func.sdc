# CORE_CLK
# The 1.125 GHz speed grade (release 1.2) of release 1.1's function, with the
# uncertainty, derates and modes of the 1.0625 GHz grade.
create_clock -name core_clk -period 888 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROL
# Shift is off in the functional mode, which also opens the clock gates'
# test bypass. The shift mode holds scan_en at 1.
set_case_analysis 0 [get_ports scan_en]

# LOADS AND DRIVERS
set_load 4 [get_ports {obs_tready ref_tready}]
set_load 10 [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast rpt_tuser}]
set_load 4 [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAMs have a typical view only, so their arcs get 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Spectrum ports
# The abutting FFT engine keeps its share of the period at 941 ps (330 ps in
# and 380 ps out), scaled to 888 ps and rounded to the tighter side.
set spectrum_inputs [get_ports {obs_tdata[*] obs_tvalid obs_tlast obs_tuser ref_tdata[*] ref_tvalid ref_tlast}]
set_input_delay {*}$outside -max 312 $spectrum_inputs
set_input_delay {*}$outside -min 0 $spectrum_inputs
set_output_delay {*}$outside -max 359 [get_ports {obs_tready ref_tready}]
set_output_delay {*}$outside -min 0 [get_ports {obs_tready ref_tready}]

# Report port
# The bridge is far. Its budgets at 941 ps exceed the FFT engine's by 140 ps
# in and 120 ps out, which is wire and does not scale with the clock: 312 +
# 140 and 359 + 120 ps.
set report_outputs [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast rpt_tuser}]
set_input_delay {*}$outside -max 452 [get_ports rpt_tready]
set_input_delay {*}$outside -min 0 [get_ports rpt_tready]
set_output_delay {*}$outside -max 479 $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs

# Reset comes from a register in the SoC reset controller and gets the same
# budget as rpt_tready.
set_input_delay {*}$outside -max 452 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan data has no function here. It keeps the report port's budgets so
# that the chain ends stay timed in both modes.
set_input_delay {*}$outside -max 452 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 479 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
