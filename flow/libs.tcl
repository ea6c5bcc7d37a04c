# ASAP7 library lists

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_source $platform_dir/lib/NLDM
set lef_source $platform_dir/lef

# Liberty files of one corner (SS, TT or FF) in the given Vt flavors
# The kit ships most views gzipped, and ABC reads only plain text, so
# run-time copies are unpacked into the level's build folder.
proc cell_libraries {corner flavors} {
  global lib_source build_dir
  set unpacked $build_dir/lib
  file mkdir $unpacked
  set files {}
  foreach flavor $flavors {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set matches [glob -nocomplain $lib_source/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
      # Skip the later SIMPLE RVT FF release, whose arcs differ from the other
      # corners' views.
      set matches [lsearch -all -inline -not $matches *_250407*]
      if {[llength $matches] != 1} {
        error "expected one $group $flavor $corner library, found [llength $matches]"
      }
      set source [lindex $matches 0]
      set target $unpacked/[file tail $source]
      if {[file extension $source] eq ".gz"} {
        set target $unpacked/[file rootname [file tail $source]]
      }
      if {![file exists $target]} {
        if {[file extension $source] eq ".gz"} {
          exec gzip -dc $source > $target.tmp
        } else {
          file copy -force $source $target.tmp
        }
        file rename -force $target.tmp $target
      }
      lappend files $target
    }
  }
  return $files
}

# Cell LEFs of the given Vt flavors
proc cell_lefs {flavors} {
  global lef_source
  set files {}
  foreach flavor $flavors {
    set tag [string map {VT {}} $flavor]
    lappend files $lef_source/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

set tech_lef $lef_source/asap7_tech_1x_201209.lef
