# Hand-off views
# One corner a session (FLOW_CORNERS): with both loaded, the fast view takes the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set view_dir $::env(FLOW_DIR)/views
set corner $::env(FLOW_CORNERS)
set_thread_count $::env(FLOW_THREADS)
file mkdir $view_dir
read_db $flow_dir/final.odb
source flow/corners.tcl

# Read the functional constraints without their input drivers
# The timing model would otherwise count the driving cell into every arc, and the chip top adds its
# own drivers, so set_driving_cell is made a no-op while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell driving_cell_of_constraints
proc set_driving_cell {args} {}
read_sdc constraints/argent_cmp_func.sdc
rename set_driving_cell {}
rename driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]

# Extract the routed wires
# The kit has one set of extraction rules, so each corner's SPEF holds the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/argent_cmp_$corner.spef
read_spef -corner $corner $view_dir/argent_cmp_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name argent_cmp_$corner -cell_name argent_cmp $view_dir/argent_cmp_$corner.lib
puts "views: wrote $view_dir/argent_cmp_$corner.lib and argent_cmp_$corner.spef"

# Write the abstract and the netlist once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef $view_dir/argent_cmp.lef
  write_verilog $view_dir/argent_cmp.v
  puts "views: wrote $view_dir/argent_cmp.lef and argent_cmp.v"
}
