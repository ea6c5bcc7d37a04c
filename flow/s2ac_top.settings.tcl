# S2AC top settings

set design s2ac_top
set clock_period 943

# Synthesis
set vt_flavors {RVT LVT SLVT}
set slvt_share_limit 0.32
set synth_blackboxes {s2ac_bank}
# One tie cell drove 166 constant pins across the die (fill landing bits and
# parking SRAM write data) at 1.83 ns of slew; each constant bit gets its
# own tie cell, which placement puts beside its load.
set tie_cell_per_bit 1
# The table loop's units are mapped for delays of their own (flow/synth.tcl):
# the key compare is mapped for 100 ps and the table's logic for 450 ps.
set synth_delay_targets {s2ac_key_match* 100 s2ac_miss_merge* 450}
# Both are mapped after delay-oriented restructuring (SOP balancing, &if -g,
# and &synch2), which abc's default script for a delay target leaves out: the
# table's logic then reaches 449 ps in abc's own estimate instead of 485 ps.
set synth_delay_script {
strash; &get -n; &fraig -x; &put; scorr; dc2; strash; &get -n; &st; &syn2; &if -g -K 6; &synch2; &dch -f; &nf -D {D}; &put; buffer; upsize -D {D}; dnsize -D {D}; stime -p
}
# Flops without a scan twin are barred. DFFASRHQN stays allowed because the
# reset synchronizers need its asynchronous clear, and they stay off the chains.
# The scan flops of drive 2 to 4 stay allowed, so that repair can size the
# table loop's registers: held at SDFHx1, a stored key register that drives
# four banks' compares and the key select took 125 ps from clock to output
# (tree of 8806e2c). Synthesis maps no flop to them, since their next state
# is the scan multiplexer, and the scan swap takes SDFHx1 by name.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* SDFHx1_* ICG* DHL* DLL*}

# Macros and the partition abstract
# The partition is taken from the same build folder as the top, and a trial
# can point the top at views in another folder
set partition_dir build/s2ac_bank
if {[info exists ::env(S2AC_BUILD)]} {
  set partition_dir [file join [file dirname $::env(S2AC_BUILD)] s2ac_bank]
}
if {[info exists ::env(S2AC_PARTITION_DIR)]} {
  set partition_dir $::env(S2AC_PARTITION_DIR)
}
set macro_lefs [list $lef_source/fakeram_256x64.lef $lef_source/fakeram7_128x64.lef $partition_dir/s2ac_bank.lef]
set macro_libs [list $lib_source/fakeram_256x64.lib $lib_source/fakeram7_128x64.lib]
set corner_macro_libs(ss) [list $partition_dir/s2ac_bank_slow.lib]
set corner_macro_libs(ff) [list $partition_dir/s2ac_bank_fast.lib]
set sram_masters {fakeram_256x64 fakeram7_128x64}

# Constraints
set func_sdc constraints/s2ac_top.func.sdc
set shift_sdc constraints/s2ac_top.shift.sdc

# Floorplan
set top_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set core_margin 2.16
set repair_growth 0.15
set target_utilization 0.46
set bank_pattern {u_bank*}
set bank_channel 6.0
set north_strip 20
set south_strip 28
# The width follows from the column's height at this height over width, and
# the east strip takes what the west strip and the column leave. At 2.0 the
# table's logic east of its SRAM stack was a column 38 um wide and 123 um
# tall, whose vertical layers overflowed by 25,000 edges at global route
# (tree of 5a11da1). At 1.7 the table's box is as tall as the stack and about
# twice as wide.
set aspect_ratio 1.7
set west_strip 40
set context_sram_pattern {*u_domain_cache*}
set parking_sram_pattern {*u_miss_merge*}
set sram_gap 3.0
set macro_halo 1.0

# Placement regions by unit
# The walker stage is the walker link's request and response buffers, and
# the slot registers are the distributor's bank-slot register.
# Each box holds its unit at 40%, so that the placer can meet its density
# target once the buffers of timing-driven placement join the box: at 50% the
# table's box needed 56% against a target of 55%.
set region_utilization 0.4
set region_gap 2.0
set slot_column 6.0
set attribute_pin_span 40.0
set merge_min_width 16.0
set ahb_pin_span 50.0
# The table's loop starts with each offer bit's fan-out to 18 compares, so
# its box is kept as tall as its SRAM stack and no wider than its logic
# needs. At 70% in a column 38 um wide the vertical layers overflowed; at 50%
# in a box 75 um wide east of the SRAMs placement met timing and global
# routing left no overflow, where 60% placed at -22.9 ps (runs of 3356e77
# and c0e37aa). The box now takes 40% like the others (see the
# region utilization).
set table_region_utilization 0.4
set table_patterns {u_miss_merge.* u_domain_cache.*}
set walker_patterns {u_miss_merge.walk_req_* u_miss_merge.u_request_head_gate.* u_miss_merge.walk_rsp_ready* u_miss_merge.request_tail* u_miss_merge.request_valid* u_miss_merge.response_tail* u_miss_merge.u_request_tail_gate.* u_miss_merge.u_response_tail_gate.*}
set merge_patterns {u_response_merge.*}
set ahb_patterns {u_ahb_regs.*}
set distributor_patterns {u_distributor.*}
set slot_patterns {u_distributor.op_valid* u_distributor.op_kind* u_distributor.op_data*}

# Power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.0
# The partitions draw their current at the centres of their M5 pins, and
# with M6 and M7 pairs every 10.7 and 10.8 um their pins read 15.3 mV of
# drop against the top's 10.5 mV share. Pairs at half those pitches read
# 8.1 mV there and 9.0 mV at the worst cell of the top.
set upper_pitch 5.4
set m6_pairs_per_partition 20
# Half the rows' keep-out, so that the straps reach every row's rails
set pdn_macro_halo 0.5

# Placement
set place_density 0.55
# The placer's timing-driven buffers join their regions and the placer
# spreads them from where they stand (flow/place.tcl). Without it the
# table's densest bins held 88% cell area at 40%; without keeping the
# buffers at all, placement read -101.7 ps.
set place_respread 1
# Electrical repair buffers a long wire in a straight line, across a
# partition too: one buffer stood 30 um inside u_bank1, beyond the legalizer's
# default reach of 27 um (placement with the scan flops of drive 2 to 4
# allowed). The legalizer may move a cell up to 80 um, in microns.
set detail_place_max_displacement {80 80}
set setup_margin 0
set chain_plan {core_clk 16 7 fabric_clk 23 1}
set chain_column_width 10.0
# The top's serpentine ends far from the south-edge scan outputs, so each
# chain ends at the flop nearest its output port
set chain_ends_near_ports 1
set sync_first_stage_pattern {*first_stage*}
set image_resolution 0.24

# Clock tree
set sram_clock_pin clk
# The first passes built the tree of RVT buffers 17 levels deep, with 528.6
# to 827.6 ps of insertion at SS; the top's tree takes LVT buffers.
set clock_buffer_flavor L
set gate_flavor L
set partition_masters {s2ac_bank}
set partition_clock_pin core_clk
set partition_latency_report $partition_dir/reports/final.txt
# Clock wires are estimated on M6 and M7, where the trunk runs on a rule of
# double spacing at the default width. The kit's deck bars a wire whose width
# is an even multiple of the layer's minimum (rules M4.W.3 to M7.W.3), and the
# double-width trunk of the first routed top left 51 rectangle-only markers
# on M4 and M5 where its wide wires met default-width pin and via shapes
# (route of the tree of e4acca1). Spacing halves the coupling only; the wire
# estimate already takes the default width.
set clock_wire_layers {M6 M7}
set clock_trunk_spacing {M4:M7 *2}
# The rule also fell on the short top nets of gated subtrees in the table's
# dense region, and global routing then spent its extra iterations lifting
# it one net at a time (30 nets in 20 minutes on the tree of 5a11da1).
# Only nets that span more than this many um take it.
set clock_trunk_min_span 60.0
# The tree builder put the 116 clock gates on a tree of their own and
# balanced it against the registers only at the root, so every gated
# register came late by its gate and subtree. Each gate is hung on the
# register tree instead, early by half its subtree: hung early by all of it,
# the gates' enables lost that much of the cycle (-259.9 ps at the entry
# gates of the miss-merge table before repair).
set gates_on_register_tree 1
set gate_hang_share 0.5
# The table's entry and offer gates open from registers, so they are hung
# early by their whole subtree, and the entry keys and offers, which the loop
# starts from, line up with the registers that it ends at.
set gate_full_hang_patterns {u_miss_merge.g_entry*.u_gate.u_cell u_miss_merge.g_offer*.u_offer.g_entry*.u_gate.u_cell}
set gate_hang_tolerance 10.0
set gate_wire_delay 0.2
set gate_tap_cell BUFx4_ASAP7_75t_L
set gate_tap_delay 20.0
# The table's entry gates open from the allocation staging registers and its
# offer gates from the take registers, so the loop ends at register inputs
# and these gates take the register tree like the others. Offer gates split
# into copies that drove their registers directly still lost the copy's
# delay and setup in the loop when the take opened them in its own cycle
# (record Allocation staging in the miss-merge table), and no gate is split
# now.
# Registers behind a gate still arrive later than the others by half the
# gate's subtree, 146.4 ps of spread in all, so early branches are padded up
# to the arrival that 97% of the sinks reach, in two passes. BUFx2 (RVT)
# gave about 25 ps a cell in front of the tree's buffers. The partition pins
# are hung 40 ps early and padded up with the rest.
set clock_pad_quantile 0.97
set clock_pad_tolerance 8.0
set clock_pad_cell BUFx2_ASAP7_75t_R
set clock_pad_delay 25.0
set clock_pad_shares {0.8 1.0}
set partition_hang_early 40.0
# The table's loop starts at the offer registers, whose own inputs have at
# least 387 ps to spare, and padding had lifted their branches above the
# gates by two pads (59 ps): on the tree of f94eec4 the offer register of
# the worst path was clocked at 545.5 ps and the state register it ends at
# at 474.1 ps. Padding counts the offer registers 70 ps late, so that they
# lead the registers that the loop ends at.
set clock_pad_lead_patterns {u_miss_merge.g_offer*.u_offer.offer_*}
set clock_pad_lead 70.0
# The fill arbitration's second-slot registers launch into the port entry
# gates' enables, which miss setup by 87 to 153 ps once the gates are hung
# early by their subtree, while their own inputs have 184 to 278 ps to
# spare (tree of 5a11da1 before repair). They are clocked 100 ps early.
set early_register_patterns {u_distributor.fill_second_slot*}
set register_hang_early 100.0
# Setup repair after the tree and at global route
# This OpenROAD's iteration limit ends only the passes on one endpoint, and
# repair then goes on to the next endpoint in its scope: with the worst
# fifth of 992 endpoints in scope it passed its limit of 300 and was
# stopped at 314 (record Allocation staging in the miss-merge table).
# Repair therefore follows only the worst path, moving on as the worst
# endpoint changes, and the limit ends it. It made about 5 iterations a
# minute there and gained little after 110.
set setup_repair_tns 0
set setup_repair_args {-max_iterations 150 -verbose}
# Setup repair on the tree of 3356e77 strung 30 rebuffer cells in series
# between an offer register and its replay register, which then missed setup
# by 43.9 ps. Without the chain the path read -30.9 ps. Such chains are
# removed after each setup repair.
set repair_chain_min_length 4
# Hold repair may add delay on paths that miss setup, since a hold miss
# fails at every clock period and the loop's paths miss setup until the
# offer stage comes.
set hold_repair_args {-allow_setup_violations -verbose}
# Most hold misses after the tree are single paths into port and scan
# inputs, which chains of buffers at the endpoint mend in bulk before the
# tool's repair takes the rest. BUFx2 gives about 14 ps at FF and 30 ps at
# SS on one register input.
set hold_bulk_cell BUFx2_ASAP7_75t_R
set hold_bulk_rounds 3
set hold_bulk_fast_delay 14.0
set hold_bulk_slow_delay 30.0
# Flat timing reads hold inside the partition a few ps worse than the
# partition alone, so hold is repaired with this margin in ps.
set hold_margin 8

# Routing
# With 0.25 on every layer, global routing of the tree of 3356e77 removed
# its overflow by detours on M2 and M3 in the table's region, which read
# -157.7 ps, and detailed routing left 37,835 markers after its first
# iteration, most of them on M2 and M3. With the partition's split, which
# leaves M4 to M7 nearly whole, the same tree routes globally without
# overflow in 6 extra iterations and reads -70.6 ps, with the latest
# register at 545.9 ps instead of 574.3 ps.
set layer_adjustments {M2 0.30 M3 0.25 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
# The global router assigns layers by resistance as well as by congestion
# and vias. Without it the routed top of e4acca1 carried 326 mm of wire on
# M3 and 12 mm on M7; with it one global-route pass on the tree of the
# trunk rule of double spacing (placement of 07990a1) read -58.7 ps of
# setup (TNS -16,111 ps) instead of -85.0 ps (TNS -25,247 ps), the same
# 1,369 overflowed edges, and three times the wire on M7 (the clock too: its
# mean latency 552.0 ps against 601.3 ps, but hold -19.7 ps against -16.5 ps).
set global_route_args {-resistance_aware}
# The kit's LEF has no antenna rules, and the antenna check on the top's
# global routes ran for over 30 minutes on one core, so the top leaves
# antennas to sign-off.
set check_antennas_in_flow 0
# Timing is repaired on the routed database by the ECO stage. On the tree of
# 3356e77, repair on the global routes took setup from -157.7 to -192.4 ps
# and hold from -25.3 to -44.4 ps once the repaired nets were routed again.
set repair_timing_on_global_routes 0
# The top is routed in detail without a floor on global-route slack, so that
# timing, routing, DRC and IR are read on extracted wires. Global routes read
# the tree later than placement parasitics did (wide-rule trunks at default
# width, on M4 and M5 where the tree was built for M6 and M7, the latest
# register 55 ps later), and the table's offer-key nets 100 to 150 ps a stage
# slower after detours. After repair_design on them, setup read -209.5 ps
# and hold -57.9 ps (tree of 3356e77). That miss is recorded, not waived.
# On the spread placement the router took the markers from 25,219 to 123 in
# eight iterations, then to 110 in three more, all on M4 and M5 (87
# rectangle-only, 23 spacing), at 3 to 4 minutes an iteration, where its
# own limit is 64 iterations (route stage of f94eec4). The ECO stage's first
# round takes every signal wire off and routes again, so the route stage's
# wires serve only the extraction that the round repairs on. The stage ends
# after its second iteration: on the route stage of 9b67dc9 the first two
# left 1,930 markers in 56 minutes, and the fourteen after them took 24
# minutes more to 4 markers.
set droute_end_iter 1

# Timing ECO on the routed database
set eco_stage 1
# On the routed top of 345c33e the ECO stage's detailed routing of its 3,772
# changed nets took 23 and 22 minutes for its first two iterations, as long
# as a full routing's, and then stopped on DRT-1231. The stage now takes
# every signal wire off and routes from the global routes, and may then
# also buffer for setup. Sizing alone took setup from -73.2 to -11.6 ps
# there; the margin allows for the new wires, which differ from the
# extracted ones. A functional ECO (an edit script) and a second round keep
# the wires of the nets that they do not touch.
set eco_full_reroute 1
# The top's M5 straps reach the die edge, where 28 port pins touched or
# crowded them, so the ECO stage moves those pins to clear tracks.
set eco_move_pins 1
# The first round's routing ends after its sixteenth iteration, so that it
# writes its database and the markers' places.
set eco_droute_end_iter 15
# On the first round of 5ce6f33, repaired at margins of 5 ps (setup) and
# 8 ps (hold) before routing, sign-off read -3.6 ps of setup on an output
# and -3.5 ps of hold at FF: the new wires and sign-off's own extraction
# took 10.2 ps and 11.5 ps off the repaired figures. The first round
# therefore repairs at 12 ps and 14 ps, about 2 ps over those losses.
set eco_setup_margin 12
set eco_hold_margin 14
set eco_setup_rebuffer_args {-max_iterations 150 -verbose}
# The first round of c09ef51 routed clean, but it had judged the new wires
# on their global routes: sign-off read -50.6 ps of setup from walk_req_ready
# to u_miss_merge.walk_req_data[36]_reg (a 136 um wire behind one BUFx6f,
# 289.7 ps of slew at the D pin) and 33 pins over the 320 ps slew limit at
# SS, worst 381.9 ps. A second round on the routed database repairs on the
# extracted wires, slew and capacitance first, then setup with buffers
# allowed after sizing, and hold, at margins of its own, and routes only
# the nets that it changes.
set eco_rounds 2
set eco_round_repair_design_args {-slew_margin 10 -cap_margin 10}
set eco_round_rebuffer 1
set eco_round_setup_margin 5
set eco_round_hold_margin 6
# A tie net shared by several cells gets a tie cell beside each load.
set eco_round_split_tie_nets 1
# The top's routed database starts with hundreds of endpoints that miss
# setup, so the ECO stage's setup repair was to be bounded like the one after
# the tree (setup repair arguments). The bound does not hold there: on the
# routed tree of e4acca1 the repair went on past 300 iterations, at 410 after
# 62 minutes (-120.8 to -83.0 ps), and the stage was stopped. The repair
# after the tree takes the worst endpoint only (setup repair share 0), and
# there the same kind of bound has ended every run; the ECO stage's repair
# at the top now does the same. Not yet run on a routed top.
set eco_setup_repair_tns 0
set eco_setup_repair_args {-max_iterations 300 -verbose}
# The first round routes every net again, so the route stage's markers need
# no handling of their own; the wide rule stays on every clock net.
set eco_reroute_marker_nets 0

# Finish
# The placer fills a gap only with the Vt flavor of its neighbours, so every
# flavor's fillers are given.
set filler_masters {}
foreach tag {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
