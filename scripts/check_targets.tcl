# Floorplan and scan target check

set level $::env(S2AC_LEVEL)
set odb_file $::env(S2AC_ODB)
source flow/libs.tcl
source flow/$level.settings.tcl
source scripts/scan_nets.tcl
set region_pattern {u_region.*}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checked 0

# Open items of this check, as rows of signoff/pending whose key has no colon
set pending [dict create]
if {[file exists signoff/pending]} {
  set handle [open signoff/pending r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([A-Za-z0-9_.-]+)\s+(.+)$} [string trim $line] -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

proc fail {message {key ""}} {
  global failures pending
  if {$key ne "" && [dict exists $pending $key]} {
    puts "open $message (pending $key: [dict get $pending $key])"
    return
  }
  puts "FAIL $message"
  incr failures
}

proc pass {message {key ""}} {
  global checked pending failures
  if {$key ne "" && [dict exists $pending $key]} {
    puts "FAIL $message, but signoff/pending still lists $key"
    incr failures
    return
  }
  puts "pass $message"
  incr checked
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc insts_of {pattern {master_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Side of a macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set centre [expr {$sum / $count}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$centre < $middle} {
    return west
  }
  return east
}

# Edge of the die that a port lies on
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check: %s, %s, die %.2f x %.2f um" $level $odb_file [um [$die dx]] [um [$die dy]]]

# Routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set expected_top [dict get {s2ac_bank M5 s2ac_top M7} $level]
if {$top_layer eq $expected_top} {
  pass "flow routes up to $top_layer"
} else {
  fail "flow routes up to $top_layer, the specification allows $expected_top"
}
set top_index [lsearch $layer_order $expected_top]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layer_order $layer] > $top_index} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
if {[llength $high_pins] == 0} {
  pass "every port shape lies on $expected_top or below"
} else {
  fail "ports above $expected_top: [lrange $high_pins 0 5]"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply net $net_name is missing"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  set above [lmap layer $layers {expr {[lsearch $layer_order $layer] > $top_index ? $layer : [continue]}}]
  if {[lsearch $layers $expected_top] >= 0 && [llength $above] == 0} {
    pass "$net_name pins on {$layers}, reaching $expected_top and none above"
  } else {
    fail "$net_name pins on {$layers}, expected $expected_top and none above"
  }
}

# Port sides
set sides [dict get {
  s2ac_bank {op_* west res_* east * south}
  s2ac_top {req* west attr* east walk_* north * south}
} $level]
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} break
  }
  incr ports
  set edge [port_edge $bterm]
  if {$edge ne $side} {
    lappend misplaced "$name $edge"
  }
}
if {[llength $misplaced] == 0} {
  pass "$ports ports on their edges"
} else {
  fail "[llength $misplaced] ports off their edges: [lrange $misplaced 0 7]"
}

# Utilization and keep-outs
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]

# Judge the partition's utilization on its routed database
# The specification's figure is that of the routed partition, after the
# clock tree and every repair, so a placed database is only reported.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$level eq "s2ac_bank"} {
  set low [expr {100.0 * $target_utilization - 1.0}]
  set high [expr {100.0 * $target_utilization + 1.0}]
  if {abs($target_utilization - 0.46) > 1e-6} {
    fail "flow aims at utilization $target_utilization, the specification's is 0.46"
  } elseif {$routed_nets == 0} {
    puts [format "info utilization %.1f%% at placement, judged only on the routed database" $utilization]
  } elseif {$utilization >= $low && $utilization <= $high} {
    pass [format "routed utilization %.1f%% within %.1f%% to %.1f%%" $utilization $low $high]
  } else {
    fail [format "routed utilization %.1f%% outside %.1f%% to %.1f%%" $utilization $low $high]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend intruders "[$inst getName] in [$macro getName]"
    }
  }
}
if {[llength $intruders] == 0} {
  pass "no cell within the $macro_halo um keep-out of [llength $macros] macros"
} else {
  fail "[llength $intruders] cells in macro keep-outs: [lrange $intruders 0 4]"
}

# Macro placement and orientation
if {$level eq "s2ac_bank"} {
  set tags [insts_of $tag_sram_pattern fakeram_256x64]
  set attrs [insts_of $attr_sram_pattern fakeram_256x64]
  if {[llength $tags] != 4 || [llength $attrs] != 1} {
    fail "expected 4 tag SRAMs and 1 attribute SRAM, found [llength $tags] and [llength $attrs]"
  } else {
    # Tag SRAMs in one row along the north edge, each pair facing its channel
    set tags [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tags]
    set rows [lsort -unique [lmap tag $tags {expr {[[$tag getBBox] yMin]}}]]
    set index 0
    foreach tag $tags {
      set box [$tag getBBox]
      set side [pin_side $tag]
      set toward [expr {$index % 2 == 0 ? "east" : "west"}]
      set flush [expr {abs([$core yMax] - [$box yMax]) < 0.05 * $dbu}]
      if {[llength $rows] == 1 && $side eq $toward && $flush} {
        pass "[$tag getName] [$tag getOrient], pins facing its pair's channel, flush with the north core edge"
      } else {
        fail "[$tag getName] [$tag getOrient]: pins face $side, the pair's channel is $toward, flush north $flush, rows [llength $rows]"
      }
      incr index
    }

    # Attribute SRAM closing the row at the north-east corner, pins facing west
    set attr [lindex $attrs 0]
    set attr_box [$attr getBBox]
    set corner [expr {abs([$core yMax] - [$attr_box yMax]) < 0.05 * $dbu && abs([$core xMax] - [$attr_box xMax]) < 0.1 * $dbu}]
    set row_east [tcl::mathfunc::max {*}[lmap tag $tags {expr {[[$tag getBBox] xMax]}}]]
    set clear [expr {[$attr_box xMin] >= $row_east}]
    if {$corner && $clear && [pin_side $attr] eq "west"} {
      pass "[$attr getName] [$attr getOrient], in the north-east corner east of the tag SRAMs, pins facing west"
    } else {
      fail "[$attr getName] [$attr getOrient]: in the north-east corner $corner, east of the tag SRAMs $clear, pins facing [pin_side $attr]"
    }

    # Region table in the band, west of the second pair
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [insts_of $region_pattern] {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    set second_pair [[lindex $tags 2] getBBox]
    set band_top [[lindex $tags 0] getBBox]
    if {$count > 0 && $sum_x / $count < [$second_pair xMin] && $sum_y / $count < [$band_top yMin]} {
      pass [format "region table (%d cells) centred at %.1f %.1f um, in the band west of the second pair at %.1f um" \
        $count [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]] [um [$second_pair xMin]]] targets_region_table
    } else {
      fail [format "region table cells (%d) centred at %.1f %.1f um, not in the band west of the second pair at %.1f um" \
        $count [um [expr {$count ? $sum_x / $count : 0}]] [um [expr {$count ? $sum_y / $count : 0}]] [um [$second_pair xMin]]] targets_region_table
    }
  }
} else {
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [insts_of $bank_pattern s2ac_bank]]
  set ratio [expr {double([$die dy]) / [$die dx]}]
  if {$ratio >= 1.5 && $ratio <= 2.5} {
    pass [format "outline height over width %.2f within 1.5 to 2.5" $ratio]
  } else {
    fail [format "outline height over width %.2f outside 1.5 to 2.5" $ratio]
  }
  if {[llength $banks] != 4} {
    fail "expected 4 partitions, found [llength $banks]"
  } else {
    set columns [lsort -unique [lmap bank $banks {expr {[[$bank getBBox] xMin]}}]]
    set orients [lsort -unique [lmap bank $banks {$bank getOrient}]]
    if {[llength $columns] == 1 && [llength $orients] == 1} {
      pass "4 partitions in one column, orientation $orients"
    } else {
      fail "partitions in [llength $columns] columns with orientations $orients"
    }
    for {set index 1} {$index < 4} {incr index} {
      set upper [[lindex $banks $index] getBBox]
      set lower [[lindex $banks [expr {$index - 1}]] getBBox]
      set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
      if {$gap >= 0 && $gap <= 10.0} {
        pass [format "channel %d %.2f um, at most 10 um" $index $gap]
      } else {
        fail [format "channel %d %.2f um, the specification allows 10 um" $index $gap]
      }
    }
    set column_east [[[lindex $banks 0] getBBox] xMax]
    foreach sram [concat [insts_of * fakeram_256x64] [insts_of * fakeram7_128x64]] {
      if {[[$sram getBBox] xMin] >= $column_east} {
        pass "[$sram getName] in the east strip"
      } else {
        fail "[$sram getName] is not in the east strip"
      }
    }
  }
}

# Scan chains
# Each chain runs from scan_in[i] through SI and QN of scan flops to
# scan_out[i], all in one clock domain.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return unknown
}

# Whether a net reaches a scan port through port buffers
proc reaches_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
      return 1
    }
  }
  if {$depth >= 6} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    foreach pin {A Y} {
      set other [$inst findITerm $pin]
      if {$other ne "NULL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        if {[reaches_port [$other getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Next scan flop or the chain's port, through buffers that repair added
proc chain_step {net out_name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_name} {
      return out
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  # Repair may put long repeater chains on a scan hop
  if {$depth >= 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set found [chain_step [$output getNet] $out_name [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set plain_flops [llength [insts_of * DFFHQN*]]
if {$plain_flops == 0} {
  pass "every flop is a scan flop ([llength $scan_flops])"
} else {
  fail "$plain_flops flops have no scan input"
}

set chain_plan_ports [dict get {s2ac_bank {0 4} s2ac_top {16 8}} $level]
lassign $chain_plan_ports first count
set on_chain [dict create]
set lengths {}
for {set index $first} {$index < $first + $count} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    fail "chain $index has no scan_in or scan_out port"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set domain ""
  set last ""
  set broken ""
  while {1} {
    set next [chain_step $net "scan_out\[$index\]" 0]
    if {$next eq "out"} {
      break
    }
    if {$next eq ""} {
      set broken "net [$net getName] reaches neither a scan input nor scan_out"
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      set broken "[$next getName] is on two chains"
      break
    }
    dict set on_chain [$next getName] $index
    set root [clock_root $next]
    if {$domain eq ""} {
      set domain $root
    } elseif {$root ne $domain} {
      set broken "[$next getName] is clocked by $root on a $domain chain"
      break
    }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "[$next getName] has no output net"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $index: $broken"
    continue
  }
  if {$last ne "" && [string match $sync_first_stage_pattern [$last getName]]} {
    fail "chain $index ends on synchronizer first stage [$last getName]"
    continue
  }
  lappend lengths $length
  pass "chain $index: $length flops, clock $domain"
}

# Partition scan pins at the top
# A partition's scan input may land in one top flop first, whose scan input
# comes from the port and whose output drives the partition's pin. Such a flop
# is on the partition's chain.
set landed 0
if {$level eq "s2ac_top"} {
  set through 0
  foreach bank [insts_of $bank_pattern s2ac_bank] {
    foreach iterm [$bank getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match scan_* $name] || $name eq "scan_en"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[reaches_port $net 0]} {
        incr through
        continue
      }
      if {![string match scan_in* $name]} continue
      set flop [landing_flop $net 0]
      if {$flop ne "" && ![dict exists $on_chain [$flop getName]] && [reaches_port [[$flop findITerm SI] getNet] 0]} {
        dict set on_chain [$flop getName] landed
        incr landed
        incr through
      }
    }
  }
  if {$through == 32} {
    pass "the partitions' 16 chains reach top-level ports, $landed through a landing flop"
  } else {
    fail "$through of the partitions' 32 scan pins reach top-level ports"
  }
}

set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$missing == 0} {
  pass "every scan flop is on a chain"
} else {
  fail "$missing scan flops are on no chain"
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$level eq "s2ac_top"} {
    # The fabric chain holds only the AHB-Lite slave and is not balanced
    # against the core chains.
    set core_lengths [lrange $lengths 0 end-1]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
  }
  if {$longest - $shortest <= 1} {
    pass "core chains balanced, $shortest to $longest flops"
  } else {
    fail "core chains unbalanced, $shortest to $longest flops"
  }
}

puts "check: $checked passed, $failures failed"
if {$failures > 0} {
  exit 1
}
