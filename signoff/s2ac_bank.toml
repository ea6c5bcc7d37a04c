include = "signoff/s2ac_bank.limits.toml"
design = "designs/s2ac_bank.json"
patience = 4

# The build folder; a run of another folder passes -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/s2ac_bank/1_synth.v"
odb = "$build/s2ac_bank/6_final.odb"
gds = "$build/s2ac_bank/6_final.gds"

# Committed partition abstract against the one just built
# make handoff-abstracts refreshes the committed copies from a build.
[[rebuilt]]
committed = "handoff/base/s2ac_bank/s2ac_bank.lef"
built = "$build/s2ac_bank/s2ac_bank.lef"

[[rebuilt]]
committed = "handoff/base/s2ac_bank/s2ac_bank_*.lib"
built = "$build/s2ac_bank/s2ac_bank_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/s2ac_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/s2ac_bank.shift.sdc"]

# Partition budgets, derived from the top's pipeline in the plan, section Port budgets
[[timing.port]]
name = ["op_*", "core_rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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
