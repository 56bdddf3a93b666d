# ----------------------------------------------------------------------------
# rdoq.toml  Sign-off configuration of the block
# ----------------------------------------------------------------------------
include = "signoff/rdoq.limits.toml"
design  = "design.json"

[files]
synth = "build/rdoq/synth/rdoq_synth.v"
odb   = "build/rdoq/final/rdoq_final.odb"
gds   = "build/rdoq/final/rdoq_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rdoq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdoq_shift.sdc"]

# Macros
# The kit ships only a stub for fakeram7_128x64, and its other models OR a
# write into the old word, so every macro is simulated with the project's model.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Scan ports in the functional mode
# They carry no data there, but the stitched chains start and end on them,
# so they keep a budget of half a core period like any other core port.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"
