# Clock gates on the register tree

# Clock arrival at a pin in ps at SS, or an empty string
proc gate_arrival {pin_name clock} {
  set pin [sta::get_pin_error pin $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival $clock ss]} {
    return ""
  }
  return [expr {[dict get $arrival $clock ss] * 1e12}]
}

proc gate_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins below a net, through buffers and inverters
proc gate_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc gate_mean {values} {
  if {![llength $values]} {
    return ""
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Take every clock gate on a root net off it
# Returns a list of {clock_iterm root_net gated_net}.
proc take_gates_off {root} {
  set gates {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    lappend gates [list $iterm $root $gated]
    $iterm disconnect
  }
  return $gates
}

# Mean arrivals of the registers without a gate and behind the gates
proc gate_means {gates clock} {
  set root [lindex $gates 0 1]
  set free {}
  foreach net [leaf_nets $root] {
    foreach pin [gate_registers $net] {
      set arrival [gate_arrival [gate_pin_name $pin] $clock]
      if {$arrival ne ""} {
        lappend free $arrival
      }
    }
  }
  set gated {}
  foreach gate $gates {
    foreach pin [gate_registers [lindex $gate 2]] {
      set arrival [gate_arrival [gate_pin_name $pin] $clock]
      if {$arrival ne ""} {
        lappend gated $arrival
      }
    }
  }
  return [list [gate_mean $free] [gate_mean $gated]]
}

# Hang each gate on the register tree, early by its own subtree
# Each gate is first hung on the nearest leaf to measure its subtree, the
# delay from its clock pin to the mean of its registers. It then takes a tap
# buffer of its own beside the driver of the nearest tree net that arrives
# early by a share of that subtree and the tap's delay. The wire from the
# tap to the gate counts at a fixed delay per um. A gate hung straight on a
# tree net slowed the registers below that net by up to 72 ps, which the
# tap, with one input pin on the net, avoids. A gate that drives its
# registers directly is hung with its clock pin at the registers' time.
proc hang_gates {gates clock tolerance wire_delay share tap_cell tap_delay {direct_nets {}}} {
  global func_sdc
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength $gates]} {
    return
  }
  set root [lindex $gates 0 1]

  # Tree nets with their drivers' places
  set nets [concat [list $root] [tree_nets $root]]
  set leaves [leaf_nets $root]

  # Hang each gate on the nearest leaf
  foreach gate $gates {
    lassign $gate iterm
    lassign [$iterm getAvgXY] found gate_x gate_y
    set best ""
    set best_distance 1e30
    foreach net $leaves {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
  set ::clock_tree_built 1
  read_sdc_scan_free $func_sdc
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Mean arrival of the registers that no gate drives
  set free {}
  foreach net $leaves {
    foreach pin [gate_registers $net] {
      set arrival [gate_arrival [gate_pin_name $pin] $clock]
      if {$arrival ne ""} {
        lappend free $arrival
      }
    }
  }
  set free_mean [gate_mean $free]

  # Arrival at each tree net's driver
  set arrivals {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend arrivals [list $net 0.0 {}]
      continue
    }
    set arrival [gate_arrival [gate_pin_name $driver] $clock]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    lappend arrivals [list $net $arrival [list $x $y]]
  }

  # Move each gate to the net nearest its wanted arrival
  set moved 0
  set subtrees {}
  set errors {}
  # Measure every subtree before the first tap changes the netlist
  set measured {}
  set choices {}
  foreach gate $gates {
    lassign $gate iterm root gated
    set at_gate [gate_arrival [gate_pin_name $iterm] $clock]
    set below {}
    foreach pin [gate_registers $gated] {
      set arrival [gate_arrival [gate_pin_name $pin] $clock]
      if {$arrival ne ""} {
        lappend below $arrival
      }
    }
    if {$at_gate eq "" || ![llength $below]} continue
    lappend measured [list $iterm [expr {[gate_mean $below] - $at_gate}] [expr {$gated in $direct_nets}]]
  }
  # A level may list gates whose enable comes from a register. Such a gate
  # has nearly the whole cycle for its enable, so it is hung early by all of
  # its subtree and its registers line up with the others.
  set full_hang_patterns {}
  if {[info exists ::gate_full_hang_patterns]} {
    set full_hang_patterns $::gate_full_hang_patterns
  }
  set full_hung 0
  foreach entry $measured {
    lassign $entry iterm subtree direct
    lappend subtrees $subtree
    set gate_share $share
    set gate_name [string map [list "\\" ""] [[$iterm getInst] getName]]
    foreach pattern $full_hang_patterns {
      if {[string match $pattern $gate_name]} {
        set gate_share 1.0
        incr full_hung
        break
      }
    }
    set target [expr {$free_mean - $gate_share * $subtree - $tap_delay}]
    if {$direct} {
      set target [expr {$free_mean - $tap_delay}]
    }
    lassign [$iterm getAvgXY] found gate_x gate_y
    set best ""
    set best_error 1e30
    set best_distance 1e30
    foreach candidate $arrivals {
      lassign $candidate net arrival place
      set distance 0
      if {[llength $place]} {
        lassign $place x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      }
      set error [expr {abs($arrival + $wire_delay * $distance / $dbu - $target)}]
      set close [expr {$error <= $tolerance}]
      set best_close [expr {$best_error <= $tolerance}]
      if {($close && (!$best_close || $distance < $best_distance)) || (!$close && !$best_close && $error < $best_error)} {
        set best $net
        set best_error $error
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    lappend errors $best_error
    set driver [$best getFirstOutput]
    if {$driver eq "NULL"} {
      set place [list $gate_x $gate_y]
    } else {
      set place [$driver getAvgXY]
      set place [lrange $place 1 2]
    }
    lappend choices [list $iterm $best $place]
  }

  # Move the gates, then give each its tap beside the new net's driver
  foreach choice $choices {
    lassign $choice iterm best
    $iterm disconnect
    $iterm connect $best
  }
  estimate_parasitics -placement
  foreach choice $choices {
    lassign $choice iterm best place
    insert_buffer -buffer_cell $tap_cell -load_pins [list [gate_pin_name $iterm]] \
      -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
      -buffer_name clkgate_tap_$moved -net_name clkgate_tap_net_$moved
    incr moved
  }
  if {![llength $subtrees]} {
    error "cts: no clock gate has a measured subtree"
  }
  if {[llength $full_hang_patterns]} {
    if {$full_hung == 0} {
      error "cts: no clock gate matches the gates listed to hang early by their whole subtree"
    }
    puts "cts: $full_hung clock gates hung early by their whole subtree"
  }
  puts [format "cts: %d clock gates, subtrees %.1f to %.1f ps, registers without a gate at %.1f ps, %d gates on taps, largest estimated error %.1f ps" \
    [llength $gates] [tcl::mathfunc::min {*}$subtrees] [tcl::mathfunc::max {*}$subtrees] $free_mean $moved [tcl::mathfunc::max {*}$errors]]
}

# Split registers into clusters by place
# Each cut halves a cluster across the longer side of its bounding box,
# until it holds at most fanout registers within span on either side.
proc split_registers {registers fanout span} {
  set places {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend places [list $x $y $iterm]
  }
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $registers] <= 1 || ([llength $registers] <= $fanout && max($width, $height) <= $span)} {
    return [list $registers]
  }
  set axis [expr {$height > $width}]
  set sorted [lmap place [lsort -integer -index $axis $places] {lindex $place 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_registers [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [split_registers [lrange $sorted $half end] $fanout $span]]
}

# Split each listed gate into one gate for each cluster of registers
# A gate whose instance matches a pattern takes the given cell and the first
# cluster of at most fanout registers within span um, and a copy of it,
# sharing the enable and test inputs, takes each further cluster. Each sits
# at the centre of its cluster and drives it with no buffer below it.
# Returns the gate list with the copies added, and the gated nets that the
# tree builder must leave alone.
proc split_gates {gates patterns cell fanout span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "cts: no cell $cell for the directly driven gates"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set result {}
  set direct_nets {}
  set split 0
  set copies 0
  foreach gate $gates {
    lassign $gate iterm root gated
    set inst [$iterm getInst]
    set name [$inst getName]
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set listed 1
        break
      }
    }
    if {!$listed} {
      lappend result $gate
      continue
    }

    # Take the registers straight from the gated net
    set registers {}
    foreach sink [$gated getITerms] {
      if {![$sink isInputSignal]} continue
      set sink_master [[$sink getInst] getMaster]
      if {[string match BUF* [$sink_master getName]] || [string match INV* [$sink_master getName]]} {
        error "cts: $name drives a buffer before the tree is built"
      }
      lappend registers $sink
    }
    set groups [split_registers $registers $fanout [expr {round($span * [$block getDbUnitsPerMicron])}]]

    # Give each cluster its gate, the first the original
    $inst swapMaster $master
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set cluster_gate $inst
        set cluster_net $gated
      } else {
        set cluster_gate [odb::dbInst_create $block $master ${name}_$index]
        set cluster_net [odb::dbNet_create $block "[$gated getName]_$index"]
        $cluster_net setSigType [$gated getSigType]
        foreach pin {ENA SE} {
          [$cluster_gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$cluster_gate findITerm GCLK] connect $cluster_net
        foreach register $group {
          $register disconnect
          $register connect $cluster_net
        }
        incr copies
      }
      set x 0
      set y 0
      foreach register $group {
        lassign [$register getAvgXY] found register_x register_y
        incr x $register_x
        incr y $register_y
      }
      set count [llength $group]
      $cluster_gate setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count - $height / 2}]
      $cluster_gate setPlacementStatus PLACED
      lappend result [list [$cluster_gate findITerm CLK] $root $cluster_net]
      lappend direct_nets $cluster_net
      incr index
    }
    incr split
  }
  puts "cts: $split clock gates drive their registers directly, with $copies copies, at most $fanout registers within $span um a gate"
  return [list $result $direct_nets]
}

# Clock pin delay and output slew of the directly driven gates at SS
proc direct_gate_summary {nets clock} {
  set delays {}
  set slews {}
  foreach net $nets {
    set gate [[$net getFirstOutput] getInst]
    set at_gate [gate_arrival [$gate getName]/CLK $clock]
    set below {}
    foreach pin [gate_registers $net] {
      set arrival [gate_arrival [gate_pin_name $pin] $clock]
      if {$arrival ne ""} {
        lappend below $arrival
      }
      lappend slews [get_property [get_pins [gate_pin_name $pin]] slew_max]
    }
    if {$at_gate ne "" && [llength $below]} {
      lappend delays [expr {[tcl::mathfunc::max {*}$below] - $at_gate}]
    }
  }
  puts [format "cts: %d directly driven gates, %.1f to %.1f ps from clock pin to the last register, register clock slew up to %.1f ps at SS" \
    [llength $nets] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::max {*}$slews]]
}

# Clock listed registers early by a fixed time
# Each register takes a tap buffer of its own beside the driver of the tree
# net that arrives nearest its wanted time, after padding, so that no pad
# lifts it again.
proc hang_registers_early {patterns early clock wire_delay tap_cell tap_delay} {
  global func_sdc
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findNet [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set ::clock_tree_built 1
  read_sdc_scan_free $func_sdc
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Registers and their wanted arrival
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map [list "\\" ""] [$inst getName]]
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} continue
      set arrival [gate_arrival [gate_pin_name $iterm] $clock]
      if {$arrival eq ""} continue
      lappend registers [list $iterm [expr {$arrival - $early - $tap_delay}]]
    }
  }
  if {![llength $registers]} {
    error "cts: no register matches the early register patterns"
  }

  # Tree nets with their drivers' arrivals and places
  set arrivals {}
  foreach net [concat [list $root] [tree_nets $root]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [gate_arrival [gate_pin_name $driver] $clock]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    lappend arrivals [list $net $arrival $x $y]
  }

  # Pick the nearest net near each register's wanted time
  set choices {}
  set errors {}
  foreach register $registers {
    lassign $register iterm target
    lassign [$iterm getAvgXY] found register_x register_y
    set best ""
    set best_error 1e30
    set best_distance 1e30
    foreach candidate $arrivals {
      lassign $candidate net arrival x y
      set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
      set error [expr {abs($arrival + $wire_delay * $distance / $dbu - $target)}]
      set close [expr {$error <= 10.0}]
      set best_close [expr {$best_error <= 10.0}]
      if {($close && (!$best_close || $distance < $best_distance)) || (!$close && !$best_close && $error < $best_error)} {
        set best [list $net $x $y]
        set best_error $error
        set best_distance $distance
      }
    }
    lappend choices [concat [list $iterm] $best]
    lappend errors $best_error
  }

  # Move the registers, then give each its tap beside the new net's driver
  foreach choice $choices {
    lassign $choice iterm net
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  set hung 0
  foreach choice $choices {
    lassign $choice iterm net x y
    insert_buffer -buffer_cell $tap_cell -load_pins [list [gate_pin_name $iterm]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name early_tap_$hung -net_name early_tap_net_$hung
    incr hung
  }
  estimate_parasitics -placement
  puts [format "cts: %d registers hung %.1f ps early, largest estimated error %.1f ps" $hung $early [tcl::mathfunc::max {*}$errors]]
}
