# Placement

source flow/common.tcl
source flow/scan.tcl

# Global placement
# The stage runs in two steps, so that CI can stop after global placement.
if {[info exists partition_masters]} {
  source flow/partition.tcl
}
if {$::env(S2AC_STEP) eq "global"} {
  load_stage 3_pdn.odb
  if {[info exists partition_masters]} {
    align_partition_clocks
  }
  set_dont_use $dont_use_cells
  set placement_options [list -timing_driven -density $place_density -pad_left 1 -pad_right 1]
  if {[info exists place_routability] && $place_routability} {
    lappend placement_options -routability_driven
  }
  global_placement {*}$placement_options

  # Spread the buffers of timing-driven placement with their regions
  # The buffers that timing-driven placement keeps join no region, so the
  # placer counted them against no region's density and left them piled on
  # the region's own cells: at the top, bins of 10 um in the table's region
  # held up to 89% cell area and 3,626 pins (placement of 7cbf457), where
  # the partition's bins hold at most 54% and 1,789. A level may have the buffers
  # join the region they stand in and the placer start again from where the
  # cells stand, timing-driven but keeping no new buffers.
  if {[info exists place_respread] && $place_respread} {
    puts "regions: [join_regions] timing-driven buffers joined their regions"
    set respread_options [list -skip_initial_place -density $place_density -pad_left 1 -pad_right 1]
    if {![info exists place_respread_timing_driven] || $place_respread_timing_driven} {
      lappend respread_options -timing_driven -keep_resize_below_overflow 0
    }
    global_placement {*}$respread_options
  }

  # Connect the supplies of the buffers that timing-driven placement added
  global_connect
  save_stage 4_1_global.odb
  exit
}
load_stage 4_1_global.odb
if {[info exists partition_masters]} {
  align_partition_clocks
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stitch scan chains by placement
# Flops that land the partitions' chains are chosen first and stay off the
# top's chains.
set landing {}
set landing_flops {}
if {[info exists partition_masters]} {
  set landing [choose_landing_flops core_clk $sync_first_stage_pattern]
  foreach pair $landing {
    lappend landing_flops [lindex $pair 1]
  }
}
foreach {clock first count} $chain_plan {
  set chains [stitch_chains $clock $count $chain_column_width $sync_first_stage_pattern $landing_flops]
  set index $first
  foreach flops $chains {
    if {[info exists chain_ends_near_ports] && $chain_ends_near_ports} {
      set flops [end_near_port $flops scan_out\[$index\] $sync_first_stage_pattern]
    }
    connect_chain $flops scan_in\[$index\] scan_out\[$index\]
    incr index
  }
}
if {[llength $landing]} {
  land_partition_chains $landing
}
remove_dangling [$block findNet scan_tie_low_net]

# Port buffers and electrical repair
# scan_en reaches every scan flop. Under its case analysis, buffer_ports skips
# it and repair_design sees a constant, which left it unbuffered with a slew
# of tens of ns, so the case analysis is lifted here and the net gets a tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Setup repair at SS, with FF loaded so that repair does not break hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Timing at SS in functional mode
estimate_parasitics -placement
set report $build_dir/reports/place_timing.txt
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# Partition utilization
# Standard cells and taps over the core less the macros, without fill or decap.
set cell_area 0.0
set macro_area 0.0
set flavors [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set summary [open $build_dir/reports/place_summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui $wns]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $summary [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary "placed_cells $cells"
dict for {flavor count} $flavors {
  puts $summary [format "vt_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $summary
set handle [open $build_dir/reports/place_summary.txt r]
foreach line [split [string trim [read $handle]] "\n"] {
  puts "place: $line"
}
close $handle
set slvt_share [expr {double([dict get $flavors SL]) / max($cells, 1)}]
if {$slvt_share > $slvt_share_limit} {
  error [format "place: SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}

# Picture of the placed level, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution $image_resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/reports/place.png

save_stage 4_place.odb
write_verilog $build_dir/4_place.v
