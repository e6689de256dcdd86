# Placement
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set_thread_count 8
read_db $flow_dir/pdn.odb
source flow/libs.tcl
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start [clock seconds]
proc progress {step} {
  global start
  puts [format "place: %-36s at %5d s" $step [expr {[clock seconds] - $start}]]
}

# Keep repair to the kit's usable cells
# The weakest sizes congest the kit's rows, DFFHQx4 has no scan twin and clock gates come only from the RTL.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}]

# Target the cells' share of the free core plus 0.2 for repair buffers and the tree
set cell_area 0.0
set free_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / ($dbu * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.75, $cell_area / $free_area + 0.2)}]
puts [format "place: cells %.0f um2 in %.0f um2 of free core, target density %.2f" \
  $cell_area $free_area $density]

# Spread the cells without pins, then order the pins on each side
global_placement -skip_io -density $density
source flow/pins.tcl
progress "pins ordered"

# Place for timing
global_placement -timing_driven -density $density
progress "timing-driven placement done"

# Place the revision pairs and the spare clusters, and hold them
source flow/spares.tcl
progress "spares placed"

# Stitch the scan chains
source flow/scan_stitch.tcl
progress "scan chains stitched"

# Give each tie input its own tie cell, beside its load
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_R/L]

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design
progress "design repaired"

# Repair setup in functional mode, with SLVT cells allowed
# With test_mode free, the lockup latches of the scan chains are timed with ideal clocks of both clock
# families at once and given borrowed time that no mode has (about -230 ps against a 10 ns test period),
# and repair stops on them. Shift runs at 100 MHz, so the functional view is the one repaired here.
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lib [lsort [glob $flow_dir/lib/asap7sc7p5t_*_SLVT_SS_*.lib]] {
  read_liberty $lib
}
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0 -repair_tns 20
unset_case_analysis [get_ports test_mode]
progress "setup repaired"

# Legalize and connect the new cells to the grid
detailed_placement
check_placement -verbose
global_connect
progress "legalized"

# Report timing at SS with the kit's wire RC
estimate_parasitics -placement
set timing_report $report_dir/place_timing.rpt
set header [open $timing_report w]
puts $header "Timing of $flow_dir/place.odb at SS with placement parasitics, written by flow/place.tcl"
close $header
tee -file $timing_report -append -quiet {report_tns -digits 1}
tee -file $timing_report -append -quiet {report_wns -digits 1}
tee -file $timing_report -append -quiet {report_worst_slack -min -digits 1}
tee -file $timing_report -append -quiet {report_design_area}
# List the five worst paths of each group by slack, then the same paths in full
tee -file $timing_report -append -quiet \
  {report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1}
tee -file $timing_report -append -quiet \
  {report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1}
report_tns -digits 1
report_wns -digits 1
report_design_area

# Report the functional mode alone
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set handle [open $timing_report a]
puts $handle "\nFunctional mode (test_mode and scan_en at 0)"
close $handle
tee -file $timing_report -append -quiet {report_tns -digits 1}
tee -file $timing_report -append -quiet {report_wns -digits 1}
tee -file $timing_report -append -quiet \
  {report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1}
puts "place: functional mode"
report_tns -digits 1
report_wns -digits 1
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Save
write_db $flow_dir/place.odb
write_verilog $flow_dir/place.v
write_def $flow_dir/place.def
puts "place: wrote $flow_dir/place.odb"
