# ECO on a routed database

source flow/common.tcl
source flow/routing_layers.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set start $build_dir/5_2_route.odb
if {[info exists ::env(S2AC_ECO_START)]} {
  set start $::env(S2AC_ECO_START)
}
set start_spef [file rootname $start].spef
set stage_output 5_3_eco
if {[info exists ::env(S2AC_ECO_OUTPUT)]} {
  set stage_output $::env(S2AC_ECO_OUTPUT)
}
set later_round [expr {[file tail $start] eq "5_3_eco.odb"}]
if {[info exists ::env(S2AC_ECO_SPEF)]} {
  set start_spef $::env(S2AC_ECO_SPEF)
}

# Extract the starting database in a session of its own
# Extraction rewrites the wires it reads (patches and end rectangles are
# dropped and each net is written again as one path), so a session that
# extracts must never route or save. The stage's first trial extracted and
# routed in one session, and detailed routing then stood at 497,811 markers.
if {[info exists ::env(S2AC_STEP)] && $::env(S2AC_STEP) eq "extract"} {
  read_db $start
  read_corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $start_spef
  puts "eco: wrote $start_spef"
  exit
}

# Read the routed database with its parasitics
read_db $start
read_corners
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_scan_free $func_sdc
foreach corner {ss ff} {
  read_spef -corner $corner $start_spef
}
proc report_slack {label} {
  puts [format "eco: %s setup wns_ps %.1f tns_ps %.1f" $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "eco: %s hold wns_ps %.1f tns_ps %.1f" $label [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack start
set started [clock seconds]

# Remove fill
remove_fillers

# Record each net's pins and where their cells stand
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

# Move port pins off the supply straps
# The floorplan places the ports before the grid exists, and the top's M5
# straps reach the die edge, where 15 of its M5 pins overlapped a strap and
# 13 more stood closer than the wide-metal spacing (route stage of 9b67dc9).
# On a level that asks for it, each such pin moves along its edge by whole
# tracks to the nearest place clear of every strap and other pin, and its net
# loses its wires.
proc supply_shapes {block layer} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
}
proc pin_clearance {box shapes pins strap_spacing pin_spacing} {
  foreach shape $shapes {
    if {[box_gap $box $shape] < $strap_spacing} {
      return 0
    }
  }
  foreach other $pins {
    if {[box_gap $box $other] < $pin_spacing} {
      return 0
    }
  }
  return 1
}
set moved_pin_nets {}
set dbu [$block getDbUnitsPerMicron]
set pin_layers {}
if {[info exists eco_move_pins] && $eco_move_pins} {
  set pin_layers [[ord::get_db_tech] getLayers]
}
foreach layer $pin_layers {
  if {[$layer getType] ne "ROUTING"} continue
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend pins [list $bterm [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }
  if {![llength $pins]} continue
  set shapes [supply_shapes $block $layer]
  set pitch [$layer getPitch]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  foreach entry $pins {
    lassign $entry bterm box
    lassign $box x0 y0 x1 y1
    set strap_spacing [$layer getSpacing [expr {max($x1 - $x0, $y1 - $y0)}] 0]
    set strap_spacing [expr {max($strap_spacing, [$layer getSpacing [expr {10 * $pitch}] [expr {10 * $pitch}]])}]
    set pin_spacing [expr {2 * [$layer getSpacing]}]
    set others {}
    foreach other $pins {
      if {[lindex $other 0] ne $bterm} {
        lappend others [lindex $other 1]
      }
    }
    if {[pin_clearance $box $shapes $others $strap_spacing $pin_spacing]} continue
    set placed 0
    for {set step 1} {$step <= 20 && !$placed} {incr step} {
      foreach sign {1 -1} {
        set shift [expr {$sign * $step * $pitch}]
        if {$vertical} {
          set candidate [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        } else {
          set candidate [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        }
        if {![pin_clearance $candidate $shapes $others $strap_spacing $pin_spacing]} continue
        lassign $candidate cx0 cy0 cx1 cy1
        place_pin -pin_name [$bterm getName] -layer [$layer getName] \
          -location [list [expr {($cx0 + $cx1) / 2.0 / $dbu}] [expr {($cy0 + $cy1) / 2.0 / $dbu}]] \
          -pin_size [list [expr {($cx1 - $cx0) / double($dbu)}] [expr {($cy1 - $cy0) / double($dbu)}]]
        set net [$bterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        lappend moved_pin_nets [$net getName]
        set index [lsearch -exact -index 0 $pins $bterm]
        lset pins $index 1 $candidate
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "eco: no clear place within 20 tracks for pin [$bterm getName] on [$layer getName]"
    }
  }
}
puts "eco: [llength $moved_pin_nets] port pins moved off the supply straps"

# Start incremental global routing
# The routed database keeps no guides, so the start routes every net once.
# Nets that keep their wires are left alone by the detailed router.
set_layer_adjustments
global_route -start_incremental -allow_congestion
puts "eco: global routing started after [expr {[clock seconds] - $started}] s"

# Apply a functional change
if {[info exists ::env(S2AC_ECO_EDIT)]} {
  source $::env(S2AC_ECO_EDIT)
}

# Drive constant inputs from their tie cells again
# The clock tree stage gives each SRAM its own buffered branch of every
# shared input net, the tie nets of the bits written as zero too. Sign-off
# times such a buffer's output although its input is constant, and the one on
# the attribute SRAM's 36 zero bits had 1.39 ns of slew at SS.
set constant_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL"} continue
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend constant_buffers $inst
    }
  }
}
foreach inst $constant_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}
puts "eco: [llength $constant_buffers] buffers on constant nets removed"

# Give each load of a shared tie net a tie cell of its own
# On the top one tie cell drove 166 constant pins across the die (fill
# landing bits and parking SRAM write data), whose slew sign-off read as
# 1.83 ns. A later round may put a tie cell beside each load instead.
if {$later_round && [info exists eco_round_split_tie_nets] && $eco_round_split_tie_nets} {
  set shared {}
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend shared [list $inst $iterm]
      }
    }
  }
  set ties 0
  foreach entry $shared {
    lassign $entry tie tie_pin
    set net [$tie_pin getNet]
    set loads [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      dict lappend loads [[$iterm getInst] getName] $iterm
    }
    if {[dict size $loads] < 2} continue
    set master [$tie getMaster]
    set pin [[$tie_pin getMTerm] getName]
    dict for {name iterms} $loads {
      set new_tie [odb::dbInst_create $block $master eco_tie_$ties]
      set new_net [odb::dbNet_create $block eco_tie_net_$ties]
      [$new_tie findITerm $pin] connect $new_net
      set box [[lindex $iterms 0] getBBox]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
      }
      $new_tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $new_tie setPlacementStatus PLACED
      incr ties
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "eco: $ties tie cells placed beside the loads of shared tie nets"
}

# Buffer clock ports that drive their registers directly
# Sign-off wants a buffer at each switching port. The tree stage builds no
# tree for fabric_clk, whose port net reached its 93 registers unbuffered.
if {$later_round && [info exists eco_round_port_buffers]} {
  foreach {port master_name} $eco_round_port_buffers {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_port_buffer_$port]
    set buffered [odb::dbNet_create $block ${port}_buffered]
    $buffered setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "eco: $port buffered by $master_name"
  }
}

# Remove chains of setup repair's buffers
# Their merged nets have no parasitics until extraction after routing.
if {[info exists repair_chain_min_length]} {
  source flow/repair.tcl
  remove_repair_chains $repair_chain_min_length
}

# Repair setup and hold
# Setup is repaired by sizing, pin swaps and Vt first, which splits no net of
# the routed database. Hold repair adds delay buffers.
# A level may bound the setup repair's iterations and the share of failing
# endpoints that it works on (in percent; by default all of them), and give
# it a margin of its own.
if {![info exists eco_setup_repair_args]} {
  set eco_setup_repair_args {}
}
if {![info exists eco_setup_repair_tns]} {
  set eco_setup_repair_tns 100
}
# Only a round on the route stage's database routes every net again. A
# later round keeps the wires and repairs at margins of its own, so that it
# changes few nets.
set full_reroute [expr {[info exists eco_full_reroute] && $eco_full_reroute && [file tail $start] eq "5_2_route.odb"}]
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
# A functional ECO repairs at the later rounds' margins too, so that its
# repair adds no buffers where the base already met its own.
if {$later_round || [info exists ::env(S2AC_ECO_EDIT)]} {
  if {[info exists eco_round_setup_margin]} {
    set eco_setup_margin $eco_round_setup_margin
  }
  if {[info exists eco_round_hold_margin]} {
    set eco_hold_margin $eco_round_hold_margin
  }
}
# A later round may repair slew and capacitance on the extracted wires first
# (eco_round_repair_design_args), where the first round judged them on the
# global routes; a net that a new buffer splits is routed again.
if {$later_round && [info exists eco_round_repair_design_args]} {
  repair_design {*}$eco_round_repair_design_args
  report_slack "slew repaired"
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_setup_repair_tns -sequence "sizeup,swap,vt_swap" {*}$eco_setup_repair_args
# A level that routes every net again (below) may also buffer and clone for
# what sizing left: no wire of the routed database is then kept.
if {$full_reroute && [info exists eco_setup_rebuffer_args]} {
  report_slack sized
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_setup_repair_tns \
    -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split" {*}$eco_setup_rebuffer_args
}
# A later round may buffer what sizing left (eco_round_rebuffer); each net
# that a new buffer splits loses its wires below and is routed again.
if {$later_round && [info exists eco_round_rebuffer] && $eco_round_rebuffer && [info exists eco_setup_rebuffer_args]} {
  report_slack sized
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_setup_repair_tns \
    -sequence "sizeup,swap,buffer,vt_swap" {*}$eco_setup_rebuffer_args
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
report_slack repaired

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Take the wires off each net whose pins changed or moved
set after [net_signatures $block]
set changed $moved_pin_nets
dict for {name signature} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
  if {$name in $moved_pin_nets} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}

# Route again the nets that the route stage left markers on
# On the top, each rectangle-only marker after detailed routing lay on a
# clock net of the wide trunk rule, in threes of boxes 24 to 48 nm wide at
# one point, on M4 or M5 (route stage of e4acca1, 51 of 54 markers at 17
# points), and the router kept them to its last iteration. A level may have
# the nets that the route stage's marker report names lose the wide rule and
# their wires, so that they are routed again on the default rule.
if {[info exists eco_reroute_marker_nets] && $eco_reroute_marker_nets && [file tail $start] eq "5_2_route.odb"} {
  set marker_report [file join [file dirname $start] reports route_drc.rpt]
  if {![file exists $marker_report]} {
    error "eco: no marker report $marker_report"
  }
  set marker_nets {}
  set handle [open $marker_report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach token [regexp -all -inline {net:\S+} $line] {
        lappend marker_nets [string range $token 4 end]
      }
    }
  }
  close $handle
  set rerouted 0
  set unruled 0
  foreach name [lsort -unique $marker_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: marker net $name is not in the database"
    }
    if {[$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr unruled
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {$name ni $changed} {
      lappend changed $name
    }
    incr rerouted
  }
  puts "eco: $rerouted nets with markers of the route stage routed again, $unruled of them off the wide rule"
}

# Route every net again, on its global route
# On the top, the changed nets' detailed routing took the router's first two
# iterations across the whole die as a full routing does (23 and 22 minutes
# against 25 and 31), and then stopped on a pin without access point
# (DRT-1231). A level may have every signal wire taken off, so that the
# router starts from the guides as the route stage did.
if {$full_reroute} {
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco: every signal net to route again, $unwired wires taken off"
}

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, $resized resized, [llength $changed] nets to route again"

# Route the changed nets
global_route -end_incremental -allow_congestion
set drc_report $build_dir/reports/eco_drc.rpt
if {![info exists eco_droute_end_iter]} {
  set eco_droute_end_iter 10
}
if {[info exists ::env(S2AC_ECO_END_ITER)]} {
  set eco_droute_end_iter $::env(S2AC_ECO_END_ITER)
}
# A pin without access point (DRT-1231) stops the router, also on a net that
# was not touched. The net of each such pin loses its wires too, and the
# router starts again, a bounded number of times.
if {![info exists eco_access_retries]} {
  set eco_access_retries 3
}
proc eco_detailed_route {} {
  upvar #0 drc_report drc_report eco_droute_end_iter eco_droute_end_iter
  detailed_route -output_drc $drc_report -droute_end_iter $eco_droute_end_iter -verbose 1
}
for {set attempt 0} {1} {incr attempt} {
  set router_output ""
  if {![catch {tee -variable router_output eco_detailed_route} message]} break
  if {$message ne "DRT-1231" || $attempt >= $eco_access_retries} {
    error "eco: detailed routing stopped: $message"
  }
  if {![regexp {Pin (\S+) does not have access point} $router_output -> pin_name]} {
    error "eco: DRT-1231 without a pin name in the router's output"
  }
  # The router prints the database's names, whose brackets keep their escapes
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm NULL
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  }
  if {$iterm eq "NULL"} {
    error "eco: DRT-1231 pin $pin_name is not in the database"
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: pin $pin_name had no access point, net [$net getName] routed again (attempt [expr {$attempt + 2}])"
}
puts "eco: detailed route violations [count_router_markers $drc_report]"
puts "eco: placement and routing took [expr {[clock seconds] - $started}] s"

# Fill again
filler_placement $filler_masters
global_connect
save_stage $stage_output.odb

# Slack on the new wires
# The database is saved first, because extraction rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage_output.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$stage_output.spef
}
report_slack routed
