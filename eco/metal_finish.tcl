# Metal-only finish
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/metal_route.odb

# Save the database, the DEF and the netlist
# The rows keep release 2.0's fillers, and nothing is legalized.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "metal_finish: wrote $flow_dir/final.odb, final.def and final.v"
