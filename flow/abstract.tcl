# Partition views

source flow/common.tcl
set corner $::env(S2AC_CORNER)
set view [dict get {ss slow ff fast tt typical} $corner]

# One corner a session
# With both corners loaded, the fast model would take the slow clock-to-output
# and hide hold misses at the top.
read_db $build_dir/6_final.odb
source $platform_dir/liberty_suppressions.tcl
set flavor_corner [string toupper $corner]
foreach lib [concat [cell_libraries $flavor_corner $vt_flavors] $macro_libs] {
  read_liberty $lib
}
read_spef $build_dir/6_final.spef

# Read the constraints without port drivers
# write_timing_model counts a port's driving cell into every arc, so the
# model is written as if the ports were driven ideally. scan_en is left free
# so that the model keeps the scan arcs for the top's shift mode.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc_scan_free $func_sdc

write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
puts "abstract: wrote $build_dir/${design}_$view.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  puts "abstract: wrote $build_dir/$design.lef"
}
