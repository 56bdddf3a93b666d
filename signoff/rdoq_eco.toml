# ----------------------------------------------------------------------------
# rdoq_eco.toml  Sign-off configuration of the late kit update ECO
# ----------------------------------------------------------------------------
include = "signoff/rdoq.limits.toml"
design  = "design.json"

# The constraint audit of each mode runs on one thread; on the layout of the
# mended RTL its shift mode had not ended after the default hour in R23's
# record run of rdoq, beside other runs: every tool's time-out is tripled
patience = 3

# Build folder; a trial layout elsewhere is judged with -D build=FOLDER
[vars]
build = "build"

# The ECO changes no logic, so synthesis stays the frozen one
[files]
synth = "$build/rdoq/synth/rdoq_synth.v"
def   = "$build/rdoq_eco/rdoq_eco.def"
gds   = "$build/rdoq_eco/rdoq_eco.gds"

# Corners of the kit, extracted with the update's rules
[[corner]]
name = "SS"
rcx  = "$build/kit_update/rcx_patterns_update.rules"

[[corner]]
name = "TT"
rcx  = "$build/kit_update/rcx_patterns_update.rules"

[[corner]]
name = "FF"
rcx  = "$build/kit_update/rcx_patterns_update.rules"

# Frozen layout
# The baseline leaves a free site beside every cell that the update bans
# (flow/padding.tcl), so each wider replacement is swapped in place and no
# cell moves. The ECO's own hold buffers are new cells, which logic allows.
[frozen]
start = "$build/rdoq_eco/start/rdoq_final.def"
keep  = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

# ECO targets
# Beyond the banned cells, the ECO may change 4% of the baseline's 64,236
# placed instances, 2,569 rounded down. cells_resized also counts the 2,762
# banned instances of the frozen start, so the goal takes them off, and
# scripts/eco_check.py fails unless each of them is swapped in place and no
# banned instance is left.
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized - 2762"
max    = 2569

# Replacements fit the padding beside each banned cell
[[goal]]
figure = "cells_moved"
max    = 0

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

# Power on the bench's sustained workload; each SRAM adds the specification's
# power per macro
[power]
workload = "test=workload"

# Structure
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ, which a slave without burst state does not need"

# Crossings between core_clk and fab_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.hold", "u_ahb.request", "u_access.acknowledge", "u_access.idle"]
reason = "HOLD and the table request into the core, IDLE and the acknowledge into the fabric, one bit each through two flops"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.catch1", "u_core_reset.catch2", "u_core_up.catch1", "u_core_up.catch2"]
modes  = ["func"]
reason = "the raw core reset clears the catch flops of the core synchronizer and of CORE_UP at once; release is synchronized"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_reset.catch1", "u_fab_reset.catch2"]
modes  = ["func"]
reason = "the raw fabric reset clears the catch flops of the fabric synchronizer at once; release is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.threshold", "u_ahb.bit_cost", "u_ahb.dist_shift"]
to     = ["u_access.cfg_threshold", "u_access.cfg_bit_cost", "u_access.cfg_dist_shift"]
reason = "the configuration is written only while HOLD is set, and a fabric reset clears it on the edge on which it clears HOLD, since a CTRL write on the edge where that reset asserts leaves HOLD alone; the core loads it two to three core cycles after the fab_clk edge on which HOLD falls, when the synchronized HOLD falls"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.access_write", "u_ahb.access_kind", "u_ahb.access_index", "u_ahb.access_high", "u_ahb.transfer_low", "u_ahb.transfer_data"]
to     = ["u_access.access_write", "u_access.access_kind", "u_access.access_index", "u_access.access_high", "u_access.access_data"]
reason = "the access fields are loaded at the address phase, the write data and a copy of LO_HOLD with the request, all in registers without reset that keep them through a fabric reset or an abort until the next request, which waits for the acknowledge and the settle count; the core loads them two to three core cycles after the fab_clk edge on which the request rises, on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_access.response"]
to     = ["u_ahb.transfer_data"]
reason = "the core holds the read word from before its acknowledge until the next request; the fabric loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_access.fallback_count"]
to     = ["u_ahb.fallback_copy"]
reason = "the counter is static while the block is held idle, and the fabric samples it while the synchronized IDLE is set; a core reset clears it and the copy, and a read whose address phase is sampled up to the fab_clk edge on which CORE_UP falls may return the old count, zero or a mix, as the interface description says in section 6"
