include = "signoff/phlox_sed.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# FROZEN RELEASE 1.0.1
# The ECO starts from the release 1.0.1 final database and keeps its ports,
# pins, outline, placement and clock tree.

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_report._1297_", "u_report._1298_", "u_report._1299_", "u_report._1300_", "u_report._1301_",
          "u_report._1302_", "u_report._1303_", "u_associate._4950_"]
reason = """The old cone of the report word register's bit 7, which the patched cone replaces. These
cells drove only that register's D pin, so they are removed once it moves to the new cone. The inverter
in the association stage fed only that cone."""

# ECO TARGETS
# The figures of the ECO plan, as maxima.

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 263

# MODES

[[mode]]
name = "func"
sdc = ["flow/constraints/phlox_sed_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/phlox_sed_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by location after placement"

# PORT BUDGETS OF THE SPECIFICATION

[[timing.port]]
name = ["core_clk"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# HAND-OFF VIEWS
# The LEF and the pin order are held to release 1.0.1's, since the ECO keeps
# the outline and the pins. The timing views are release 1.1's own.

[[rebuilt]]
committed = "views/phlox_sed.lef"
built = "build/eco/views/phlox_sed.lef"

[[rebuilt]]
committed = "views/phlox_sed.pins"
built = "build/eco/views/phlox_sed.pins"

[[rebuilt]]
committed = "eco/views/phlox_sed_*.lib"
built = "build/eco/views/phlox_sed_*.lib"

[[rebuilt]]
committed = "eco/views/phlox_sed_*.sdc"
built = "build/eco/views/phlox_sed_*.sdc"

[[rebuilt]]
committed = "eco/views/port_timing.txt"
built = "build/eco/views/port_timing.txt"
