# Partition clock alignment

# Mean SS clock latency of the partition's registers, from its final report
proc partition_latency {} {
  global partition_latency_report
  set handle [open $partition_latency_report r]
  set text [read $handle]
  close $handle
  if {![regexp {final: func core_clk ss latency [-0-9.]+ to [-0-9.]+ ps, mean ([-0-9.]+)} $text -> latency]} {
    error "no SS clock latency of the partition in $partition_latency_report"
  }
  return $latency
}

# Clock the partition pins early while the clocks are ideal
# The partition's views carry its own tree in every arc, and the top's tree
# will drive the pins early by that much, so placement sees the alignment
# of the built tree.
proc align_partition_clocks {} {
  global partition_masters partition_clock_pin
  set latency [partition_latency]
  set pins {}
  foreach master $partition_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend pins [get_pins [get_full_name $cell]/$partition_clock_pin]
    }
  }
  if {![llength $pins]} {
    error "no partition clock pins found"
  }
  set_clock_latency [expr {-$latency}] $pins
  puts [format "partition: %d partition clock pins %.1f ps early" [llength $pins] $latency]
}

# Land each partition scan input in a top flop beside the partition
# The functional budget of a scan input (380 ps of input delay) leaves no room
# for the wire up the partition column beside the partition's own share, so
# the top flop nearest the partition's scan input is taken out of its chain
# and put ahead of the partition's chain. The long wire then ends at that
# flop, which has the whole cycle.
proc land_partition_chains {clock first_stage_pattern} {
  global partition_masters
  set block [ord::get_db_block]
  set used {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $partition_masters [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
      if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
      set input_net [$iterm getNet]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set flop [nearest_chain_flop $clock $x $y $first_stage_pattern $used]
      lappend used $flop

      # Close the flop's chain behind it
      set si [$flop findITerm SI]
      set before [$si getNet]
      set after [[$flop findITerm QN] getNet]
      set successor [chain_successor $after]
      $successor disconnect
      $successor connect $before

      # Put the flop between the input and the partition
      $si disconnect
      $si connect $input_net
      $iterm disconnect
      $iterm connect $after
      puts "scan: [$input_net getName] lands in [$flop getName] ahead of [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $used]} {
    error "no partition scan inputs found"
  }
}

# Chain flop nearest a point that can leave its chain
# Synchronizer stages, the flops behind them and chain ends stay in place.
proc nearest_chain_flop {clock x y first_stage_pattern used} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match $first_stage_pattern [$inst getName]]} continue
    if {[lsearch -exact $used $inst] >= 0} continue
    if {[llength [[[$inst findITerm QN] getNet] getBTerms]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match $first_stage_pattern [$driver getName]]} continue
    if {[clock_domain $inst] ne $clock} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $clock chain flop can land a partition chain"
  }
  return $best
}

# Scan input or scan output port that a chain net feeds next
proc chain_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  if {[llength $found] != 1} {
    error "chain net [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}
