# Nechako-RCE sweep partition
include = "signoff/rce_sweep.limits.toml"
design = "designs/rce_sweep.json"

[files]
synth = "build/rce_sweep/synth.v"
odb = "build/rce_sweep/final.odb"
gds = "build/rce_sweep/final.gds"

# port budgets of the partition, one set for every instance, per group of
# ports as in the functional constraints (doc/budgets.rst). "*" holds the
# loosest figures of all groups, and each group tightens it to its own.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.055, 0.125]
output_ns = [0.000, 0.155]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [-0.005, 0.205]
output_ns = [-0.050, 0.155]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rck_*"
modes = ["func"]
output_ns = [-0.040, 0.855]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ans_*"
modes = ["func"]
input_ns = [-0.015, 0.245]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ep_*"
modes = ["func"]
input_ns = [0.010, 0.265]
output_ns = [0.000, 0.195]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fre_*"
modes = ["func"]
input_ns = [-0.010, 0.125]
output_ns = [-0.075, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.005, 0.360]
output_ns = [-0.060, 0.170]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clear_done"
modes = ["func"]
output_ns = [-0.035, 0.195]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.055, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.024, 0.235]
output_ns = [-0.012, 0.188]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Shift mode: every group keeps its functional minimum, since a hold figure
# does not depend on the period, and the functional shares of the shift
# period as maximums; the scan ports get half the period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.055, 2.0]
output_ns = [0.000, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [-0.005, 2.0]
output_ns = [-0.050, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rck_*"
modes = ["shift"]
output_ns = [-0.040, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ans_*"
modes = ["shift"]
input_ns = [-0.015, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ep_*"
modes = ["shift"]
input_ns = [0.010, 2.0]
output_ns = [0.000, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fre_*"
modes = ["shift"]
input_ns = [-0.010, 2.0]
output_ns = [-0.075, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.005, 2.0]
output_ns = [-0.060, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clear_done"
modes = ["shift"]
output_ns = [-0.035, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.055, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.024, 5.0]
output_ns = [-0.012, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/rce_sweep.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_sweep.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# memories of the other levels, for the top's bench that tests this one
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location in the flow"

# The sweep's registers are 16 bits wide, and fre_data carries a free_data
# word, whose two top bits are zero by its format.
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the sweep's registers take the low 16 bits of the shared register link's write data"

[[allow]]
what = "constant_output"
names = ["fre_data[30]", "fre_data[31]"]
reason = "fre_data has the free_data format, whose bits 31 and 30 are zero (Nechako-RCE interface, Free port)"
