# Clock skew, insertion delay and clock-pin slew

set check_name check_clocks
set check_odb build/flow/final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set check_odb $::env(CHECK_ODB)
}
set check_mode func
if {[info exists ::env(CHECK_MODE)]} {
  set check_mode $::env(CHECK_MODE)
}
source [file join [file dirname [info script]] check_corners.tcl]
source [file join [file dirname [info script]] check_timing.tcl]
source [file join [file dirname [info script]] check_domains.tcl]
set report_file $checks_dir/clocks_${check_mode}_$check_corner.rpt
set skew_limit 80.0
set insertion_limits {clk_core 350.0 clk_cfg 420.0}
set results {}

# Record an item as PASS, FAIL or N/A
# Each printed line names its mode and corner, since the four sessions print the same items.
proc verdict_of {ok} {
  return [expr {$ok eq "na" ? "N/A" : ($ok ? "PASS" : "FAIL")}]
}
proc result {item ok detail} {
  global results check_name check_mode check_corner
  lappend results [list $item $ok $detail]
  puts "$check_name: $check_mode [string toupper $check_corner]: [verdict_of $ok] $item: $detail"
}

# Check that a tree is built
# An unbuilt net with thousands of sinks has an arrival but no tree to judge.
set largest 0
foreach pin [all_registers -clock_pins] {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![info exists sinks($net)]} {
    set sinks($net) 0
  }
  incr sinks($net)
  set largest [expr {max($largest, $sinks($net))}]
}
if {$largest > 200} {
  check_abort "a clock net drives $largest register clock pins, so no tree is built"
}

# Collect the arrivals at the register clock pins, by domain
# Clock gates are part of the tree, and macros and the clock divider's flop, which makes clk_cfg, are
# clocked early on purpose, so none of them is a register here.
set registers 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[regexp {^ICG} $master] || [regexp {^fake} $master] || [string match u_clk_divider.* [get_full_name $cell]]} {
    continue
  }
  set domain [domain_of $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    check_abort "no clock arrival at [get_full_name $pin]"
  }
  lappend late_arrivals($domain) $late
  lappend early_arrivals($domain) $early
  set worst_pin($domain,$late) [get_full_name $pin]
  incr registers
}
puts "$check_name: $registers register clock pins"
if {[info exists late_arrivals(none)]} {
  check_abort "[llength $late_arrivals(none)] register clock pins reach no clock mux"
}

# Judge the skew in each domain
# The spread is taken among late arrivals and among early ones, never across them, so OCV on the shared trunk is not counted as skew.
foreach domain {clk_core clk_cfg clk_fe clk_mac} {
  if {![info exists late_arrivals($domain)]} {
    result skew_$domain 0 "no register clock pin in the domain"
    continue
  }
  set late [lsort -real $late_arrivals($domain)]
  set early [lsort -real $early_arrivals($domain)]
  set late_spread [expr {[lindex $late end] - [lindex $late 0]}]
  set early_spread [expr {[lindex $early end] - [lindex $early 0]}]
  set skew [expr {max($late_spread, $early_spread)}]
  set latest $worst_pin($domain,[lindex $late end])
  result skew_$domain [expr {$skew <= $skew_limit}] [format \
    "%.1f ps over %d pins (late %.1f to %.1f, early %.1f to %.1f, latest %s), limit %.0f ps" \
    $skew [llength $late] [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end] $latest $skew_limit]
}

# Judge the insertion delay in every mode and corner
# In functional mode clk_core and the divided clk_cfg start at the clk_core port; in shift mode both
# start at the test_clk port, through the clock muxes.
set insertion_source [expr {$check_mode eq "shift" ? "test_clk" : "clk_core"}]
foreach {domain limit} $insertion_limits {
  if {![info exists late_arrivals($domain)]} {
    result insertion_$domain 0 "no register clock pin in the domain"
    continue
  }
  set late [lsort -real $late_arrivals($domain)]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set latest $worst_pin($domain,[lindex $late end])
  result insertion_$domain [expr {[lindex $late end] <= $limit}] [format \
    "latest %.1f ps, mean %.1f ps, earliest %.1f ps from the %s port (latest %s), limit %.0f ps" \
    [lindex $late end] $mean [lindex $late 0] $insertion_source $latest $limit]
}

# Find the clock-path slew limit in the constraints
# Only a set_max_transition with -clock_path limits the tree; without one the item is not applicable.
set limit_lines {}
foreach file [lsort [glob -nocomplain $sdc_dir/*.sdc $sdc_dir/*.tcl]] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      lappend limit_lines $line
    }
  }
  close $handle
}
if {[llength $limit_lines] == 0} {
  result clock_slew na "not applicable, because no set_max_transition -clock_path in $sdc_dir/*.sdc or *.tcl sets a limit"
} else {
  set limit_line [lindex $limit_lines 0]
  if {![regexp {set_max_transition\s+(?:-clock_path\s+)?(?:-\S+\s+)*([^\s-][^\s]*)} $limit_line unused value]} {
    check_abort "unparsed clock slew limit: $limit_line"
  }
  set slew_limit [uplevel #0 [list subst $value]]
  if {![string is double -strict $slew_limit]} {
    check_abort "unparsed clock slew limit '$value' in: $limit_line"
  }

  # Walk every tree from its clock port to the sinks
  # The walk passes buffers, inverters, gates, muxes and the divider, and stops at register and macro clock pins.
  set pending [get_nets {clk_core clk_fe clk_mac test_clk}]
  set visited {}
  set tree_pins {}
  set other_loads 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set tree_cell [regexp {^(BUF|HB|INV|CKINV|ICG|AO22)} $master]
      set sink [expr {[get_property $load is_register_clock] || [regexp {^fake} $master]}]
      if {!$tree_cell && !$sink} {
        incr other_loads
        continue
      }
      lappend tree_pins $load
      if {($tree_cell && !$sink) || [string match u_clk_divider.* $cell_name]} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend tree_pins $output
          lappend pending {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }

  # Read the slew at every tree pin
  set worst 0.0
  set worst_name ""
  set over 0
  set unread 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      incr unread
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_name [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  result clock_slew [expr {$over == 0 && $unread == 0 && [llength $tree_pins] > 0}] [format \
    "%d of %d tree pins over %.1f ps (from: %s), %d without a slew, worst %.1f ps at %s, %d data loads on clock nets left out" \
    $over [llength $tree_pins] $slew_limit [string trim $limit_line] $unread $worst $worst_name $other_loads]
}

# Write the report
set report [open $report_file w]
puts $report "Clocks of $check_odb, mode $check_mode, corner $check_corner, written by scripts/check_clocks.tcl"
puts $report "Database $check_odb, no netlist (the database's own connections), parasitics $parasitics"
set failures 0
foreach entry $results {
  lassign $entry item ok detail
  if {$ok ne "na" && !$ok} {
    incr failures
  }
  puts $report "[verdict_of $ok] $item: $detail"
}
puts $report [expr {$failures ? "FAIL" : "PASS"}]
close $report
puts "$check_name: report in $report_file"
exit [expr {$failures > 0}]
