# Nechako-RCE top level: ports, macros, scan, crossings and allowances that
# the top and its ECO share

# Ports that the locked limits leave out: the scan ports in the functional
# mode take half the period of their chain's clock, every other port in the
# shift mode half the shift period, and clocks, resets and test controls the
# same driver as the data ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# hardened partitions
[[macro]]
name = "rce_bank"
lef = "build/rce_bank/views/rce_bank.lef"
gds = "build/rce_bank/views/rce_bank.gds"
lib = { slow = "build/rce_bank/views/rce_bank_slow.lib", fast = "build/rce_bank/views/rce_bank_fast.lib", typical = "build/rce_bank/views/rce_bank_typical.lib" }

[[macro]]
name = "rce_sweep"
lef = "build/rce_sweep/views/rce_sweep.lef"
gds = "build/rce_sweep/views/rce_sweep.gds"
lib = { slow = "build/rce_sweep/views/rce_sweep_slow.lib", fast = "build/rce_sweep/views/rce_sweep_fast.lib", typical = "build/rce_sweep/views/rce_sweep_typical.lib" }

# scan is stitched in the flow, after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location in the flow"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asserted asynchronously, released through rce_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the pins control reset during scan"

# The register handshake between the AHB slave (hclk) and the core register
# block (clk). Request and acknowledge are levels of a four-phase handshake,
# and the address, write data and read data are held from before their level
# rises until it is answered, so every bit can pass two flops of its own.
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_ahb.req", "u_regs.ack"]
reason = "handshake levels and the core-ready level, each through rce_sync"

# ports that the design reads or drives as the interface defines them
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "the AHB-Lite slave takes bursts as single transfers and grants every protection level, so hburst and hprot are not read (Nechako-RCE interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY) (Nechako-RCE interface, Registers)"

[[allow]]
what = "unread_input"
names = ["cmd_data[30]", "cmd_data[62]", "cmd_data[94]", "cmd_data[126]"]
reason = "bit 30 of each command lane is reserved and ignored (Nechako-RCE interface, Route commands)"

[[allow]]
what = "constant_output"
names = ["free_data[30]", "free_data[31]"]
reason = "bits 31 and 30 of free_data are zero (Nechako-RCE interface, Free port)"
