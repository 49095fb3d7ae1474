include = ["signoff/pue_1200mhz.limits.toml"]
design = "grade/design.json"

[files]
synth = "build/pue_1200mhz/synth.v"
def = "build/pue_1200mhz/final.def"
gds = "build/pue_1200mhz/final.gds"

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

# Scan shift stays at 100 MHz, with release 1.1's constraints.
[[mode]]
name = "func"
sdc = "constraints/pue_1200mhz.sdc"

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

[frozen]
start = "build/pue_power/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.3 replaces release 1.2 at the chip level, so its ports, pins, pin order and outline are release 1.2's. Its cells, placement and clock tree are its own."
