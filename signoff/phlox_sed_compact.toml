include = "signoff/phlox_sed_compact.limits.toml"
design = "compact/design.json"
patience = 4

[files]
synth = "build/compact/flow/1_synth.v"
odb = "build/compact/flow/6_final.odb"
gds = "build/compact/flow/6_final.gds"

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
# The derivative has its own outline, so every view is its own. Its pin
# order is held to release 1.0.1's by check_pin_order.py.

[[rebuilt]]
committed = "compact/views/phlox_sed.lef"
built = "build/compact/views/phlox_sed.lef"

[[rebuilt]]
committed = "compact/views/phlox_sed.pins"
built = "build/compact/views/phlox_sed.pins"

[[rebuilt]]
committed = "compact/views/phlox_sed_*.lib"
built = "build/compact/views/phlox_sed_*.lib"

[[rebuilt]]
committed = "compact/views/phlox_sed_*.sdc"
built = "build/compact/views/phlox_sed_*.sdc"

[[rebuilt]]
committed = "compact/views/port_timing.txt"
built = "build/compact/views/port_timing.txt"
