# Hand-off constraints of one mode (FLOW_MODE)
# The mode's constraints are read on the routed block with its tree built, so the port budgets are
# written against the registers' mean clock arrival.
set flow_dir $::env(FLOW_DIR)
set view_dir $::env(FLOW_DIR)/views
set mode $::env(FLOW_MODE)
file mkdir $view_dir
read_db $flow_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/argent_cmp_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $view_dir/argent_cmp_$mode.sdc
puts "views: wrote $view_dir/argent_cmp_$mode.sdc"
