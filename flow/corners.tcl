# Libraries at the slow and fast corners
# Repair after the tree sees setup and hold at SS and FF at once. The macros have a typical view only,
# which serves both corners under the 10% macro derate of the constraints; the fast corner reads a
# run-time copy under its own library name, since a library is read only once under each name.
# A session that writes views loads one corner alone (FLOW_CORNERS), since a view written with both
# loaded takes the slow corner's clock-to-output. SLVT is loaded everywhere, and every stage but timing
# repair keeps it out of use.
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
set lib_dir $::env(FLOW_DIR)/lib
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120 INVBUF_${vt}_${tag}_nldm_220122 OA_${vt}_${tag}_nldm_211120 \
      SIMPLE_${vt}_${tag}_nldm_211120 SEQ_${vt}_${tag}_nldm_220123] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name.lib
    }
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  if {"ss" in $corners} {
    read_liberty -corner ss $kit_lib_dir/$macro.lib
  }
  if {"ff" in $corners} {
    read_liberty -corner ff $lib_dir/${macro}_ff.lib
  }
}
