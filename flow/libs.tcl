# Libraries at the slow corner
# RVT and LVT cells only: SLVT is read by no stage through placement.
set lib_dir $::env(FLOW_DIR)/lib
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_RVT_SS_*.lib $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib]] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
