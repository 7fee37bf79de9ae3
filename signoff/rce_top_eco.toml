# Nechako-RCE top level after its ECO: cmd_ready and free_valid gated by the
# synchronized core reset, and the register read data bounded to half a core
# period into hclk
include = ["signoff/rce_top.limits.toml", "signoff/rce_top.bumps.toml", "signoff/rce_top.shared.toml"]
design = "build/rce_top_eco/source/design.json"
patience = 4

[files]
synth = "build/rce_top_eco/synth.v"
odb = "build/rce_top_eco/final.odb"
gds = "build/rce_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_top.func.sdc", "eco/rce_top.func.sdc"]

# With scan_en high no read-data path reaches a synchronizer's D pin, so the
# shift mode needs no bound of its own.
[[mode]]
name = "shift"
sdc = ["constraints/rce_top.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_addr", "u_ahb.req_wdata", "u_ahb.req_write", "u_regs.ack_rdata"]
reason = "request data, held stable from before its level rises until it is answered, and read data, loaded one clk edge before the acknowledge rises and bounded to half a core period from its own clock pin, so that it reaches its synchronizer's first stage ahead of the acknowledge; each bit through rce_sync"

# The routed top before the ECO. Only the gates and their reset buffers are new,
# and every other cell keeps its place; fill is taken out and placed again
# around them, and the wires are routed again. The logic check names the two
# ports whose logic the gates change.
[frozen]
start = "build/rce_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["cmd_ready", "free_valid"]
reason = "the ECO puts an AND gate ahead of the output buffer of cmd_ready and of free_valid, each reading the synchronized core reset, which buffers of the ECO carry to each gate from the root of its tree; so each port's logic now also depends on that reset"
