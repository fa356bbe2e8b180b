include = "signoff/phlox_sed_1125.limits.toml"
design = "grade_1125/design.json"
patience = 4

[files]
synth = "build/g1125/flow/1_synth.v"
odb = "build/g1125/flow/6_final.odb"
gds = "build/g1125/flow/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["flow/constraints/grade_1125/phlox_sed_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/grade_1125/phlox_sed_shift.sdc"]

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
input_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.479]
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
# The LEF and the pin order are held to release 1.0.1's, since the grade
# keeps its outline and pins. The timing views are the grade's own.

[[rebuilt]]
committed = "views/phlox_sed.lef"
built = "build/g1125/views/phlox_sed.lef"

[[rebuilt]]
committed = "views/phlox_sed.pins"
built = "build/g1125/views/phlox_sed.pins"

[[rebuilt]]
committed = "grade_1125/views/phlox_sed_*.lib"
built = "build/g1125/views/phlox_sed_*.lib"

[[rebuilt]]
committed = "grade_1125/views/phlox_sed_*.sdc"
built = "build/g1125/views/phlox_sed_*.sdc"

[[rebuilt]]
committed = "grade_1125/views/port_timing.txt"
built = "build/g1125/views/port_timing.txt"
