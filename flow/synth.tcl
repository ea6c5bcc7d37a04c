# Synthesis

yosys -import

set level $::env(S2AC_LEVEL)
set build_dir $::env(S2AC_BUILD)
set rtl_files $::env(S2AC_FILES)
source flow/libs.tcl
source flow/$level.settings.tcl
file mkdir $build_dir/reports

set ss_libs [cell_libraries SS $vt_flavors]
set dff_lib [lindex [cell_libraries SS RVT] end]

# Read cells and macros as black boxes
foreach lib [concat $ss_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list --keep-hierarchy -D SYNTHESIS --compat=vcs --ignore-assertions --top $design]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
puts "synth: reading [llength $rtl_files] RTL files for $design"
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Keep units apart until the end
# Every unit is mapped on its own and flattened last, so that its cells can be
# counted by unit.
set wrappers {^\\?s2ac_(sram_|clock_gate|sync|reset_sync)}
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod s2ac_*]] "\n"] {
  set module [string trim $module]
  if {$module eq "" || $module eq $design || $module eq "\\$design"} continue
  if {[regexp $wrappers $module]} continue
  setattr -mod -set keep_hierarchy 1 $module
  lappend units $module
  puts "synth: unit $module"
}

# Map generic logic
# State machines keep their RTL encoding. Recoded one-hot, the register
# slave's three state bits became five, which sign-off's RTL match reads as
# 78 registers whose next states differ from the RTL.
synth -flatten -top $design -nofsm -run :fine
synth -top $design -run fine:check
opt -purge

# Name registers after their RTL signals
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map registers to RVT scan-ready flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

# Map logic for the clock period
setundef -zero
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $ss_libs {
  lappend liberty_args -liberty $lib
}
# Units whose loops cross unit boundaries are mapped first, for a delay of
# their own. Each kept unit is mapped alone, with its inputs at time zero and
# its outputs due at the target, so the clock period lets abc map by area a
# unit that holds only part of a loop. The top's table loop runs from a
# staging register through a key compare of its own (s2ac_key_match) and the
# table's allocation logic back to the staging and state registers; mapped
# at the period, each compare was a chain of OR4x1 gates (tree of f94eec4).
# A level may give these units an abc script of its own
# (synth_delay_script, with {D} for the unit's target), for a logic
# restructuring before the mapping that abc's default script does not do.
if {[info exists synth_delay_targets]} {
  foreach {pattern target} $synth_delay_targets {
    set script_args {}
    if {[info exists synth_delay_script]} {
      set script_file $build_dir/abc_delay_$target.script
      set handle [open $script_file w]
      puts $handle [string map [list "{D}" $target] [string trim $synth_delay_script]]
      close $handle
      set script_args [list -script $script_file]
      puts "synth: mapping $pattern for $target ps with the level's abc script"
    } else {
      puts "synth: mapping $pattern for $target ps"
    }
    abc {*}$script_args -D $target -constr $constraints {*}$liberty_args {*}$dont_use_args $pattern
  }
}
abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args

# Count cells of each unit while the units are still apart
tee -q -o $build_dir/reports/synth_units.txt stat

# Name the top's logic cells after their unit
# Flattening keeps a unit's instance path only in public names, so each
# unit's mapped cells get one before it. The top's floorplan finds a unit's
# cells by that path to put them in its placement region.
if {$design eq "s2ac_top"} {
  foreach module $units {
    yosys rename -enumerate -pattern cell_% $module/t:*
  }
}

# Flatten the units
setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge
# One tie cell serves the whole netlist unless the level asks for one a
# constant bit (tie_cell_per_bit), so that placement puts each beside its load.
set tie_args {-singleton}
if {[info exists tie_cell_per_bit] && $tie_cell_per_bit} {
  set tie_args {}
}
hilomap {*}$tie_args -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Check and report
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# Drop parameters from partition instances
# The elaborated partition keeps its local parameters on each black-box
# instance, which the netlist readers of the layout tools do not accept.
if {[llength $synth_blackboxes]} {
  set handle [open $build_dir/1_synth.v r]
  set netlist [read $handle]
  close $handle
  foreach module $synth_blackboxes {
    regsub -all "\n  $module #\\((\[^;\]*?)\\) " $netlist "\n  $module " netlist
  }
  set handle [open $build_dir/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
puts "synth: wrote $build_dir/1_synth.v"

# Count cells by unit and by Vt
# Placed cells are every cell but the macros. Repair, scan and taps add to this
# figure later.
set by_unit [dict create]
set by_flavor [dict create R 0 L 0 SL 0]
set macros 0
set placed 0
set netlist [open $build_dir/1_synth.v r]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $type -> flavor]} {
    incr macros
    continue
  }
  incr placed
  dict incr by_flavor $flavor
}
close $netlist
set handle [open $build_dir/reports/synth_units.txt r]
set module ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^=== (\S+) ===} $line -> module]} continue
  if {$module ne "" && [regexp {^\s+([0-9]+)\s.*cells$} $line -> count]} {
    set unit [lindex [split $module {$}] end]
    dict set by_unit $unit $count
    set module ""
  }
}
close $handle
set report [open $build_dir/reports/synth_cells.txt w]
puts $report "design $design"
puts $report "placed_cells $placed"
puts $report "macros $macros"
dict for {flavor count} $by_flavor {
  puts $report [format "vt_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / max($placed, 1)}]]
}
foreach unit [lsort [dict keys $by_unit]] {
  puts $report "unit $unit [dict get $by_unit $unit]"
}
close $report
puts "synth: [string trim [exec cat $build_dir/reports/synth_cells.txt]]"
set slvt_share [expr {double([dict get $by_flavor SL]) / max($placed, 1)}]
if {$slvt_share > $slvt_share_limit} {
  error [format "SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}
