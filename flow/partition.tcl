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

# Choose a top flop beside each partition scan input
# The functional budget of a scan input (380 ps of input delay) leaves no room
# for the wire up the partition column beside the partition's own share, so
# the top flop nearest each partition scan input stands ahead of the
# partition's chain, and the long wire from the port ends at that flop, which
# has the whole cycle. The flops are chosen before the top's chains are cut,
# so that those stay balanced. Returns pairs of partition pin and flop.
proc choose_landing_flops {clock first_stage_pattern} {
  global partition_masters
  set block [ord::get_db_block]

  # Keep synchronizer stages and the flops behind them in the chains
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![string match $first_stage_pattern [$inst getName]]} continue
    lappend kept $inst
    set follower [sync_follower $inst]
    if {$follower ne ""} {
      lappend kept $follower
    }
  }

  set pairs {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $partition_masters [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
      if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set flop [nearest_free_flop $clock $x $y $kept]
      lappend kept $flop
      lappend pairs [list $iterm $flop]
    }
  }
  if {![llength $pairs]} {
    error "no partition scan inputs found"
  }
  return $pairs
}

# Nearest scan flop of a clock that is not kept
proc nearest_free_flop {clock x y kept} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $kept $inst] >= 0} continue
    if {[clock_domain $inst] ne $clock} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $clock scan flop can land a partition chain"
  }
  return $best
}

# Put each landing flop between the partition's scan input net and its pin
proc land_partition_chains {pairs} {
  foreach pair $pairs {
    lassign $pair iterm flop
    set input_net [$iterm getNet]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $input_net
    $iterm disconnect
    $iterm connect [[$flop findITerm QN] getNet]
    puts "scan: [$input_net getName] lands in [$flop getName] ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
