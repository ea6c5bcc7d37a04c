# S2AC bank settings

set design s2ac_bank
set clock_period 943

# Synthesis
set vt_flavors {RVT LVT SLVT}
set slvt_share_limit 0.32
set synth_blackboxes {}
# Flops without a scan twin are barred. DFFASRHQN stays allowed because the
# reset synchronizers need its asynchronous clear, and they stay off the chains.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICG* DHL* DLL*}

# Macros
set macro_lefs [list $lef_source/fakeram_256x64.lef]
set macro_libs [list $lib_source/fakeram_256x64.lib]
set sram_masters {fakeram_256x64}

# Constraints
set func_sdc constraints/s2ac_bank.func.sdc
set shift_sdc constraints/s2ac_bank.shift.sdc

# Floorplan
set top_layer M5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set core_margin 2.16
set target_utilization 0.46
set repair_growth 0.15
set core_height 88.02
# Setting core_width fixes the outline, which otherwise follows the netlist's
# area at the target utilization.
set region_strip_min 18
set tag_channel 20
set attr_gap 4
set east_strip 8
set tag_sram_pattern {*u_tag*}
set attr_sram_pattern {*u_attr*}
set macro_halo 1.0
set pin_face_keepout 3.0

# Power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.0

# Placement
set place_density 0.62
set setup_margin 0
set chain_plan {core_clk 0 4}
set chain_column_width 10.0
set sync_first_stage_pattern {*first_stage*}
set image_resolution 0.18
