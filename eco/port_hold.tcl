# AXI output slack
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLOW_CORNERS)
set_thread_count 1
read_db $::env(PORT_ODB)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/argent_cmp_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# Write the hold and setup slack of every s_axi_* output in ps, one line a port
# A tied output has no path and is written as untimed.
set handle [open $::env(PORT_REPORT) w]
set ports {}
foreach port [get_ports -filter "direction == output" s_axi_*] {
  lappend ports [get_full_name $port]
}
set ports [lsort -dictionary $ports]
if {[llength $ports] == 0} {
  error "port_hold: no s_axi_* output in $::env(PORT_ODB)"
}
foreach name $ports {
  set port [get_ports $name]
  set figures {}
  foreach slack [list [get_property $port slack_min] [get_property $port slack_max]] {
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend figures [format %.2f $slack]
    } else {
      lappend figures untimed
    }
  }
  puts $handle "$corner $name [join $figures]"
}
close $handle
puts "port_hold: [llength $ports] outputs of $::env(PORT_ODB) at [string toupper $corner] written to $::env(PORT_REPORT)"
