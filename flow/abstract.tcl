# Partition abstract

source flow/common.tcl
set corner $::env(S2AC_CORNER)
set view [dict get {ss slow ff fast tt typical} $corner]
set out_dir $build_dir/abstract
file mkdir $out_dir

# One corner a session
# With both corners loaded, the fast model would take the slow clock-to-output
# and hide hold misses at the top.
read_db $build_dir/4_place.odb
source $platform_dir/liberty_suppressions.tcl
set flavor_corner [string toupper $corner]
foreach lib [concat [cell_libraries $flavor_corner $vt_flavors] $macro_libs] {
  read_liberty $lib
}

# Read the constraints without port drivers
# write_timing_model counts a port's driving cell into every arc, so the
# model is written as if the ports were driven ideally.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
puts "abstract: wrote $out_dir/${design}_$view.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "abstract: wrote $out_dir/$design.lef"
}
