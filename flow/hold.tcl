# Hold repair in bulk

# Delay each endpoint that misses hold by a chain of buffers at its own pin
# OpenROAD's hold repair times the whole design again after every buffer,
# which at the top took over 50 minutes without ending its first pass over
# 1,682 endpoints. Here every chain of a round is inserted before timing is
# updated, and a chain is only as long as the endpoint's setup slack allows.
proc repair_hold_in_bulk {margin rounds cell fast_delay slow_delay {parasitics -placement}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set limited 0
  set skipped 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $parasitics
    set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $paths]} break
    # Read every path before the first buffer changes the timing graph
    set found {}
    foreach path $paths {
      lappend found [list [get_property $path endpoint] [get_property $path slack]]
    }
    set ends {}
    foreach entry $found {
      lassign $entry pin slack
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        incr skipped
        continue
      }
      lappend ends [list $iterm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slack [get_property $pin slack_max]]
    }
    set inserted 0
    foreach end $ends {
      lassign $end iterm name slack setup
      set count [expr {int(ceil(($margin - $slack) / $fast_delay))}]
      if {$setup ne "INF" && $setup ne ""} {
        set room [expr {int(floor($setup / $slow_delay))}]
        if {$room < $count} {
          set count [expr {max($room, 0)}]
          incr limited
        }
      }
      lassign [[$iterm getInst] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins [list $name] -location $location \
          -buffer_name hold_bulk_$added -net_name hold_bulk_net_$added
        incr added
        incr inserted
      }
    }
    puts "hold: round $round, [llength $paths] endpoints within $margin ps, $inserted buffers"
    if {!$inserted} break
  }
  estimate_parasitics $parasitics
  puts "hold: $added buffers in bulk, $limited chains shortened by setup slack, $skipped port endpoints left to repair"
}
