include = "signoff/tm_slice.limits.toml"
design = "design.json"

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
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan outputs low"
