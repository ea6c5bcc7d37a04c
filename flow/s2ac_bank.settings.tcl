# S2AC bank settings

set design s2ac_bank
set clock_period 943

# Threads of every OpenROAD run
set thread_count 8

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
# The five SRAMs stand in one row along the north edge, so that no wire has
# to cross a macro and the band below the row carries every west-to-east
# wire. The first routed row of SRAMs needed 2,644 um2 of cells and 1,649
# taps, 44.4% of a 96.12 um core, so the core is cut to 348 rows for 46%.
set core_height 93.96
set core_width 99.63
set tag_channel 6.2
set attr_column 3.0
set tag_sram_pattern {*u_tag*}
set attr_sram_pattern {*u_attr*}
set macro_halo 1.0
set pin_face_keepout 1.5

# Power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.0
# The grid keeps its straps 0.5 um from the SRAMs, half the rows' keep-out.
# At 1.0 um the only VDD strap over the first tag channel was cut, and its
# 160 rows had no supply.
set pdn_macro_halo 0.5

# Placement
# The first routed pass left 9,711 markers after the first iteration of
# detailed routing, spread over the whole core rather than at the SRAM pins,
# with M2 and M3 near half full on the global routes and M4 and M5 under a
# fifth. The cells are therefore spread further and placed with routability
# in view.
set place_density 0.55
set place_routability 1
# Setup is repaired 10 ps past the clock, because the extracted wires of the
# second pass read up to 23 ps slower than the global routes.
set setup_margin 10
set chain_plan {core_clk 0 4}
set chain_column_width 10.0
set sync_first_stage_pattern {*first_stage*}
set image_resolution 0.18

# Clock tree
set sram_clock_pin clk
# The second pass's tree of RVT buffers reached the registers 273 to 318 ps
# after the clock pin at SS. SLVT buffers take a third off each level, and
# the tree is a small part of the cell count.
set clock_buffer_flavor SL
# Each region entry's attribute flops sit beside the gather logic, up to
# 45 um from its address flops, and leaves that spanned both reached 147 ps of
# clock slew at TT. Leaf clusters are held to 20 um across.
set cts_extra_args {-sink_clustering_size 16 -sink_clustering_max_diameter 20}
# Flat timing reads hold inside the partition a few ps worse than the
# partition alone, so hold is repaired with this margin in ps.
set hold_margin 8
# Hold repair had buffered the drivers of nets shared by the tag SRAMs' data
# inputs and the compare logic, which put 90 ps into the compare's setup path
# to the attribute SRAM. Each SRAM gets its own branch of such a net first.
set sram_input_branches 1
set sram_branch_buffer BUFx2_ASAP7_75t_R

# Routing
# At the stock 0.25 the second pass's wires across the tag SRAM columns
# overflowed over the macros. The SRAM row leaves them a full-width band, and
# 0.10 still ends global routing clean.
set layer_adjustment 0.10
# In the first routed pass, M2 held 5,054 of the 9,711 markers after the
# first iteration of detailed routing and M3 2,772, while M4 and M5 carried
# under a fifth of their tracks on the global routes. Heavier adjustments on
# M2 and M3 move wires up; on the first pass's clock-tree database they left
# no overflow, with M4 at 21% and M5 at 11%.
set layer_adjustments {M2 0.30 M3 0.25 M4 0.05 M5 0.05}
# Slew and capacitance are repaired on the global routes with a margin,
# because the second pass's extracted wires left 44 pins over the slew limit
# at FF that the global routes had passed.
set repair_design_margins {-slew_margin 20 -cap_margin 10}
# The router stops at no markers, or after this many iterations
set droute_end_iter 12

# Timing ECO on the routed database
# The first pass ended at -59.2 ps of setup at SS and -20.5 ps of hold at FF
# on its extracted wires, after repair on global-route estimates. On the
# second pass's routed database (240 markers left, setup -22.8 ps, hold
# -25.5 ps) the stage resized 14 cells and added 120 hold buffers, which
# left 306 nets to route. Incremental detailed routing stood at 1,156, 532,
# 514 and 217 markers after iterations 0 to 3, each about 15 to 30 minutes on
# 3 threads. On the routed SRAM-row partition of 79e9e07 (setup -4.7 ps) it
# resized 2 cells and added 22 hold buffers, and 48 nets went from 263 to 11
# markers in four iterations, so the router may now run to its own end.
set eco_stage 1
set eco_droute_end_iter 12
# The pin scan_in[3] stood 20 nm from the partition's own VSS strap on M5,
# where the spacing rule M5.S.1 asks 24 nm; the stage moves such pins to
# clear tracks.
set eco_move_pins 1

# Finish
# The placer fills a gap only with the Vt flavor of its neighbours, so every
# flavor's fillers are given.
set filler_masters {}
foreach tag {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
