# Reset check netlist

yosys -import

set out $::env(XCHECK_OUT)
set rtl_files $::env(XCHECK_FILES)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the clock gate and the SRAMs as black boxes
foreach lib {asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib fakeram_256x64.lib fakeram7_128x64.lib} {
  read_liberty -lib $lib_dir/$lib
}

# Read the RTL
# Arrays are read as plain registers to skip the memory passes, which spent
# most of a minute on the fill credits of s2ac_miss_merge.
puts "reset_xcheck: reading [llength $rtl_files] RTL files"
read_slang --keep-hierarchy --no-implicit-memories -D SYNTHESIS --compat=vcs --ignore-assertions --top s2ac_top {*}$rtl_files
setattr -unset init
hierarchy -check -top s2ac_top

# Map to generic gates and flops
synth -top s2ac_top -noabc

# Unmap clock enables and synchronous resets
# write_verilog renders such a flop as an if statement, which takes the else
# branch on an unknown enable or reset. A multiplexer ahead of a plain flop
# instead gives an unknown wherever its two inputs differ.
dffunmap

# Tie undefined constants low, as the flow's synthesis does
setundef -zero
opt_clean -purge

# Allow only plain gates and flops
# The reset synchronizers keep their asynchronous clear, whose if statement is
# exact here because the bench drives both reset ports known.
select -assert-none {t:$* t:$_DFF_P_ t:$_DFF_PN0_ t:$_NOT_ t:$_AND_ t:$_OR_ t:$_XOR_ t:$_MUX_ %u %u %u %u %u %u %d}

# Write the netlist
tee -q -o $out/stat.json stat -json -top s2ac_top
write_verilog -noattr $out/netlist.v
