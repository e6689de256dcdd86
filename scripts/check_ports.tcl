# AXI output slack

set check_name check_ports
set check_odb build/flow/final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set check_odb $::env(CHECK_ODB)
}
source [file join [file dirname [info script]] check_corners.tcl]
set spef_file build/signoff/argent_cmp/parasitics/$corner_tag.spef
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_file $::env(CHECK_SPEF)
}
set report_file $checks_dir/ports_$check_corner.txt
if {![file exists $spef_file]} {
  check_abort "$spef_file does not exist"
}
if {[file mtime $spef_file] < [file mtime $check_odb]} {
  check_abort "$spef_file is older than $check_odb"
}

# Read the parasitics, then the functional constraints
# The port budgets take their reference register from the arrivals when the constraints are read, so the
# parasitics come first, as in the signoff command.
puts "$check_name: reading $spef_file"
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/argent_cmp_func.sdc
set_propagated_clock [all_clocks]

# Check that the net to every s_axi_* output is annotated
set ports [lsort -dictionary [lmap port [get_ports -filter "direction == output" s_axi_*] {get_full_name $port}]]
if {![llength $ports]} {
  check_abort "no s_axi_* output in $check_odb"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  check_abort "no annotation count in the report of $spef_file"
}
set unannotated_pins [lmap line [split $annotation \n] {string map {\\ {}} [string trim $line]}]
foreach name $ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    check_abort "$name is not a port of $check_odb"
  }
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $drivers] != 1} {
    check_abort "$name is driven by [llength $drivers] cell pins"
  }
  if {[lindex $drivers 0] in $unannotated_pins} {
    check_abort "the net from [lindex $drivers 0] to $name has no parasitics in $spef_file"
  }
}
puts "$check_name: $corner_tag: $unannotated drivers of the design unannotated, none of them on an s_axi_* output"

# Write the hold and setup slack of every output in ps
# A tied output has no path and is written as untimed.
set handle [open $report_file w]
puts $handle "# Database $check_odb, no netlist (the database's own connections), parasitics $spef_file"
set timed 0
set thinnest ""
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
  puts $handle "$check_corner $name [join $figures]"
  set hold [lindex $figures 0]
  if {$hold ne "untimed"} {
    incr timed
    if {$thinnest eq "" || $hold < [lindex $thinnest 1]} {
      set thinnest [list $name $hold]
    }
  }
}
close $handle
puts "$check_name: $corner_tag: [llength $ports] outputs, $timed timed for hold, thinnest hold [join $thinnest { }] ps"
puts "$check_name: $corner_tag: slack of $check_odb written to $report_file"
