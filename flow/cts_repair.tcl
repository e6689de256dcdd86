# Timing repair after the clock tree
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/cts_tree.odb
source flow/corners.tcl
source flow/clock_utils.tcl
set start_time [clock seconds]

# Time the ports from the built tree
# Once the tree exists the constraints name the clocks at the mux outputs and move the port budgets
# to the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep repair to the kit's usable cells
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}]

# Report the tree's skew and the timing before repair
set tree_report $report_dir/cts_tree.rpt
tee -file $tree_report -append -quiet {report_clock_skew -setup -digits 1}
timing_summary "cts before repair" $tree_report

# Repair slew and capacitance
# Setup and hold are not repaired here. With both corners loaded, repair_timing made no step in
# 30 minutes, on setup (1,399 failing endpoints, worst the rate loop's integrator update) or on hold
# (14,635 endpoints, most of them ports whose minimum delays count from test_clk at its source).
repair_design

# Legalize and connect the new cells to the grid
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing per corner
set timing_report $report_dir/cts_timing.rpt
set handle [open $timing_report w]
puts $handle "Timing of $flow_dir/cts.odb with placement parasitics, written by flow/cts_repair.tcl"
close $handle
timing_summary "cts" $timing_report
tee -file $timing_report -append -quiet {report_clock_skew -setup -digits 1}
tee -file $timing_report -append -quiet \
  {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $timing_report -append -quiet \
  {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_design_area

# Save
write_db $flow_dir/cts.odb
puts "cts: wrote $flow_dir/cts.odb in [expr {[clock seconds] - $start_time}] s"
