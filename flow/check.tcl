# Placement checks for CI

source flow/common.tcl
source flow/shift_case.tcl
set mode $::env(S2AC_MODE)
with_shift_case $mode {load_stage 4_1_global.odb [set ${mode}_sdc]}
set block [ord::get_db_block]
set failures 0
puts "check: $design in $mode mode"

# Constraints cover every endpoint
# In shift mode scan_en is held at the scan flops, so the port has no input
# delay and the clock gates' SE pins are unconstrained endpoints. Those two
# findings are expected there, and every other one fails.
estimate_parasitics -placement
set setup_report $build_dir/reports/check_setup_$mode.txt
check_setup -verbose > $setup_report
set handle [open $setup_report r]
set findings [string trim [read $handle]]
close $handle
set section ""
set counts [dict create]
set listed [dict create]
set expected 0
set unexpected {}
foreach line [split $findings "\n"] {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count section]} {
    dict set counts $section $count
    dict set listed $section 0
    continue
  }
  if {$section eq "" || ![regexp {^  (\S.*)$} $line -> name]} {
    puts "check: unparsed line in the check_setup report: $line"
    lappend unexpected $line
    continue
  }
  dict incr listed $section
  set gate_pin 0
  if {[string match "unconstrained endpoint*" $section]} {
    set pin [get_pins -quiet $name]
    set gate_pin [expr {[llength $pin] == 1 && [get_property $pin lib_pin_name] eq "SE" && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]}]
  }
  if {$mode eq "shift" && ($gate_pin || ([string match "input port* missing set_input_delay" $section] && $name eq "scan_en"))} {
    incr expected
  } else {
    lappend unexpected "$section: $name"
  }
}
if {$counts ne $listed} {
  lappend unexpected "counts $counts against listed $listed"
}
if {[llength $unexpected]} {
  puts "check: check_setup reports\n$findings"
  incr failures
} elseif {$expected} {
  puts "check: check_setup clean apart from $expected findings of the held scan_en"
} else {
  puts "check: check_setup clean"
}

# Every register on an active clock edge
set unclocked [unclocked_registers]
puts "check: [llength $unclocked] of [llength [all_registers -cells]] registers unclocked"
if {[llength $unclocked]} {
  puts "check: unclocked registers include [join [lrange $unclocked 0 9] {, }]"
  incr failures
}

# Macros inside the core, on the grid and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr failures
  }
  if {![$inst isFixed]} {
    puts "check: macro $name is not fixed"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros checked"

# Every supply pin on its net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 20} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  puts "check: $open_pins supply pins are not on their nets"
  incr failures
}
# Legalize in this session only, so that every cell sits on its rails for the
# grid check. The checkpoint on disk keeps the global placement.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: $net grid: $message"
    incr failures
  }
}

if {$failures} {
  error "check: $failures placement checks failed"
}
puts "check: all placement checks passed"
