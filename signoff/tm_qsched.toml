include = "signoff/tm_qsched.limits.toml"
design = "designs/tm_qsched.json"

[files]
synth = "build/flow/tm_qsched/results/asap7/tm_qsched/base/1_2_yosys.v"
odb = "build/flow/tm_qsched/results/asap7/tm_qsched/base/6_final.odb"
gds = "build/flow/tm_qsched/results/asap7/tm_qsched/base/6_final.gds"

# one SDC for every mode; SIGNOFF_MODE selects the case analysis
[[mode]]
name = "func"
sdc = ["constraints/tm_qsched/tm_qsched.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tm_qsched/tm_qsched.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tm_qsched/tm_qsched.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tm_qsched/tm_qsched.sdc"]

# Port budgets of the partition (flow/budgets.tcl): share of the period outside
[[timing.port]]
name = ["cand_*"]
output_pct = [0, 75]

[[timing.port]]
name = ["ready"]
output_pct = [0, 70]

[[timing.port]]
name = ["head_*"]
input_pct = [0, 48]

[[timing.port]]
name = ["grant_*"]
input_pct = [0, 35]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 55]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/tm_macro_fault_pkg.sv", "tb/macros/tm_regfile_model.sv", "tb/macros/fakeregfile_64x64.sv"]

# The partition's bench is the slice's, which also holds the buffer manager's register files
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/tm_macro_fault_pkg.sv", "tb/macros/tm_regfile_model.sv", "tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains where a chain passes from one clock tree to another (free to a gated read-data tree, or between two gates); each is open while its launching clock is low, so the bit moves half a cycle later and tree skew cannot cost hold"

[[allow]]
what = "unread_input"
names = ["bus_write_data"]
reason = "the configuration request bus has the same ports at every partition; no writable register of a scheduler is wider than 13 bits, so bits 13 to 31 of the write data are unused"
