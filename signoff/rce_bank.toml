# Nechako-RCE bank partition, one layout for all four instances
include = "signoff/rce_bank.limits.toml"
design = "designs/rce_bank.json"

[files]
synth = "build/rce_bank/synth.v"
odb = "build/rce_bank/final.odb"
gds = "build/rce_bank/final.gds"

# port budgets of the partition, one set for every instance, per group of
# ports as in the functional constraints (doc/budgets.rst). "*" holds the
# loosest figures of all groups, and each group tightens it to its own.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.024, 0.170]
output_ns = [0.010, 0.160]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [-0.020, 0.290]
output_ns = [0.010, 0.405]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rck_*"
modes = ["func"]
input_ns = [-0.010, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ans_*"
modes = ["func"]
output_ns = [-0.075, 0.190]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [-0.005, 0.170]
output_ns = [-0.070, 0.160]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.005, 0.380]
output_ns = [-0.065, 0.205]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clear_done"
modes = ["func"]
output_ns = [-0.030, 0.190]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.010, 0.290]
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
input_ns = [0.024, 2.0]
output_ns = [0.010, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [-0.020, 2.0]
output_ns = [0.010, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rck_*"
modes = ["shift"]
input_ns = [-0.010, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ans_*"
modes = ["shift"]
output_ns = [-0.075, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [-0.005, 2.0]
output_ns = [-0.070, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.005, 2.0]
output_ns = [-0.065, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clear_done"
modes = ["shift"]
output_ns = [-0.030, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.010, 2.0]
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
sdc = ["constraints/rce_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# memories of the other levels, for the top's bench that tests this one
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location in the flow"

# The register link is shared by every partition and carries write data,
# but the bank's registers are read-only statistics: an indirect write of a
# count reaches the bank as rck_word, so reg_wdata has no load here.
[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "the bank's registers are read-only statistics; indirect count writes arrive as rck_word (Nechako-RCE interface, Partition ports)"
