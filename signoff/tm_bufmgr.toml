include = "signoff/tm_bufmgr.limits.toml"
design = "designs/tm_bufmgr.json"

[files]
synth = "build/flow/tm_bufmgr/results/asap7/tm_bufmgr/base/1_2_yosys.v"
odb = "build/flow/tm_bufmgr/results/asap7/tm_bufmgr/base/6_final.odb"
gds = "build/flow/tm_bufmgr/results/asap7/tm_bufmgr/base/6_final.gds"

# one SDC for every mode; SIGNOFF_MODE selects the case analysis
[[mode]]
name = "func"
sdc = ["constraints/tm_bufmgr/tm_bufmgr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tm_bufmgr/tm_bufmgr.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tm_bufmgr/tm_bufmgr.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tm_bufmgr/tm_bufmgr.sdc"]

# Port budgets of the partition (flow/budgets.tcl): share of the period outside
[[timing.port]]
name = ["link_read_*"]
input_pct = [0, 35]

[[timing.port]]
name = ["return_*"]
output_pct = [0, 82]

[[timing.port]]
name = ["alloc_*"]
input_pct = [0, 52]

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
reason = "the configuration request bus has the same ports at every partition; the buffer manager's registers are read-only counters and status, so no write data is used"

# The partition's bench is the slice's, which also holds the schedulers' register files
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/tm_macro_fault_pkg.sv", "tb/macros/tm_regfile_model.sv", "tb/macros/fakeregfile_64x64.sv"]
