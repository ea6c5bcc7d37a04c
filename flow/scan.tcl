# Scan replacement and stitching

# Swap every DFFHQN flop for the SDFH scan flop of the same drive and Vt
# The scan flop has the same D, CLK and QN pins, so the netlist keeps its
# function with SE low. SI is tied low until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie [odb::dbInst_create $block $tie_master scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low_net]
  [$tie findITerm L] connect $tie_net
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $tie_net
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan flops"
  return $swapped
}

# Clock port that reaches a flop, through clock gates and buffers
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Stitch the scan flops of one clock into balanced chains by placement
# Flops are ordered in a serpentine over columns of the placed block, and the
# order is cut into chains of equal length. A synchronizer's first stage is
# kept directly ahead of its second stage, so the first stage feeds nothing but
# the next flop and no chain ends on it.
proc stitch_chains {clock chains column_width first_stage_pattern {exclude {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_domain $inst] ne $clock} continue
    if {[lsearch -exact $exclude $inst] >= 0} continue
    lappend flops $inst
  }
  if {![llength $flops]} {
    error "no scan flops on $clock"
  }

  # Order by column, serpentine
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($column_width * 1000))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 3]
  }

  # Move each first stage ahead of the flop that its output feeds
  set first_stages {}
  foreach inst $ordered {
    if {[string match $first_stage_pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }
  foreach first $first_stages {
    set index [lsearch -exact $ordered $first]
    set ordered [lreplace $ordered $index $index]
    set next [sync_follower $first]
    if {$next eq ""} {
      error "synchronizer stage [$first getName] feeds no single flop"
    }
    set index [lsearch -exact $ordered $next]
    set ordered [linsert $ordered $index $first]
  }

  # Cut into chains, never after a first stage
  set total [llength $ordered]
  set lists {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains - 1}]
    while {$end > $start && [string match $first_stage_pattern [[lindex $ordered $end] getName]]} {
      incr end
    }
    lappend lists [lrange $ordered $start $end]
    set start [expr {$end + 1}]
  }
  return $lists
}

# Move the flop nearest a chain's output port to the chain's end
# In functional mode the chain-end flop's path to scan_out is the only timed
# path of a chain, because scan_en selects D. The longer shift-mode wire to
# the moved flop has the 5 ns shift period. Synchronizer stages keep their
# place, so that a first stage stays directly ahead of its second stage.
proc end_near_port {flops out_port first_stage_pattern} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $out_port] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set previous_first 0
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    set is_first [string match $first_stage_pattern [$inst getName]]
    if {!$is_first && !$previous_first} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set previous_first $is_first
  }
  if {$best < 0} {
    return $flops
  }
  set moved [lindex $flops $best]
  return [linsert [lreplace $flops $best $best] end $moved]
}

# Flop that a synchronizer stage drives, through inverters only
proc sync_follower {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[string match SDFH* [[$load_inst getMaster] getName]]} {
      return $load_inst
    }
    set output [$load_inst findITerm Y]
    if {$output eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# Wire one chain from its scan input port to its scan output port
proc connect_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $in_port]
  set out_bterm [$block findBTerm $out_port]
  set previous [$in_bterm getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  remove_dangling $old_net
  puts "scan: $in_port to $out_port through [llength $flops] flops"
}

# Remove a net left without loads, and a tie cell that drove only it
proc remove_dangling {net} {
  if {$net eq "NULL"} return
  if {[llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads} return
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
