# Routing
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/cts.odb
source flow/corners.tcl
source flow/clock_utils.tcl
source flow/spare_sizes.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set start_time [clock seconds]

# Keep repair to the kit's usable RVT and LVT cells
set usable_exceptions {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set_dont_use [get_lib_cells $usable_exceptions]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Route signals on M2 to M7 and the clock tree on M4 to M7
# M1 holds the cells' pins and rails, and M8 the supply mesh above the locked top layer.
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve a quarter of each layer's tracks, as the kit's settings do
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and stop on any overflow
# Without -allow_congestion the router fails when overflow remains, which leaves its congestion report.
# Pin access is left to the detailed router, which computes it again in any case.
global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations 50 -verbose
puts "route: global route done in [expr {[clock seconds] - $start_time}] s"
estimate_parasitics -global_routing
set handle [open $report_dir/route_timing.rpt w]
puts $handle "Timing of $flow_dir/route.odb, written by flow/route.tcl"
close $handle
timing_summary "route global before repair" $report_dir/route_timing.rpt

# Repair slew, capacitance and setup with the global routes, at SS
# The stage loads SS alone (FLOW_CORNERS), since with both corners the divided clock's latency is mixed.
# Hold was repaired per corner after the tree with a 10 ps margin, and is judged again once extracted.
set step_start [clock seconds]
global_route -start_incremental
set spare_sizes [spare_flop_sizes]
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $usable_exceptions]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5.0 -repair_tns 20
unset_case_analysis [get_ports test_mode]
restore_spare_flops $spare_sizes
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
puts "route: repair with global routes done in [expr {[clock seconds] - $step_start}] s"
check_placement -verbose
global_connect
estimate_parasitics -global_routing
timing_summary "route global" $report_dir/route_timing.rpt

# Check antennas
# The kit's technology LEF carries no antenna rules, so this is expected to find nothing.
check_antennas -report_file $report_dir/route_antennas.rpt

# Save the global routes
write_db $flow_dir/route_global.odb

# Route in detail, within the layers set above
set route_start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 30 -verbose 1
puts "route: detailed route done in [expr {[clock seconds] - $route_start}] s"

# Count the router's remaining violations
set violations 0
set handle [open $report_dir/route_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $handle
puts "route: $violations violations after detailed routing"
check_antennas -report_file $report_dir/route_antennas.rpt

# Save before extraction, which drops the router's patches
write_db $flow_dir/route.odb
write_def $flow_dir/route.def

# Extract and report timing per corner
# The kit has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/route.spef
}
set timing_report $report_dir/route_timing.rpt
timing_summary "route extracted" $timing_report
tee -file $timing_report -append -quiet {report_clock_skew -setup -digits 1}
tee -file $timing_report -append -quiet \
  {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $timing_report -append -quiet \
  {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_design_area
puts "route: wrote $flow_dir/route.odb in [expr {[clock seconds] - $start_time}] s"
