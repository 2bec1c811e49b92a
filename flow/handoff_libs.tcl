# ============================================================================
# handoff_libs.tcl  Liberty views of one corner for hand-off sessions
# ============================================================================

# The files that the platform's config.mk names for WC (SS) or BC (FF), for
# each threshold voltage of the flow, and the macros' views, which have one
# typical corner only.
proc handoff_libs {platform_dir tag} {
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      lappend files $lib_dir/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "handoff: $file is missing"
    }
  }
  return $files
}
