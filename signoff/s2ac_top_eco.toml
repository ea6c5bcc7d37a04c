include = "signoff/s2ac_top.limits.toml"
design = "designs/s2ac_top_eco.json"
patience = 6

# The build folder; a run of another folder passes -D build=PATH
[vars]
build = "build"

# The ECO revision's netlist is the synthesis of the patched RTL, and its
# layout is the ECO script's result on the base revision's final database
[files]
synth = "$build/eco/s2ac_top/1_synth.v"
odb = "$build/eco/s2ac_top/6_final.odb"
gds = "$build/eco/s2ac_top/6_final.gds"

# Keep the pins, the outline and the clock tree of the base revision
[frozen]
start = "$build/s2ac_top/6_final.odb"
keep = ["pins", "outline", "clock_tree"]
except = ["u_distributor.fill_run*"]
reason = "revision B0 adds the distributor's consecutive-fill count, whose eight flops are the only new sinks of the clock tree, each on the existing leaf of the nearest distributor register on the ungated core clock"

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

# Inputs that the specification leaves unread (interface specification,
# sections Request word, Walk response word and Registers)
[[allow]]
what = "unread_input"
names = [
  "req0_data[70]", "req0_data[71]", "req0_data[72]", "req0_data[73]", "req0_data[74]", "req0_data[75]", "req0_data[76]", "req0_data[77]", "req0_data[78]", "req0_data[79]", "req0_data[80]", "req0_data[81]", "req0_data[82]", "req0_data[83]", "req0_data[84]", "req0_data[85]", "req0_data[86]", "req0_data[87]", "req0_data[88]", "req0_data[89]", "req0_data[90]", "req0_data[91]", "req0_data[92]", "req0_data[93]", "req0_data[94]", "req0_data[95]",
  "req1_data[70]", "req1_data[71]", "req1_data[72]", "req1_data[73]", "req1_data[74]", "req1_data[75]", "req1_data[76]", "req1_data[77]", "req1_data[78]", "req1_data[79]", "req1_data[80]", "req1_data[81]", "req1_data[82]", "req1_data[83]", "req1_data[84]", "req1_data[85]", "req1_data[86]", "req1_data[87]", "req1_data[88]", "req1_data[89]", "req1_data[90]", "req1_data[91]", "req1_data[92]", "req1_data[93]", "req1_data[94]", "req1_data[95]",
  "req2_data[70]", "req2_data[71]", "req2_data[72]", "req2_data[73]", "req2_data[74]", "req2_data[75]", "req2_data[76]", "req2_data[77]", "req2_data[78]", "req2_data[79]", "req2_data[80]", "req2_data[81]", "req2_data[82]", "req2_data[83]", "req2_data[84]", "req2_data[85]", "req2_data[86]", "req2_data[87]", "req2_data[88]", "req2_data[89]", "req2_data[90]", "req2_data[91]", "req2_data[92]", "req2_data[93]", "req2_data[94]", "req2_data[95]",
  "req3_data[70]", "req3_data[71]", "req3_data[72]", "req3_data[73]", "req3_data[74]", "req3_data[75]", "req3_data[76]", "req3_data[77]", "req3_data[78]", "req3_data[79]", "req3_data[80]", "req3_data[81]", "req3_data[82]", "req3_data[83]", "req3_data[84]", "req3_data[85]", "req3_data[86]", "req3_data[87]", "req3_data[88]", "req3_data[89]", "req3_data[90]", "req3_data[91]", "req3_data[92]", "req3_data[93]", "req3_data[94]", "req3_data[95]",
]
reason = "request word bits 85:70 carry the requester ID, which S2AC does not use, and bits 95:86 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["walk_rsp_data[84]", "walk_rsp_data[85]", "walk_rsp_data[86]", "walk_rsp_data[87]", "walk_rsp_data[88]", "walk_rsp_data[89]", "walk_rsp_data[90]", "walk_rsp_data[91]", "walk_rsp_data[92]", "walk_rsp_data[93]", "walk_rsp_data[94]", "walk_rsp_data[95]"]
reason = "walk response word bits 95:84 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite access starts on ahb_htrans[1] alone: NONSEQ and SEQ are served alike and IDLE and BUSY are ignored"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "s2ac_bank"
lef = "$build/eco/s2ac_bank/s2ac_bank.lef"
gds = "$build/eco/s2ac_bank/6_final.gds"
lib = { slow = "$build/eco/s2ac_bank/s2ac_bank_slow.lib", fast = "$build/eco/s2ac_bank/s2ac_bank_fast.lib", typical = "$build/eco/s2ac_bank/s2ac_bank_typical.lib" }

[[retimed]]
registers = [
  "u_distributor.g_port[1].entry[66]", "u_distributor.g_port[1].entry[140]",
  "u_distributor.g_port[2].entry[67]", "u_distributor.g_port[2].entry[141]",
  "u_distributor.g_port[3].entry[66]", "u_distributor.g_port[3].entry[67]",
  "u_distributor.g_port[3].entry[140]", "u_distributor.g_port[3].entry[141]",
]
reason = "the port number bits of a port buffer's two entries that are 1; every write stores the port's own number, so synthesis replaces each of these registers with the constant 1"

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the partition copies' scan inputs, which the top's chains feed after stitching, reach only the scan data pins of their chains' first registers (through hold buffers), so with scan_en = 0 they are held at 0"

# Clock-domain crossings of the AHB-Lite register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_toggle_reg", "u_ahb_regs.acknowledge_toggle_reg"]
reason = "request and acknowledge toggles of the register handshake, each through s2ac_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_index[*]_reg", "u_ahb_regs.held_write_reg", "u_ahb_regs.held_wdata[*]_reg", "u_ahb_regs.core_rdata[*]_reg"]
reason = "held address, write data and read data, used only once the synchronized toggle shows them stable"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "each reset reaches only the reset synchronizers of the domains that it clears"

[power]
workload = "test=workload"

# Disturbance of the ECO at the top, from the frozen check
[[goal]]
figure = "eco_disturbed_cells"
value = "cells_added + cells_moved"
max = 300
