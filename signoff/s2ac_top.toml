include = "signoff/s2ac_top.limits.toml"
design = "designs/s2ac_top.json"
patience = 6

# The build folder; a run of another folder passes -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/s2ac_top/1_synth.v"
odb = "$build/s2ac_top/6_final.odb"
gds = "$build/s2ac_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/s2ac_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/s2ac_top.shift.sdc"]

# Scan ports carry no traffic in functional mode; they are held to the budget
# of their chain's clock domain, as the plan states in section Port budgets
[[timing.port]]
name = ["scan_in[23]", "scan_out[23]"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "s2ac_bank"
lef = "$build/s2ac_bank/s2ac_bank.lef"
gds = "$build/s2ac_bank/6_final.gds"
lib = { slow = "$build/s2ac_bank/s2ac_bank_slow.lib", fast = "$build/s2ac_bank/s2ac_bank_fast.lib", typical = "$build/s2ac_bank/s2ac_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Clock-domain crossings of the AHB-Lite register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_toggle", "u_ahb_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register handshake, each through s2ac_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_index", "u_ahb_regs.held_write", "u_ahb_regs.held_wdata", "u_ahb_regs.core_rdata"]
reason = "held address, write data and read data, used only once the synchronized toggle shows them stable"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "each reset reaches only the reset synchronizers of the domains that it clears"

[power]
workload = "test=workload"
