# ASAP7 views and corners for OpenROAD sessions

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Flops and inferred clock gates take the settings' first Vt. Logic may
# take LVT, RVT or SLVT, and the SLVT share is checked after placement.
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_names {fakeram_256x128 fakeram7_128x64}

proc corner_libs {corner} {
  global lib_dir vt_tags vt_names macro_names
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      # One view a group: the kit's later SIMPLE_RVT_FF issue (250407) is left out.
      set views [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
      lappend files [lindex $views 0]
    }
  }
  # only a typical view exists for the SRAMs; it stands in at every corner
  foreach macro $macro_names {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# slow for setup, fast for hold
set corner_names {slow SS typical TT fast FF}

proc read_lefs {extra_lefs} {
  global tech_lef cell_lefs platform_dir macro_names
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# Extra Liberty paths name their corner as CORNER (SS, FF).
proc read_libs {extra_libs {corners {slow fast}}} {
  global corner_names
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get $corner_names $corner]
    foreach lib [corner_libs $kit_corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
      read_liberty -corner $corner [string map [list CORNER $kit_corner] $lib]
    }
  }
}

# cells the flow never picks
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}]
}

set_thread_count $::env(THREADS)
