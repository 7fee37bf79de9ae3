# Nechako-RCE top level
include = ["signoff/rce_top.limits.toml", "signoff/rce_top.bumps.toml", "signoff/rce_top.shared.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rce_top/synth.v"
odb = "build/rce_top/final.odb"
gds = "build/rce_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_top.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_addr", "u_ahb.req_wdata", "u_ahb.req_write", "u_regs.ack_rdata"]
reason = "request data, held stable from before its level rises until it is answered, and read data, loaded one clk edge before the acknowledge rises, each bit through rce_sync; the constraints bound the read data to one core period, which does not keep it ahead of the acknowledge (the ECO's configuration bounds it to half)"
