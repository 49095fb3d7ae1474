include = ["signoff/pue.limits.toml", "signoff/pue_eco_frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/pue_eco/synth.v"
def = "build/pue_eco/final.def"
gds = "build/pue_eco/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched in the layout flow, so the RTL leaves scan_in unread and ties scan_out to 0."

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = "build/pue_eco/src/constraints/pue.sdc"

[[mode]]
name = "shift"
sdc = "build/pue_eco/src/constraints/pue_shift.sdc"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack", "u_regs.flush", "u_regs.core_flush_ack", "reset", "u_seq.busy", "u_seq.done", "u_seq.small_seen"]
reason = "The register port's request, acknowledge, flush and flush acknowledge levels, the registered core reset that the port reads to give the flush a power-up value, and the three status flags, each through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_we", "u_regs.request_addr", "u_regs.request_wdata"]
reason = "The captured fields stay unchanged while the request flop is high and until the core has answered a flush; the core uses them only after its synchronizer has passed the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.cfg_rdata"]
reason = "The core holds its read data while its acknowledge is high; cfg_rdata loads it only when the synchronized acknowledge rises"


# ECO TARGETS
# Set from the patch (build/pue_eco/patch.rpt) and the ECO round of run r32, on release 1.0's layout with the
# sequencer's status fix (build/pue_eco/eco_changes.rpt). The patch adds 140 gates of the changed cones and
# 9 flops, and the repair on the new logic adds 4 buffers.
[[goal]]
figure = "cells_added"
max = 153

# The 158 gates of the old cones that the patch leaves without loads.
[[goal]]
figure = "cells_removed"
max = 158

# Every start cell is locked and held while the new cells are placed and repaired.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 400 nets whose pins the patch and the repair changed, and 176 neighbouring nets whose wires the
# detailed router moved to make room, out of about 56,000.
[[goal]]
figure = "nets_rerouted"
max = 576
