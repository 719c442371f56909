include = ["signoff/tm_slice.limits.toml", "signoff/tm_slice.bumps.toml", "signoff/tm_slice.power.toml"]
design = "design.json"

[files]
synth = "build/flow/tm_slice/results/asap7/tm_slice/base/1_2_yosys.v"
odb = "build/flow/tm_slice/results/asap7/tm_slice/base/6_final.odb"
gds = "build/flow/tm_slice/results/asap7/tm_slice/base/6_final.gds"

# one SDC for every mode; SIGNOFF_MODE selects the clock and the case analysis
[[mode]]
name = "func"
sdc = ["constraints/tm_slice/tm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tm_slice/tm_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tm_slice/tm_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tm_slice/tm_slice.sdc"]

# Reset, scan and test status pins in the functional modes, with the streams' share
[[timing.port]]
name = ["rst_n", "scan_in_*", "scan_out_*", "test_bist_*"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in the scan modes, against the 100 MHz scan clock
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# hardened partitions, as built by the flow
[[macro]]
name = "tm_qsched"
lef = "build/flow/handoff/tm_qsched.lef"
gds = "build/flow/tm_qsched/results/asap7/tm_qsched/base/6_final.gds"
lib = { slow = "build/flow/handoff/tm_qsched_slow.lib", typical = "build/flow/handoff/tm_qsched_typical.lib", fast = "build/flow/handoff/tm_qsched_fast.lib" }

[[macro]]
name = "tm_bufmgr"
lef = "build/flow/handoff/tm_bufmgr.lef"
gds = "build/flow/tm_bufmgr/results/asap7/tm_bufmgr/base/6_final.gds"
lib = { slow = "build/flow/handoff/tm_bufmgr_slow.lib", typical = "build/flow/handoff/tm_bufmgr_typical.lib", fast = "build/flow/handoff/tm_bufmgr_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/tm_macro_fault_pkg.sv", "tb/macros/tm_regfile_model.sv", "tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/tm_macro_fault_pkg.sv", "tb/macros/tm_regfile_model.sv", "tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_*", "scan_out_*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it; the RTL ties scan outputs low"
