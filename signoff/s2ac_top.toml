include = "signoff/s2ac_top.limits.toml"
design = "designs/s2ac_top.json"
patience = 6

[files]
synth = "build/s2ac_top/1_synth.v"
odb = "build/s2ac_top/6_final.odb"
gds = "build/s2ac_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/s2ac_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/s2ac_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "s2ac_bank"
lef = "build/s2ac_bank/s2ac_bank.lef"
gds = "build/s2ac_bank/6_final.gds"
lib = { slow = "build/s2ac_bank/s2ac_bank_slow.lib", fast = "build/s2ac_bank/s2ac_bank_fast.lib", typical = "build/s2ac_bank/s2ac_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
