# Scan enable in shift mode

# Read a mode's constraints, in shift mode with scan_en held at the scan flops
# OpenSTA passes no rising clock edge through an ICG whose SE is held at 1, so
# a case analysis on the scan_en port leaves every register behind a clock
# gate untimed. In shift mode the SDC's value is moved, before the SDC
# measures its clock arrival, to every SE or scan_en pin that the port holds
# at that value except the gates' own. S2AC_SHIFT_CASE_PORT=1 leaves it on
# the port, for the fault test of the unclocked-register check.
proc with_shift_case {mode script} {
  if {$mode ne "shift"} {
    return [uplevel 1 $script]
  }
  if {[info exists ::env(S2AC_SHIFT_CASE_PORT)] && $::env(S2AC_SHIFT_CASE_PORT)} {
    puts "shift: fault test, scan_en held at the port"
    return [uplevel 1 $script]
  }
  set ::shift_case_pins 0
  rename ::set_case_analysis ::set_case_analysis_sdc
  proc ::set_case_analysis {value objects} {
    ::set_case_analysis_sdc $value $objects
    if {[llength $objects] != 1 || [catch {get_full_name $objects} name] || $name ne "scan_en"} {
      return
    }

    # Find the pins that the port holds
    set pins {}
    set gates 0
    foreach pattern {*/SE */scan_en} {
      foreach pin [get_pins -quiet -hierarchical $pattern] {
        if {[get_property $pin is_hierarchical] || [sta::pin_sim_logic_value $pin] ne $value} continue
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
          incr gates
          continue
        }
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "shift: scan_en holds no scan enable pin"
    }

    # Move the value from the port to them
    unset_case_analysis $objects
    ::set_case_analysis_sdc $value $pins
    set ::shift_case_pins [llength $pins]
    puts "shift: scan_en held at $value on [llength $pins] scan enable pins, $gates clock gate SE pins left free"
  }
  set failed [catch {uplevel 1 $script} message options]
  rename ::set_case_analysis {}
  rename ::set_case_analysis_sdc ::set_case_analysis
  if {$failed} {
    return -options $options $message
  }
  if {!$::shift_case_pins} {
    error "shift: the constraints hold no case analysis on scan_en"
  }
  return $message
}

# List the registers that no active clock edge reaches
# Such a register launches nothing, so none of its outputs carries a clock
# domain. check_setup -no_clock misses one that sees only the inactive edge,
# as behind an ICG whose SE is held at 1.
proc unclocked_registers {} {
  set unclocked {}
  foreach cell [all_registers -cells] {
    set clocked 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $pin clock_domains]]} {
        set clocked 1
        break
      }
    }
    if {!$clocked} {
      lappend unclocked [get_full_name $cell]
    }
  }
  return $unclocked
}
