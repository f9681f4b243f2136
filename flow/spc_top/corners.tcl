# Liberty files of the kit for one corner (slow, typical or fast), three
# thresholds,
# then the macros, whose views are typical only
proc kit_liberty_files {platform corner} {
  set lib_dir $platform/lib/NLDM
  set letter [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${letter}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${letter}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${letter}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${letter}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${letter}_nldm_220123.lib
  }
  foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

