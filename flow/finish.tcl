# Finish

source flow/common.tcl
source flow/shift_case.tcl
set step $::env(S2AC_STEP)
set rcx_rules $platform_dir/rcx_patterns.rules
set spef $build_dir/6_final.spef

# Fill, final views and parasitics
if {$step eq "fill"} {
  # A level with the ECO stage, and every ECO build, finishes its ECO database
  if {[info exists ::env(S2AC_ECO_BUILD)]} {
    load_stage 5_3_eco.odb
  } elseif {[info exists eco_stage] && $eco_stage} {
    load_stage [expr {[info exists eco_rounds] && $eco_rounds == 2 ? "5_4_eco.odb" : "5_3_eco.odb"}]
  } else {
    load_stage 5_2_route.odb
  }
  set block [ord::get_db_block]

  # Fill every row
  # Decap cells are left out because they can break spacing to the routed
  # wires. The taps stay where the floorplan put them.
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  set taps 0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
      incr taps
    } elseif {[lsearch -exact $filler_masters $master] >= 0} {
      incr fillers
    }
  }
  puts "finish: $fillers filler cells, $taps taps"

  # Write the database and the DEF before extraction, which drops the
  # router's patches
  save_stage 6_final.odb
  write_def $build_dir/6_final.def
  write_verilog -remove_cells $filler_masters $build_dir/6_final.v
  file copy -force $func_sdc $build_dir/6_final.sdc
  puts "finish: wrote $build_dir/6_final.def, 6_final.v and 6_final.sdc"

  # Extract parasitics, one rule set for every corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  puts "finish: wrote $spef"
  exit
}

# Final timing of one mode
if {$step eq "report"} {
  set mode $::env(S2AC_MODE)
  read_db $build_dir/6_final.odb
  read_corners
  set ::clock_tree_built 1
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  with_shift_case $mode {read_sdc [set ${mode}_sdc]}
  set report $build_dir/reports/final_timing_$mode.txt
  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
  report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set setup_wns [sta::worst_slack -corner ss -max]
  set setup_tns [sta::total_negative_slack -corner ss -max]
  set hold_wns [sta::worst_slack -corner ff -min]
  set hold_tns [sta::total_negative_slack -corner ff -min]
  puts [format "final: %s ss setup wns_ps %.1f tns_ps %.1f" $mode $setup_wns $setup_tns]
  puts [format "final: %s ff hold wns_ps %.1f tns_ps %.1f" $mode $hold_wns $hold_tns]
  foreach corner {ss ff} {
    set summary [clock_latency_summary core_clk $corner]
    if {[llength $summary]} {
      lassign $summary least most mean count
      puts [format "final: %s core_clk %s latency %.1f to %.1f ps, mean %.1f, spread %.1f" $mode $corner $least $most $mean [expr {$most - $least}]]
    }
  }

  # Fail on a register that no active clock edge reaches
  set unclocked [unclocked_registers]
  puts "final: $mode unclocked registers [llength $unclocked] of [llength [all_registers -cells]]"
  if {[llength $unclocked]} {
    error "final: unclocked registers include [join [lrange $unclocked 0 9] {, }]"
  }
  exit
}
error "finish: unknown step $step"
