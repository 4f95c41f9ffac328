# Kit and build settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_dir build/platform
set level $::env(LEVEL)

# Read the constraints with scan_en free, as the flow's variant
set ::env(FLOW_VIEW) 1
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]

# Threshold voltages, the first one giving flops, clock buffers and taps
set vt_list {LVT RVT SLVT}
set vt_tags {}
foreach vt $vt_list {
  lappend vt_tags [string map {VT ""} $vt]
}
set primary_tag [lindex $vt_tags 0]

# Standard-cell views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc cell_libs {corner} {
  global platform_dir vt_list
  set libs {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      set matches [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
      lappend libs [lindex [lsort $matches] 0]
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH later.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx* *DFFHQNV* *DFFHQNH* *DFHV*}

# Macros, from the installed set only
set macro_names {fakeram_256x64 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $macro_dir/lef/$macro.lef
  lappend macro_libs $macro_dir/lib/$macro.lib
}

# Timing corners
set slow_corner SS
set clock_period_ps 1000
