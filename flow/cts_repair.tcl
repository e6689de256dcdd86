# Timing repair after the clock tree
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/cts_tree.odb
set start_time [clock seconds]

# Add the SLVT cell abstracts
# Setup repair may move critical cells to SLVT, whose LEF the placed database does not hold.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source flow/corners.tcl
source flow/clock_utils.tcl

# Time the ports from the built tree
# Once the tree exists the constraints name the clocks at the mux outputs and move the port budgets
# to the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep repair to the kit's usable RVT and LVT cells
set usable_exceptions {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set_dont_use [get_lib_cells $usable_exceptions]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Report the tree's skew and the timing before repair
set tree_report $report_dir/cts_tree.rpt
tee -file $tree_report -append -quiet {report_clock_skew -setup -digits 1}
timing_summary "cts before repair" $tree_report
set timing_report $report_dir/cts_timing.rpt
set handle [open $timing_report w]
puts $handle "Timing of $flow_dir/cts.odb with placement parasitics, written by flow/cts_repair.tcl"
close $handle
timing_summary "cts before repair" $timing_report

# Repair slew and capacitance
set step_start [clock seconds]
repair_design
puts "cts: repair_design done in [expr {[clock seconds] - $step_start}] s"

# Repair setup at SS and FF, with SLVT allowed
# Each move costs about 6 s with both corners loaded, and past its iteration limit repair still makes
# one move on every endpoint it was given, so the step takes the worst 2% of the endpoints and 20
# moves, about 5 minutes, instead of all 1,600. Its last phase swaps Vt along the failing paths.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $usable_exceptions]
set step_start [clock seconds]
repair_timing -setup -setup_margin 10.0 -repair_tns 2 -max_iterations 20 -skip_last_gasp
puts "cts: setup repair done in [expr {[clock seconds] - $step_start}] s"
timing_summary "cts after setup repair" $timing_report

# Repair hold at SS and FF without SLVT, up to a buffer budget
# Hold repair takes every failing endpoint in one pass at about 4 s each (7,147 on the trial
# placement), so the budget of 0.6% of the cells (about 480 buffers, 10 minutes) is what stops it;
# the limit ends the command with RSZ-0060, which is caught here. Many FF misses are the
# corner-mixing kind on clk_cfg and clk_cfg_out that sign-off, one corner at a time, does not see.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set step_start [clock seconds]
if {[catch {repair_timing -hold -hold_margin 5.0 -max_buffer_percent 0.6} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "cts: hold repair stopped at its buffer budget"
}
puts "cts: hold repair done in [expr {[clock seconds] - $step_start}] s"

# Legalize and connect the new cells to the grid
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing per corner and the SLVT share
timing_summary "cts" $timing_report
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set line [format "cts: %d of %d cells SLVT (%.1f%%)" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]
puts $line
set handle [open $timing_report a]
puts $handle $line
close $handle
tee -file $timing_report -append -quiet {report_clock_skew -setup -digits 1}
tee -file $timing_report -append -quiet \
  {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $timing_report -append -quiet \
  {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_design_area

# Save
write_db $flow_dir/cts.odb
puts "cts: wrote $flow_dir/cts.odb in [expr {[clock seconds] - $start_time}] s"
