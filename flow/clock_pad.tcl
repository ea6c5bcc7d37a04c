# Clock tree padding
#
# The tree builder puts the clock gates on a tree of their own and balances
# it against the register tree only at the root, so the registers of
# different gates and different leaves arrive up to about 235 ps apart at
# the top. This pass lifts early branches towards a target arrival by
# putting a short chain of buffers in front of the highest tree cell whose
# whole subtree is early. Late sinks are left as they are: a buffer can
# only add delay. A pass pads a share of each shortfall, so that a pad
# slower than its nominal delay does not overshoot, and a later pass on the
# new arrivals pads the rest.
#
# A sink's latency is its clock arrival at the corner given; a partition
# clock pin counts with the partition's own insertion delay added, so that
# its registers are lined up with the top's. The clock pin of a gate that
# drives its registers directly is a sink of its own, so that the gate's
# enable is timed against the registers' time.

# Clock arrival at a pin in ps at one corner, or an empty string
proc clock_pad_arrival {pin_name clock corner} {
  set pin [sta::get_pin_error pin $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival $clock $corner]} {
    return ""
  }
  return [expr {[dict get $arrival $clock $corner] * 1e12}]
}

# The clock input of a tree cell: A of a buffer or inverter, CLK of a gate
proc clock_pad_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

proc clock_pad_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sinks of a clock below its root net, with their latency in ps:
# a list of {iterm latency}
proc clock_pad_sinks {root clock corner extra_latency {gate_sinks {}}} {
  set sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" && [$inst getName] in $gate_sinks} {
        set arrival [clock_pad_arrival [clock_pad_pin_name $iterm] $clock $corner]
        if {$arrival ne ""} {
          lappend sinks [list $iterm $arrival]
        }
        continue
      }
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ni {A CLK}} continue
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        continue
      }
      set arrival [clock_pad_arrival [clock_pad_pin_name $iterm] $clock $corner]
      if {$arrival eq ""} continue
      if {[dict exists $extra_latency $master]} {
        set arrival [expr {$arrival + [dict get $extra_latency $master]}]
      }
      # Registers that a level wants to lead the others count as late by
      # the lead, so that padding leaves their branches early
      global clock_pad_lead_patterns clock_pad_lead
      if {[info exists clock_pad_lead_patterns]} {
        set name [string map [list "\\" ""] [$inst getName]]
        foreach pattern $clock_pad_lead_patterns {
          if {[string match $pattern $name]} {
            set arrival [expr {$arrival + $clock_pad_lead}]
            break
          }
        }
      }
      lappend sinks [list $iterm $arrival]
    }
  }
  return $sinks
}

# Pad one clock's tree towards a target latency
#   quantile   the share of sinks at or below the target (0.9 lifts the
#              earliest nine tenths to the arrival of the tenth)
#   tolerance  the least padding in ps worth a buffer chain
#   cell       the pad buffer, and its delay in ps
#   target     the target latency in ps, or an empty string to take it
#              from the quantile
proc clock_pad {clock corner quantile target tolerance cell cell_delay extra_latency {share 1.0} {gate_sinks {}}} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set root [$block findNet [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  if {$root eq "NULL"} {
    error "clock_pad: no root net for $clock"
  }
  set sinks [clock_pad_sinks $root $clock $corner $extra_latency $gate_sinks]
  if {![llength $sinks]} {
    error "clock_pad: no sinks of $clock"
  }
  set latencies [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  if {$target eq ""} {
    set target [lindex $latencies [expr {int($quantile * ([llength $latencies] - 1))}]]
  }

  # The need of each tree cell is the least lift that any sink below it
  # can take; its depth orders the cells from the root down.
  array set need {}
  array set depth {}
  array set parent {}
  array set sink_parent {}
  set sink_needs {}
  foreach sink $sinks {
    lassign $sink iterm latency
    set lift [expr {$target - $latency}]
    lappend sink_needs [list $iterm $lift]
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      lappend chain $inst
      set input [clock_pad_input $inst]
      if {$input eq ""} break
      set net [$input getNet]
    }
    set chain [lreverse $chain]
    for {set i 0} {$i < [llength $chain]} {incr i} {
      set inst [lindex $chain $i]
      set depth($inst) $i
      if {$i > 0} {
        set parent($inst) [lindex $chain [expr {$i - 1}]]
      }
      if {![info exists need($inst)] || $lift < $need($inst)} {
        set need($inst) $lift
      }
    }
    set sink_parent($iterm) [lindex $chain end]
  }

  # Pads from the root down: a cell takes what its subtree still needs
  # after the pads above it
  set order {}
  foreach inst [array names need] {
    lappend order [list $depth($inst) $inst]
  }
  set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
  array set applied {}
  set count 0
  set chains 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $order {
    set above 0.0
    if {[info exists parent($inst)] && [info exists applied($parent($inst))]} {
      set above $applied($parent($inst))
    }
    set lift [expr {$need($inst) - $above}]
    set applied($inst) $above
    if {$lift < $tolerance} continue
    set buffers [expr {int(floor($share * $lift / $cell_delay))}]
    if {$buffers < 1} continue
    set input [clock_pad_input $inst]
    lassign [$input getAvgXY] found x y
    for {set i 0} {$i < $buffers} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [list [clock_pad_pin_name $input]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkpad_$count -net_name clkpad_net_$count
      incr count
    }
    incr chains
    set applied($inst) [expr {$above + $buffers * $cell_delay}]
  }

  # Partition and SRAM clock pins take a chain of their own
  foreach entry $sink_needs {
    lassign $entry iterm lift
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *DF* $master] || [string match DHL* $master] || [string match DLL* $master]} continue
    set above 0.0
    if {$sink_parent($iterm) ne "" && [info exists applied($sink_parent($iterm))]} {
      set above $applied($sink_parent($iterm))
    }
    set lift [expr {$lift - $above}]
    set buffers [expr {int(floor($share * $lift / $cell_delay))}]
    if {$lift < $tolerance || $buffers < 1} continue
    lassign [$iterm getAvgXY] found x y
    for {set i 0} {$i < $buffers} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [list [clock_pad_pin_name $iterm]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkpad_$count -net_name clkpad_net_$count
      incr count
    }
    incr chains
  }
  puts [format "clock_pad: %s %s target %.1f ps (%d sinks from %.1f to %.1f ps), %d buffers in %d chains" \
    $clock $corner $target [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $count $chains]
  return [list $count $target]
}
