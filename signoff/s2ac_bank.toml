include = "signoff/s2ac_bank.limits.toml"
design = "designs/s2ac_bank.json"
patience = 4

[files]
synth = "build/s2ac_bank/1_synth.v"
odb = "build/s2ac_bank/6_final.odb"
gds = "build/s2ac_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/s2ac_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/s2ac_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
