include = ["signoff/pue.limits.toml"]
design = "eco/design.json"

[files]
synth = "build/pue_power/synth.v"
def = "build/pue_power/final.def"
gds = "build/pue_power/final.gds"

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


[frozen]
start = "build/pue_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.2 replaces release 1.1 at the chip level, so its ports, pins, pin order and outline are release 1.1's. Its cells, placement and clock tree are its own."

# RELEASE 1.2 TARGETS
# Logic power on the workload, the figure that release 1.2 exists to lower. Release 1.1 draws 27.186 mW (run
# r17), so 95% of it is 25.83 mW and the aim of 10% is 24.47 mW. The bound is what the three means reached
# together in run r23 on the flow's own extraction, which reads about 1.7% above sign-off's for release 1.1:
# clock gates on 2,013 flops, the wider leaf clusters and delay cells in hold repair on global routes.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 25.30

# The clock tree's insertion delay, which the hand-off views carry and the chip balances against. Behind the
# inferred gates the tree has about 590 buffers against release 1.1's 386; run r21 measured 0.272 ns against
# 1.1's 0.271 ns, and the bound keeps 1.2 within 10% of release 1.1.
[[goal]]
figure = "clock_latency_ns"
max = 0.298

# Skew among the core clock's registers. The tree builder balances the gated branches against the rest only
# coarsely: run r21 measured 37 ps against release 1.1's 28 ps. The bound is that figure with 8 ps of margin,
# which keeps the hold repair's work near what r21 needed.
[[goal]]
figure = "clock_skew_ns"
max = 0.045
