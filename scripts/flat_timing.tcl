# Flat timing of the whole design

# Settings from the environment
set mode $::env(S2AC_MODE)
set corner $::env(S2AC_CORNER)
set build build
if {[info exists ::env(S2AC_FLAT_BUILD)]} {
  set build $::env(S2AC_FLAT_BUILD)
}
set out_dir $build/checks/flat_timing
if {[info exists ::env(S2AC_FLAT_OUT)]} {
  set out_dir $::env(S2AC_FLAT_OUT)
}
file mkdir $out_dir
puts "flat: $mode mode at the $corner corner"

# Check every input before reading any
set bank_dir $build/s2ac_bank
set top_dir $build/s2ac_top
set sdc constraints/s2ac_top.$mode.sdc
set inputs [list $bank_dir/6_final.v $bank_dir/6_final.spef $top_dir/6_final.v $top_dir/6_final.spef $sdc]
set missing 0
foreach path $inputs {
  if {![file readable $path]} {
    puts "flat: FAIL missing $path"
    incr missing
  }
}
if {$missing} {
  puts "flat: FAIL $missing inputs missing"
  exit 1
}

# Cell and SRAM views of the one corner
set build_dir $bank_dir
source flow/libs.tcl
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
set flavor_corner [dict get {ss SS ff FF tt TT} $corner]
foreach lib [cell_libraries $flavor_corner {RVT LVT SLVT}] {
  read_liberty $lib
}
read_liberty $lib_source/fakeram_256x64.lib
read_liberty $lib_source/fakeram7_128x64.lib

# Both netlists, linked at the top
read_verilog $bank_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design s2ac_top
puts "flat: linked s2ac_top with [llength [get_cells -hierarchical *]] instances"

# Parasitics of every copy of the partition
read_spef $top_dir/6_final.spef
# The check's own fault test can leave one copy without its parasitics.
set dropped ""
if {[info exists ::env(S2AC_FLAT_DROP_SPEF)]} {
  set dropped $::env(S2AC_FLAT_DROP_SPEF)
  puts "flat: fault test, $dropped read without parasitics"
}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  if {$bank ne $dropped} {
    read_spef -path $bank $bank_dir/6_final.spef
  }
}

# Constraints on the built tree
# A tightened period can be given for the check's own fault test, so that the
# run is seen to fail on negative slack.
set sdc_run $sdc
if {[info exists ::env(S2AC_FLAT_PERIOD)]} {
  set handle [open $sdc r]
  set text [read $handle]
  close $handle
  set sdc_run $out_dir/s2ac_top.$mode.period.sdc
  set handle [open $sdc_run w]
  puts -nonewline $handle [regsub -all {(create_clock -name core_clk -period )[0-9.]+} $text "\\1$::env(S2AC_FLAT_PERIOD)"]
  close $handle
  puts "flat: core_clk period set to $::env(S2AC_FLAT_PERIOD) ps"
}
set ::clock_tree_built 1
source flow/shift_case.tcl
with_shift_case $mode {read_sdc $sdc_run}

# Clock insertion delay and skew across the hierarchy
# Register clock pins are grouped by level, SRAM clock pins apart, from the
# same latency measure that the port budgets use.
set groups [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    # One corner is loaded, which sta names default
    if {[dict size $corners] != 1} continue
    set seconds [lindex [dict values $corners] 0]
    set instance [sta::get_full_name [$pin instance]]
    set cell [get_name [get_lib_cells -of_objects [get_cells $instance]]]
    if {[string match fakeram* $cell]} {
      set group SRAMs
    } elseif {[regexp {^(u_bank[0-9]+)/} $instance -> bank]} {
      set group $bank
    } else {
      set group top
    }
    dict lappend groups "$clock $group" [expr {$seconds * 1e12}]
  }
}
set skew_report $out_dir/${mode}_${corner}_clock.txt
set handle [open $skew_report w]
foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  set every {}
  foreach key [lsort [dict keys $groups]] {
    if {[lindex $key 0] ne $clock} continue
    set values [dict get $groups $key]
    set every [concat $every $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "flat: %s %s %s latency %.1f to %.1f ps, mean %.1f, %d pins" $mode $corner $key \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [llength $values]]
    puts $line
    puts $handle $line
  }
  set line [format "flat: %s %s %s skew over every level %.1f ps" $mode $corner $clock \
    [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]]
  puts $line
  puts $handle $line
}
close $handle
if {![dict size $groups]} {
  puts "flat: FAIL no register clock latency could be measured"
  exit 1
}

# Fail on any net without parasitics
set report $out_dir/${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $out_dir/${mode}_${corner}_annotation.txt
set handle [open $out_dir/${mode}_${corner}_annotation.txt r]
set annotation [read $handle]
close $handle
# Read both sections of the report: drivers with no parasitics at all, one
# a line, then drivers with some loads unannotated, each followed by its loads
set unannotated -1
set partial -1
set section ""
set names {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set section partial
  } elseif {[string trim $line] eq "" || $section eq "partial"} {
    continue
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    lappend names $name
  } else {
    puts "flat: FAIL unparsed line in the annotation report: $line"
    exit 1
  }
}
if {$unannotated < 0 || $partial < 0} {
  puts "flat: FAIL the annotation report could not be read"
  puts $annotation
  exit 1
}
if {[llength $names] != $unannotated} {
  puts "flat: FAIL the annotation report lists [llength $names] drivers for a count of $unannotated"
  exit 1
}

# A driver whose net has no load has no wire, so it has nothing to extract.
# Such drivers (unread input bits and SRAM outputs) are counted apart; every
# other driver without parasitics fails the check, as does a listed name that
# can't be found, and so does every driver with only some loads annotated.
set unloaded 0
set unresolved 0
foreach name $names {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set net [get_nets -quiet -of_objects $pins]
  } else {
    set ports [get_ports -quiet $name]
    if {![llength $ports]} {
      puts "flat: unresolved unannotated driver $name"
      incr unresolved
      continue
    }
    set net [get_nets -quiet [get_full_name $ports]]
  }
  set loads 0
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  }
}
set unannotated [expr {$unannotated - $unloaded}]
puts "flat: $unloaded unannotated drivers have no load and are not counted"

# Worst slack of both checks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set unclocked [unclocked_registers]
set registers [llength [all_registers -cells]]
puts [format "flat: %s %s setup_wns_ps %.1f hold_wns_ps %.1f unannotated_nets %d partly_annotated_nets %d unclocked_registers %d of %d" \
  $mode $corner $setup $hold $unannotated $partial [llength $unclocked] $registers]

set failures 0
if {$setup < 0} {
  puts "flat: FAIL negative setup slack, see $report"
  incr failures
}
if {$hold < 0} {
  puts "flat: FAIL negative hold slack, see $report"
  incr failures
}
if {$unresolved > 0} {
  puts "flat: FAIL $unresolved unannotated drivers could not be found in the netlist"
  incr failures
}
if {$partial > 0} {
  puts "flat: FAIL $partial nets partly without parasitics, see $out_dir/${mode}_${corner}_annotation.txt"
  incr failures
}
if {$unannotated > 0} {
  puts "flat: FAIL $unannotated nets without parasitics, see $out_dir/${mode}_${corner}_annotation.txt"
  incr failures
}
if {[llength $unclocked]} {
  puts "flat: FAIL [llength $unclocked] of $registers registers unclocked, among them [join [lrange $unclocked 0 9] {, }]"
  incr failures
}
if {$failures} {
  exit 1
}
puts "flat: PASS $mode $corner"
