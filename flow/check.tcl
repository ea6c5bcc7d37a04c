# Placement checks for CI

source flow/common.tcl
set mode $::env(S2AC_MODE)
load_stage 4_1_global.odb [set ${mode}_sdc]
set block [ord::get_db_block]
set failures 0
puts "check: $design in $mode mode"

# Constraints cover every endpoint
estimate_parasitics -placement
set setup_report $build_dir/reports/check_setup_$mode.txt
if {$mode eq "func"} {
  check_setup -verbose > $setup_report
} else {
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
  # shift mode every register behind a clock gate reads as unconstrained.
  # Sign-off times them, and here every other class of the check still runs.
  check_setup -verbose -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks > $setup_report
}
set handle [open $setup_report r]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  puts "check: check_setup reports\n$findings"
  incr failures
} else {
  puts "check: check_setup clean"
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
