include = ["signoff/scp.limits.toml", "signoff/scp_a0.limits.toml", "signoff/scp_power.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/scp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/scp/base/6_final.odb"
gds = "build/flow/results/asap7/scp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement; scan_out is tied low in the RTL"
