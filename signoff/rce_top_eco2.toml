# Nechako-RCE top level after its second ECO: ahb_hreadyout held high by
# hresetn, on the top of the first (cmd_ready and free_valid gated by the
# synchronized core reset, register read data bounded into hclk)
include = ["signoff/rce_top.limits.toml", "signoff/rce_top.bumps.toml", "signoff/rce_top.shared.toml"]
design = "build/rce_top_eco2/source/design.json"
patience = 4

[files]
synth = "build/rce_top_eco2/synth.v"
odb = "build/rce_top_eco2/final.odb"
gds = "build/rce_top_eco2/final.gds"

# hresetn to ahb_hreadyout is timed by the reset's bound in each mode, less the
# port's output delay.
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

# The routed top after the first ECO. The inverter ahead of ahb_hreadyout's
# output buffer gives way to a NAND gate in its place, and every other cell
# keeps its place; fill is taken out and placed again around it, and the
# wires are routed again. The placement check names the inverter, and the
# logic check the port.
[frozen]
start = "build/rce_top_eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["ahb_hreadyout", "_14459_"]
reason = "the ECO replaces the inverter _14459_ between the slave's hreadyout register and the output buffer of ahb_hreadyout by a NAND gate that also reads hresetn after its input buffer, so the port is high while hresetn is low"
