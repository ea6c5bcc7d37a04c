# Timing ECO on the routed database
#
# Reads the routed level, extracts its wires, repairs setup at SS and hold at
# FF on the extracted parasitics, and routes only what the repair changed.
# Cells that the repair did not touch stay where they are; new and resized
# cells are legalized around them, and only the nets whose pins changed or
# moved lose their wires before the incremental routing.

source flow/common.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
load_stage 5_2_route.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_scan_free $func_sdc

# Parasitics of the routed wires, for both corners
proc read_extracted {name} {
  global build_dir rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
read_extracted eco_before
proc report_slack {label} {
  puts [format "eco: %s setup wns_ps %.1f tns_ps %.1f" $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "eco: %s hold wns_ps %.1f tns_ps %.1f" $label [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack extracted

# Signature of each net: its pins and where their cells stand
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PORT [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics
# Setup is repaired by sizing, pin swaps and Vt only: rebuffering needs a
# global route of the net, which the routed database no longer has for every
# net (RSZ-0074 on the first trial). Hold repair adds delay buffers.
# The routed database keeps no global routes, so the incremental start
# routes every net again and needs the level's layer adjustments; the
# stage's first trial on the partition ran without them and wrote 191,768
# guides, after which detailed routing stood at 497,811 markers.
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
}
global_route -start_incremental
if {![info exists eco_setup]} {
  set eco_setup 1
}
if {$eco_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,swap,vt_swap"
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# Legalize only new and resized cells
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_connect

# Take the wires off every net whose pins changed or moved
set after [net_signatures $block]
set changed 0
dict for {name signature} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco: $added cells added, $changed nets to route again"

# Route what changed
global_route -end_incremental
set drc_report $build_dir/reports/eco_drc.rpt
if {![info exists eco_droute_end_iter]} {
  set eco_droute_end_iter 10
}
detailed_route -output_drc $drc_report -droute_end_iter $eco_droute_end_iter -verbose 1
set violations [count_router_markers $drc_report]
puts "eco: detailed route violations $violations"

# Slack on the wires as routed now
read_extracted eco_after
report_slack routed
save_stage 5_3_eco.odb
