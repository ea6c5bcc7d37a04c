# Clock tree

source flow/common.tcl
read_db $build_dir/4_place.odb
read_corners
read_sdc_scan_free $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Estimate clock wires on the layers that they use
# The platform's clock estimate is far above the resistance of the M4 and M5
# tracks that the partition's tree is routed on. A level can name its own.
if {![info exists clock_wire_layers]} {
  set clock_wire_layers M5
}
if {[llength $clock_wire_layers] == 1} {
  set_wire_rc -clock -layer $clock_wire_layers
} else {
  set_wire_rc -clock -layers $clock_wire_layers
}

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well ahead of the registers, so they are hung on the register tree
# after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne $sram_clock_pin} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# Take the partition clock pins off the tree
# A partition clocks its registers through its own tree, so its clock pin is
# hung on the top's tree after it is built, at the point that arrives earlier
# than the top's registers by the partition's own insertion delay.
set partition_clocks {}
if {[info exists partition_masters]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $partition_masters [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne $partition_clock_pin} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend partition_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "cts: [llength $partition_clocks] partition clock pins held off the tree"
}

# Give the clock gates the tree's Vt flavor
# Synthesis maps every gate to the RVT cell. A level may name the flavor of
# its tree buffers here, since the LVT gate needs about 15 ps less enable
# setup at SS and its own delay is part of every gated register's insertion.
if {[info exists gate_flavor]} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^(ICGx[0-9p]+_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavor]} continue
    if {$flavor eq $gate_flavor} continue
    set master [[ord::get_db] findMaster $stem$gate_flavor]
    if {$master eq "NULL"} {
      error "cts: no clock gate cell $stem$gate_flavor"
    }
    $inst swapMaster $master
    incr swapped
  }
  puts "cts: $swapped clock gates moved to flavor $gate_flavor"
}

# Take the clock gates off the root net
# The tree builder puts the gates on a tree of their own and balances it
# against the registers only at the root, which leaves every gated register
# late by its gate and subtree. Each gate's subtree is built on its own and
# the gate is hung on the register tree after it is built.
set gate_clocks {}
if {[info exists gates_on_register_tree] && $gates_on_register_tree} {
  source flow/clock_gates.tcl
  set clock_root [$block findNet [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]]
  set gate_clocks [take_gates_off $clock_root]
  puts "cts: [llength $gate_clocks] clock gates held off the tree"
}

# Split the listed gates over their registers
# Below a gate in the miss-merge table's loop the tree builder put two or
# three levels of buffers, 76 to 134 ps from the gate's clock pin to its
# registers. The loop's registers are behind such gates and the loop ends at
# their enables, so that delay is lost twice in one cycle. A copy of the gate
# beside each cluster of registers drives it with no buffer below it.
set direct_nets {}
if {[llength $gate_clocks] && [info exists direct_gate_patterns]} {
  lassign [split_gates $gate_clocks $direct_gate_patterns $direct_gate_cell $direct_gate_fanout $direct_gate_span] gate_clocks direct_nets
}

# Build the tree
# The Vt flavor of the clock buffers is the level's choice (R by default)
if {![info exists clock_buffer_flavor]} {
  set clock_buffer_flavor R
}
set clock_buffers [lmap size {4 8 12} {format BUFx%d_ASAP7_75t_%s $size $clock_buffer_flavor}]
# A level may bound the clustering of the clock gates' tree
if {![info exists cts_extra_args]} {
  set cts_extra_args {}
}
if {[llength $gate_clocks]} {
  set clock_nets [list [$clock_root getName]]
  foreach gate $gate_clocks {
    if {[lindex $gate 2] in $direct_nets} continue
    lappend clock_nets [[lindex $gate 2] getName]
  }
  # With a net list the tree builder builds only the nets named, so every
  # other clock's port net is named too (fabric_clk at the top).
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} continue
      set net [$bterm getNet]
      if {$net ne "NULL" && [$net getName] ni $clock_nets} {
        lappend clock_nets [$net getName]
      }
    }
  }
  lappend cts_extra_args -clk_nets [join $clock_nets " "]
}
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$cts_extra_args

# Leaf nets of the tree below a root net
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Every net of the tree below a root net
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Hang each SRAM clock pin on the nearest leaf of its own tree
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found sram_x sram_y
  set best ""
  set best_distance 1e30
  foreach net [leaf_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  if {$design ne "s2ac_bank"} {
    $iterm connect $best
    puts [format "cts: [[$iterm getInst] getName] on [$best getName], %.1f um from its driver" [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    continue
  }

  # Drive each bank SRAM clock pin from a leaf buffer of its own
  # On a shared leaf, the pin's 25 fF and its wire gave the tag SRAM clocks
  # 138 ps of slew at TT, 57 ps of extra delay and slow neighbours. The new
  # buffer copies the leaf's and hangs on the same parent net, so that the
  # SRAM is clocked with the leaf's registers.
  set leaf [[$best getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  $iterm connect $parent
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set dbu [$block getDbUnitsPerMicron]
  set name [string map {. _} [[$iterm getInst] getName]]
  insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [list $pin_name] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_$name -net_name clknet_$name
  puts "cts: $pin_name on its own [[$leaf getMaster] getName] from [$parent getName], the parent of [$best getName]"
}

# Hang each clock gate early by its subtree
if {[llength $gate_clocks]} {
  hang_gates $gate_clocks core_clk $gate_hang_tolerance $gate_wire_delay $gate_hang_share $gate_tap_cell $gate_tap_delay $direct_nets
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [clock_latency_summary core_clk ss] least most mean count
  lassign [gate_means $gate_clocks core_clk] free_mean gated_mean
  puts [format "cts: gates hung, core_clk ss latency %.1f to %.1f ps, mean %.1f, spread %.1f, registers without a gate at %.1f ps, behind a gate at %.1f ps" \
    $least $most $mean [expr {$most - $least}] $free_mean $gated_mean]
  if {[llength $direct_nets]} {
    direct_gate_summary $direct_nets core_clk
  }
}

# Hang each partition clock pin where the tree arrives early by the
# partition's insertion delay
if {[llength $partition_clocks]} {
  source flow/partition.tcl
  set partition_latency [partition_latency]
  set ::clock_tree_built 1
  read_sdc_scan_free $func_sdc
  estimate_parasitics -placement
  lassign [clock_latency_summary core_clk ss] least most register_latency
  set target [expr {$register_latency - $partition_latency}]
  # With padding after the tree, a pin is hung early and padded up, since a
  # pad can add delay but never take it away
  if {[info exists clock_pad_quantile]} {
    set target [expr {$target - $partition_hang_early}]
  }
  puts [format "cts: top registers at %.1f ps, partition tree %.1f ps, partition pins wanted at %.1f ps" \
    $register_latency $partition_latency $target]
  # Take the nearest net that arrives within 20 ps of the wanted time, else
  # the net nearest that time
  foreach entry $partition_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_error 1e30
    set best_distance 1e30
    foreach net [concat [list $root] [tree_nets $root]] {
      # The clock port's own net arrives at the source latency, taken as 0
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set arrival_ps 0.0
      } else {
        set pin [sta::get_pin_error pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrival core_clk ss]} continue
        set arrival_ps [expr {[dict get $arrival core_clk ss] * 1e12}]
      }
      set error [expr {abs($arrival_ps - $target)}]
      set distance 0
      if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      }
      set close [expr {$error <= 20.0}]
      set best_close [expr {$best_error <= 20.0}]
      if {($close && (!$best_close || $distance < $best_distance)) || (!$close && !$best_close && $error < $best_error)} {
        set best $net
        set best_error $error
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no tree net for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "cts: [[$iterm getInst] getName] on [$best getName], %.1f ps from the wanted arrival, %.1f um away" \
      $best_error [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  estimate_parasitics -placement
}
repair_clock_nets

# Hang the partition feeds again on their measured arrival
# The hang above reads the arrival at the driver of the net it picks, but
# the partition pin lies 100 to 280 um from it, and the clock net repair
# then buffers the long feeds, so that when the tree stage ended the pins
# arrived 121 to 179 ps after their wanted time and 57 ps apart (tree of
# 801056b). Each pass reads each
# pin's arrival and moves the head of its feed (the pin itself, or the
# input of the feed's first buffer when repair buffered it) to the tree net
# whose driver arrives earlier or later by the pin's error, nearest first.
# A level turns it on with partition_hang_passes and partition_hang_tolerance
# (ps); the top does not yet (record Top: the trunk rule, the clock's layers
# and hold buffers off the long paths, section on the partition feeds).
# A net feeds partitions only when each of its loads is a partition pin or
# a buffer whose own net feeds partitions only
proc partition_feed_only {net masters} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {$master in $masters} continue
    if {![string match BUF* $master]} {
      return 0
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![partition_feed_only [$output getNet] $masters]} {
      return 0
    }
  }
  return 1
}
if {[llength $partition_clocks] && [info exists partition_hang_passes]} {
  for {set pass 0} {$pass < $partition_hang_passes} {incr pass} {
    estimate_parasitics -placement
    # The head of each pin's feed, the pins' errors behind each head, and
    # every net of every feed, which no head may take
    set errors [dict create]
    set roots [dict create]
    set feed_nets {}
    foreach entry $partition_clocks {
      lassign $entry iterm root
      set head $iterm
      lappend feed_nets [[$iterm getNet] getName]
      while {1} {
        set driver [[$head getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        if {![partition_feed_only [$driver getNet] $partition_masters]} break
        set input ""
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [[$other getMTerm] getName] eq "A"} {
            set input $other
          }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set head $input
        lappend feed_nets [[$head getNet] getName]
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      dict lappend errors $head [expr {$arrival - $target}]
      dict set roots $head $root
    }
    # The head's own net stays a choice: it is where the head hangs now
    set moved 0
    dict for {head head_errors} $errors {
      set error [expr {([tcl::mathfunc::max {*}$head_errors] + [tcl::mathfunc::min {*}$head_errors]) / 2.0}]
      if {abs($error) <= $partition_hang_tolerance} continue
      set net [$head getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set pin [sta::get_pin_error pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set now [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $now core_clk ss]} continue
      set wanted [expr {[dict get $now core_clk ss] * 1e12 - $error}]
      lassign [$head getAvgXY] found head_x head_y
      set root [dict get $roots $head]
      set best ""
      set best_error 1e30
      set best_distance 1e30
      foreach candidate [concat [list $root] [tree_nets $root]] {
        if {[$candidate getName] in $feed_nets && $candidate ne $net} continue
        set candidate_driver [$candidate getFirstOutput]
        if {$candidate_driver eq "NULL"} continue
        set candidate_pin [sta::get_pin_error pin [[$candidate_driver getInst] getName]/[[$candidate_driver getMTerm] getName]]
        set candidate_arrival [::clock_arrival::at_vertex [lindex [$candidate_pin vertices] 0] rise 1]
        if {![dict exists $candidate_arrival core_clk ss]} continue
        set miss [expr {abs([dict get $candidate_arrival core_clk ss] * 1e12 - $wanted)}]
        lassign [$candidate_driver getAvgXY] found x y
        set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
        set close [expr {$miss <= $partition_hang_tolerance}]
        set best_close [expr {$best_error <= $partition_hang_tolerance}]
        if {($close && (!$best_close || $distance < $best_distance)) || (!$close && !$best_close && $miss < $best_error)} {
          set best $candidate
          set best_error $miss
          set best_distance $distance
        }
      }
      if {$best eq "" || $best eq $net} continue
      $head connect $best
      incr moved
      puts [format "cts: partition feed at %s was %.1f ps off, now on %s, %.1f ps from the wanted driver arrival, %.1f um away" \
        [[$head getInst] getName] $error [$best getName] $best_error [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
    puts "cts: partition hang pass $pass moved $moved feeds"
    if {!$moved} break
  }
  estimate_parasitics -placement
  foreach entry $partition_clocks {
    lassign $entry iterm root
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "cts: %s arrives at %.1f ps, wanted %.1f ps" $pin_name [get_property [get_pins $pin_name] arrival_max_rise] $target]
  }
}
detailed_placement
global_connect

# Pad early branches of the core clock towards a common arrival
# The first pass sets the target; each pass pads its share of what is
# still short of it, on the arrivals after the pass before.
if {[info exists clock_pad_quantile]} {
  source flow/clock_pad.tcl
  set ::clock_tree_built 1
  read_sdc_scan_free $func_sdc
  estimate_parasitics -placement
  set extra_latency {}
  if {[llength $partition_clocks]} {
    set extra_latency [dict create [lindex $partition_masters 0] $partition_latency]
  }
  set pad_target ""
  set direct_gates [lmap net $direct_nets {[[$net getFirstOutput] getInst] getName}]
  set pass 0
  foreach share $clock_pad_shares {
    lassign [clock_pad core_clk ss $clock_pad_quantile $pad_target $clock_pad_tolerance \
      $clock_pad_cell $clock_pad_delay $extra_latency $share $direct_gates] added pad_target
    estimate_parasitics -placement
    lassign [clock_latency_summary core_clk ss] least most mean count
    puts [format "cts: after padding pass %d, core_clk ss latency %.1f to %.1f ps, mean %.1f" $pass $least $most $mean]
    incr pass
  }
  detailed_placement
}

# Clock the listed registers early
# A register that launches into a late enable and captures with time to
# spare is clocked ahead of the others after padding.
if {[info exists early_register_patterns]} {
  hang_registers_early $early_register_patterns $register_hang_early core_clk $gate_wire_delay $gate_tap_cell $gate_tap_delay
  detailed_placement
}

# Put the trunk on a rule of its own
# Nets that drive only tree cells are the trunk. A rule of wider spacing
# cuts their coupling; a level may widen them too (clock_trunk_width), where
# the kit allows that width. A level may keep short nets on the default rule.
if {[info exists clock_trunk_spacing]} {
  if {[info exists clock_trunk_width]} {
    create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
  } else {
    create_ndr -name clock_trunk -spacing $clock_trunk_spacing
  }
  set clock_root [$block findNet [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]]
  set trunk 0
  set short 0
  if {![info exists clock_trunk_min_span]} {
    set clock_trunk_min_span 0.0
  }
  foreach net [concat [list $clock_root] [tree_nets $clock_root]] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$span < $clock_trunk_min_span} {
      incr short
      continue
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
  puts "cts: $trunk trunk nets on the trunk rule, $short shorter than $clock_trunk_min_span um left on the default rule"
}

# Read the constraints again on the built tree
# The port budgets now refer to the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_scan_free $func_sdc
estimate_parasitics -placement

# Report the tree
set report_file $build_dir/reports/cts_clock.txt
report_clock_skew -corner ss > $report_file
report_clock_skew -corner ff >> $report_file
set report [open $report_file a]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach corner {ss ff} {
    set summary [clock_latency_summary $name $corner]
    if {![llength $summary]} continue
    lassign $summary least most mean count
    set line [format "cts: %s %s latency %.1f to %.1f ps, mean %.1f, spread %.1f, %d registers" $name $corner $least $most $mean [expr {$most - $least}] $count]
    puts $line
    puts $report $line
  }
}
if {[llength $direct_nets]} {
  direct_gate_summary $direct_nets core_clk
}

# Count the tree's levels, buffers and gates from the root to each register
if {$design eq "s2ac_top"} {
  set clock_root [$block findNet [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]]
  set depths {}
  set pending [list [list $clock_root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      } elseif {[string match *DF* $master]} {
        lappend depths $depth
      }
    }
  }
  set line [format "cts: core_clk tree %d to %d levels to the registers" [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  puts $line
  puts $report $line
}
close $report

# Keep the tree before repair, for its own analysis
if {$design eq "s2ac_top"} {
  save_stage 5_1_cts_tree.odb
}

# Give each SRAM its own branch of a shared input net
# The SRAM inputs need about 50 ps of hold. On a net that also feeds other
# loads, hold repair buffers the driver, and the logic and the other SRAMs on
# that net then carry the delay in their setup paths. A buffer in front of
# each SRAM's pins keeps the hold buffers on that SRAM's branch.
if {[info exists sram_input_branches] && $sram_input_branches} {
  set dbu [$block getDbUnitsPerMicron]
  set branches 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
    set loads_by_net [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq $sram_clock_pin} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      dict lappend loads_by_net [$net getName] $iterm
    }
    dict for {net_name iterms} $loads_by_net {
      set net [$block findNet $net_name]
      set sinks 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks <= [llength $iterms]} continue
      set pins {}
      set x 0
      set y 0
      foreach iterm $iterms {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set count [llength $iterms]
      set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
      insert_buffer -buffer_cell $sram_branch_buffer -load_pins $pins -location $location \
        -buffer_name sram_branch_$branches -net_name sram_branch_net_$branches
      incr branches
    }
  }
  puts "cts: $branches SRAM input branches buffered"
}

# Repair setup at SS and hold at FF
if {![info exists repair_setup_after_place]} {
  set repair_setup_after_place 1
}
if {$repair_setup_after_place} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns {*}$setup_repair_args -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
  if {[info exists repair_chain_min_length]} {
    source flow/repair.tcl
    if {[remove_repair_chains $repair_chain_min_length]} {
      estimate_parasitics -placement
    }
  }
}
if {![info exists repair_hold]} {
  set repair_hold 1
}
if {$repair_hold} {
  if {[info exists hold_bulk_cell]} {
    save_stage 5_1_cts_setup.odb
    source flow/hold.tcl
    repair_hold_in_bulk $hold_margin $hold_bulk_rounds $hold_bulk_cell $hold_bulk_fast_delay $hold_bulk_slow_delay
    detailed_placement
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}$hold_repair_args
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Timing after the tree
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -digits 1 > $build_dir/reports/cts_timing.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -digits 1 >> $build_dir/reports/cts_timing.txt
puts [format "cts: setup wns_ps %.1f tns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "cts: hold wns_ps %.1f tns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts "cts: [llength [$block getInsts]] instances"

save_stage 5_1_cts.odb
