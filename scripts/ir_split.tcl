# Static IR drop by level

# Read the settings from the environment
set level $::env(S2AC_LEVEL)
set odb_file build/$level/6_final.odb
if {[info exists ::env(S2AC_ODB)]} {
  set odb_file $::env(S2AC_ODB)
}
set out_dir build/checks/ir_$level
if {[info exists ::env(S2AC_IR_OUT)]} {
  set out_dir $::env(S2AC_IR_OUT)
}
file mkdir $out_dir
file delete -force $out_dir/result.txt
puts "ir: $level from $odb_file"

set build_dir [file dirname $out_dir]/ir_views
source flow/libs.tcl
source flow/$level.settings.tcl
set_thread_count 4
suppress_message STA 1212

# Split the 3% limit between the levels
set supply 0.7
set level_share 1.5
set total_limit 3.0

# Count failures and end on the verdict
set failures 0
proc fail {message} {
  global failures
  puts "ir: FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "IR SPLIT FAIL"
    exit 1
  }
  puts "IR SPLIT PASS"
  exit 0
}

# Check every input before reading any
set sdc $func_sdc
if {[info exists ::env(S2AC_IR_SDC)]} {
  set sdc $::env(S2AC_IR_SDC)
}
set inputs [list $odb_file $sdc]
if {$level eq "s2ac_top"} {
  set partition_lib $partition_dir/s2ac_bank_typical.lib
  if {[info exists ::env(S2AC_IR_PARTITION_LIB)]} {
    set partition_lib $::env(S2AC_IR_PARTITION_LIB)
  }
  set partition_result build/checks/ir_s2ac_bank/result.txt
  if {[info exists ::env(S2AC_IR_PARTITION)]} {
    set partition_result $::env(S2AC_IR_PARTITION)
  }
  lappend inputs $partition_lib $partition_result
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
if {$failures} {
  finish
}

# Load the level with its TT views
if {[catch {
  read_db $odb_file
  define_corners tt
  foreach lib [cell_libraries TT $vt_flavors] {
    read_liberty -corner tt $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner tt $lib
  }
  if {$level eq "s2ac_top"} {
    read_liberty -corner tt $partition_lib
  }
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} message]} {
  fail "$level could not be loaded: $message"
  finish
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]
puts "ir: read TT views of $vt_flavors cells and [llength $macro_libs] SRAM views"
if {$level eq "s2ac_top"} {
  puts "ir: read the partition view $partition_lib"
}

# Place the sources on the pins of the top straps
# pdngen also makes pins of the die-edge ends of the lower straps (M5 and M6
# at the top), and analyze_power_grid takes every pin of a net as a source.
# The sources are therefore given as a file of squares that tile the pin
# shapes on the top layer alone.
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set top_shapes 0
  set lower_shapes 0
  set handle [open $out_dir/$net_name.vsrc w]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} continue
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $top_layer} {
            incr lower_shapes
            continue
          }
          incr top_shapes
          set side [expr {min([$box getDX], [$box getDY])}]
          set length [expr {max([$box getDX], [$box getDY])}]
          set vertical [expr {[$box getDY] > [$box getDX]}]
          for {set offset [expr {$side / 2}]} {$offset < $length} {incr offset $side} {
            if {$vertical} {
              set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
              set y [expr {[$box yMin] + $offset}]
            } else {
              set x [expr {[$box xMin] + $offset}]
              set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
            puts $handle [format "%.4f,%.4f,%.4f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($side) / $dbu}] $voltage]
          }
        }
      }
    }
  }
  close $handle
  if {$top_shapes == 0} {
    fail "$net_name has no pin shapes on $top_layer"
  } elseif {$lower_shapes > 0} {
    puts "ir: $net_name sources on $top_shapes pin shapes on $top_layer, $lower_shapes pin shapes below left out"
  } else {
    puts "ir: $net_name sources on $top_shapes pin shapes on $top_layer"
  }
}

# Set the switching activity
# At full throughput every bank takes a request in every cycle, and its
# address and data bits change on about half of them.
set activity 0.5
set_power_activity -input -activity $activity
# Vectorless propagation gives a tie cell's output the input activity, which
# made one TIELO the worst drop of the partition. Tie outputs are held at zero.
set ties [get_cells -hierarchical -quiet -filter {ref_name =~ TIE*}]
if {[llength $ties]} {
  set_power_activity -pins [get_pins -of_objects $ties -filter {direction == output}] -activity 0
}
puts "ir: input activity $activity, [llength $ties] tie cells held"

# Add the SRAM power to the power of their views
# set_pdnsim_inst_power adds its figure to the power that STA gives the
# instance (a zero figure leaves the drop as it was), so only the
# specification's figure is set. The IR report's total power then counts the
# set figure in place of the view's, so the level's power is summed here.
set sram_power {fakeram_256x64 0.004 fakeram7_128x64 0.003}
set expected_srams [dict get {
  s2ac_bank {fakeram_256x64 5 fakeram7_128x64 0}
  s2ac_top {fakeram_256x64 1 fakeram7_128x64 2}
} $level]
set added_power 0.0
dict for {master extra} $sram_power {
  set count 0
  set view_power 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $extra
    set view_power [expr {$view_power + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]}]
    set added_power [expr {$added_power + $extra}]
    incr count
  }
  if {$count != [dict get $expected_srams $master]} {
    fail "found $count $master, expected [dict get $expected_srams $master]"
  }
  if {$count > 0} {
    puts [format "ir: %d %s at %.2f mW from the view and %.1f mW added" $count $master \
      [expr {1e3 * $view_power / $count}] [expr {1e3 * $extra}]]
  }
}

# Read the partition's figures and give each copy its power
set partition_figures [dict create]
set partitions {}
if {$level eq "s2ac_top"} {
  set handle [open $partition_result r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)$} [string trim $line] -> key value]} {
      dict set partition_figures $key $value
    }
  }
  close $handle
  set missing 0
  foreach key {odb power_w drop_VDD drop_VSS} {
    if {![dict exists $partition_figures $key]} {
      fail "$partition_result gives no $key"
      incr missing
    }
  }
  if {$missing} {
    finish
  }
  puts [format "ir: partition figures from %s, run on %s" $partition_result [dict get $partition_figures odb]]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "s2ac_bank"} {
      lappend partitions [$inst getName]
    }
  }
  if {[llength $partitions] != 4} {
    fail "found [llength $partitions] partitions, expected 4"
  }
  set partition_power [dict get $partition_figures power_w]
  set view_power 0.0
  foreach name $partitions {
    set view_power [lindex [sta::instance_power [get_cells $name] $scene] 3]
    set extra [expr {max(0.0, $partition_power - $view_power)}]
    set_pdnsim_inst_power -inst $name -power $extra
    set added_power [expr {$added_power + $extra}]
  }
  puts [format "ir: %d partitions at %.1f mW each, %.2f mW of it from the view" [llength $partitions] \
    [expr {1e3 * $partition_power}] [expr {1e3 * $view_power}]]
}

set power [expr {[lindex [sta::design_power $scene] 3] + $added_power}]
puts [format "ir: %s draws %.1f mW at TT and %.1f V" $level [expr {1e3 * $power}] $supply]

# Solve each net
# Every line that analyze_power_grid prints must be one of its report's own.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set known_lines {
  {^\[INFO PSM-0015\] Reading location of sources from: \S+\.$}
  {^\[INFO PSM-0040\] All shapes on net \S+ are connected\.$}
  {^#+( IR report #+)?$}
  {^Corner +: tt$}
  {^Total power +: \S+ W$}
  {^Worstcase voltage: \S+ V$}
  {^Average voltage +: \S+ V$}
  {^Average IR drop +: \S+ V$}
  {^Percentage drop +: \S+ %$}
}
set drops [dict create]
foreach net_name {VDD VSS} {
  puts "ir: solving $net_name"
  set voltage_file $out_dir/$net_name.csv
  file delete -force $voltage_file
  if {[catch {tee -variable report [list analyze_power_grid -net $net_name -corner tt -vsrc $out_dir/$net_name.vsrc -voltage_file $voltage_file]} message]} {
    fail "$net_name could not be solved: $message"
    continue
  }

  set reported_net ""
  set reported_supply ""
  set drop ""
  set unread {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Net +: (\S+)$} $line -> value]} {
      set reported_net $value
    } elseif {[regexp {^Supply voltage +: (\S+) V$} $line -> value]} {
      set reported_supply $value
    } elseif {[regexp {^Worstcase IR drop: (\S+) V$} $line -> value]} {
      set drop $value
    } else {
      set known 0
      foreach pattern $known_lines {
        if {[regexp $pattern $line]} {
          set known 1
          break
        }
      }
      if {!$known} {
        lappend unread $line
      }
    }
  }
  if {[llength $unread]} {
    fail "$net_name: [llength $unread] lines of analyze_power_grid not understood, first: [lindex $unread 0]"
    continue
  }
  set expected_supply [expr {$net_name eq "VDD" ? $supply : 0.0}]
  if {$reported_net ne $net_name || ![string is double -strict $reported_supply] || abs($reported_supply - $expected_supply) > 1e-6} {
    fail "$net_name: the report gives net '$reported_net' at '$reported_supply' V"
    continue
  }
  if {![string is double -strict $drop] || $drop < 0} {
    fail "$net_name: no worst drop in the report"
    continue
  }
  dict set drops $net_name $drop

  set percent [expr {100.0 * $drop / $supply}]
  set line [format "%s %s worst drop %.2f mV, %.2f%% of %.1f V, share %.1f%%" $level $net_name \
    [expr {1e3 * $drop}] $percent $supply $level_share]
  if {$percent <= $level_share} {
    puts "ir: pass $line"
  } else {
    fail $line
  }
}

# Write the partition's figures for the top
if {$level eq "s2ac_bank"} {
  set handle [open $out_dir/result.txt w]
  puts $handle "odb $odb_file"
  puts $handle [format "power_w %.6e" $power]
  dict for {net_name drop} $drops {
    puts $handle "drop_$net_name $drop"
  }
  close $handle
  puts "ir: wrote $out_dir/result.txt"
}

# Add the partition's drop to the top's drop at its pins
# PDNSim ties the pin shapes of an instance to one node, where the instance
# draws its current, and joins each shape at its centre. The voltage file thus
# gives one voltage for each partition and net. On the partition's full-height
# M5 pins the current runs from the centre to the nearest M6 crossing, so this
# figure is pessimistic.
if {$level eq "s2ac_top"} {
  foreach net_name {VDD VSS} {
    if {![dict exists $drops $net_name]} {
      fail "$net_name: no top drop, so no sum"
      continue
    }
    set pin_drop ""
    set rows 0
    set handle [open $out_dir/$net_name.csv r]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ","] instance terminal layer x y voltage
      if {[lsearch -exact $partitions $instance] < 0} continue
      if {![string is double -strict $voltage]} {
        fail "$net_name: unreadable voltage file line: $line"
        continue
      }
      set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
      if {$pin_drop eq "" || $drop > $pin_drop} {
        set pin_drop $drop
      }
      incr rows
    }
    close $handle
    if {$rows != [llength $partitions]} {
      fail "$net_name: $rows partition terminals in $out_dir/$net_name.csv, expected [llength $partitions]"
      continue
    }

    set inside [dict get $partition_figures drop_$net_name]
    set sum [expr {$pin_drop + $inside}]
    set percent [expr {100.0 * $sum / $supply}]
    set line [format "%s drop at the partition pins %.2f mV plus %.2f mV inside, %.2f mV, %.2f%% of %.1f V, limit %.1f%%" \
      $net_name [expr {1e3 * $pin_drop}] [expr {1e3 * $inside}] [expr {1e3 * $sum}] $percent $supply $total_limit]
    if {$percent <= $total_limit} {
      puts "ir: pass $line"
    } else {
      fail $line
    }
  }
}

finish
