# Hold-buffer area and the paths that the buffers sit on

set check_name check_hold_buffers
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
set report_file $checks_dir/hold_${check_mode}_$check_corner.rpt
set area_limit 9.0
set classes {scan-chain SRAM-pin clk_core-to-clk_cfg other}

# Sum the standard cells and find the hold buffers
# The repair stage names its delay pads hold_pad_<corner>_<N>, the ECO stage eco_pad_<corner>_<mode>_<N>,
# and the resizer names its hold buffers hold<N>; no other step uses those names.
# The spare cells (spare_*) count among the standard cells, and none may carry a hold-buffer name.
set cell_area 0.0
set hold_buffers {}
set spare_count 0
set spare_area 0.0
set spare_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set spare [string match spare_* [$inst getName]]
  if {$spare} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  }
  if {[regexp {^(hold[0-9]+|hold_pad_(ss|ff)_[0-9]+|eco_pad_(ss|ff)_(func|shift)_[0-9]+)$} [$inst getName]]} {
    lappend hold_buffers [list [$inst getName] $area]
    if {$spare} {
      lappend spare_buffers [$inst getName]
    }
  }
}
set hold_area [tcl::mathop::+ 0.0 {*}[lmap entry $hold_buffers {lindex $entry 1}]]
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %s %s: %d hold buffers, %.2f um2 of %.1f um2 standard cells (%.2f%%)" \
  $check_name $check_mode [string toupper $check_corner] [llength $hold_buffers] $hold_area $cell_area $share]
set spare_ok [expr {[llength $spare_buffers] == 0}]
set spare_line [format "%d spare cells (spare_*), %.2f um2, counted among the standard cells; %s" $spare_count $spare_area \
  [expr {$spare_ok ? "none is a hold buffer" : "[llength $spare_buffers] are hold buffers"}]]
puts "$check_name: $check_mode [string toupper $check_corner]: [expr {$spare_ok ? "PASS" : "FAIL"}] $spare_line"

# Give a path end's register its domain
proc end_domain {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    return port
  }
  foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $clock_pin is_register_clock]} {
      return [domain_of $clock_pin]
    }
  }
  return none
}

# Classify each buffer by the worst hold path through it in this mode and corner
# A path ending on a scan input or a lockup latch is a scan-chain path, one that starts or ends on a macro
# an SRAM-pin path, and one between the clk_core and clk_cfg domains, either way, a core-to-cfg path.
foreach class $classes {
  set class_count($class) 0
  set class_area($class) 0.0
  set class_worst($class) ""
}
# Give the domains of the worst hold path to a padded pin
# The driver in front of a chain is mostly a gate, not the launching register, so the domains come from
# the path's start and end. Only pins that are neither scan nor SRAM pins are searched, one path each.
proc path_domains {end} {
  set paths [find_timing_paths -to $end -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set start [get_property [lindex $paths 0] startpoint]
  return [lsort [list [end_domain $start] [end_domain $end]]]
}

# Follow a buffer's chain of hold buffers to the pin it pads and to the driver in front of it
# Classing each buffer by a timed search through it took over an hour for some 19,000 buffers, so the
# class comes from the netlist and the slack from the padded pin.
set hold_names [dict create]
foreach entry $hold_buffers {
  dict set hold_names [lindex $entry 0] 1
}

proc chain_load {inst} {
  global hold_names
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $hold_names [$load getName]]} {
      return [chain_load $load]
    }
    return "[$load getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc chain_driver {inst} {
  global hold_names
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[dict exists $hold_names [$driver getName]]} {
      return [chain_driver $driver]
    }
    return "[$driver getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

set untimed 0
foreach entry $hold_buffers {
  lassign $entry name buffer_area
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} {
    check_abort "hold buffer $name has no pin A"
  }
  set end_name [chain_load $inst]
  set start_name [chain_driver $inst]
  if {$end_name eq "" || $start_name eq ""} {
    check_abort "hold buffer $name pads no pin"
  }
  set end [expr {[string match */* $end_name] ? [get_pins -quiet $end_name] : [get_ports -quiet $end_name]}]
  set start [expr {[string match */* $start_name] ? [get_pins -quiet $start_name] : [get_ports -quiet $start_name]}]
  if {![llength $end] || ![llength $start]} {
    check_abort "hold buffer $name: $start_name or $end_name not found in the timing graph"
  }
  set slack [get_property $end slack_min]
  if {$slack eq "" || $slack > 1e29} {
    incr untimed
    set slack ""
  }
  set start_cell [get_cells -quiet -of_objects $start]
  set end_cell [get_cells -quiet -of_objects $end]
  set start_master [expr {[llength $start_cell] ? [get_property $start_cell ref_name] : ""}]
  set end_master [expr {[llength $end_cell] ? [get_property $end_cell ref_name] : ""}]
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  if {[string match */SI $end_name] || [string match scan_lockup_* $end_name] || [string match scan_* $start_name]
      || [string match scan_* $end_name]} {
    set class scan-chain
  } elseif {[string match fake* $start_master] || [string match fake* $end_master]} {
    set class SRAM-pin
  } elseif {[path_domains $end] eq {clk_cfg clk_core}} {
    set class clk_core-to-clk_cfg
  } else {
    set class other
  }
  dict set class_of $name $class
  incr class_count($class)
  set class_area($class) [expr {$class_area($class) + $buffer_area}]
  if {$slack ne "" && ($class_worst($class) eq "" || $slack < $class_worst($class))} {
    set class_worst($class) $slack
  }
}

# Walk a chain back from its last buffer to its first
proc chain_buffers {inst} {
  global hold_names
  set chain [list $inst]
  while {1} {
    set driver ""
    foreach iterm [[[[lindex $chain 0] findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![dict exists $hold_names [$driver getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 $driver]
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e29}]
}

# Find the chains that this mode and corner needs
# A chain is needed where its padded pin would miss hold without it, that is where the pin's hold slack
# less the chain's delay from its first buffer's input to its last buffer's output is negative at either
# edge. The delay is taken as timed with the chain in place, so the lighter load and faster slew that
# its driver would see without the chain are left out.
puts "$check_name: $check_mode [string toupper $check_corner]: timing the chains without their delay"
set needed [dict create]
set chain_count 0
set chain_needed 0
set chain_untimed 0
foreach entry $hold_buffers {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    check_abort "hold buffer $name is a [[$inst getMaster] getName], not a buffer"
  }
  set net [[$inst findITerm Y] getNet]
  set pads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $hold_names [[$iterm getInst] getName]]} {
      lappend pads [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pads [get_ports -quiet [$bterm getName]]
  }
  if {![llength $pads]} {
    continue
  }
  set chain [chain_buffers $inst]
  set first [get_pins -quiet "[[lindex $chain 0] getName]/A"]
  set last [get_pins -quiet $name/Y]
  foreach pad $pads {
    if {![llength $pad] || ![llength $first] || ![llength $last]} {
      check_abort "the chain ending at $name has a pin that is not in the timing graph"
    }
    incr chain_count
    set margins {}
    foreach edge {rise fall} {
      set slack [get_property $pad slack_min_$edge]
      if {[string is double -strict $slack] && $slack > 1e29} {
        continue
      }
      set start_arrival [get_property $first arrival_min_$edge]
      set end_arrival [get_property $last arrival_min_$edge]
      if {![finite $slack] || ![finite $start_arrival] || ![finite $end_arrival]} {
        check_abort "no $edge hold slack or arrival for the chain from [get_full_name $first] to\
          [get_full_name $pad] (slack $slack, arrivals $start_arrival and $end_arrival)"
      }
      lappend margins [expr {$slack - ($end_arrival - $start_arrival)}]
    }
    if {![llength $margins]} {
      incr chain_untimed
      continue
    }
    if {[tcl::mathfunc::min {*}$margins] < 0.0} {
      incr chain_needed
      foreach buffer $chain {
        dict set needed [$buffer getName] 1
      }
    }
  }
}

# Sum the needed buffers by class
foreach class $classes {
  set needed_count($class) 0
  set needed_area($class) 0.0
}
foreach entry $hold_buffers {
  lassign $entry name buffer_area
  if {[dict exists $needed $name]} {
    set class [dict get $class_of $name]
    incr needed_count($class)
    set needed_area($class) [expr {$needed_area($class) + $buffer_area}]
  }
}
set needed_total [dict size $needed]
set needed_sum [tcl::mathop::+ 0.0 {*}[lmap class $classes {set needed_area($class)}]]
set needed_share [expr {100.0 * $needed_sum / $cell_area}]

# Judge the area of all and of the needed buffers and write the split
set tag "$check_name: $check_mode [string toupper $check_corner]:"
set all_ok [expr {$share < $area_limit}]
set verdict [expr {$all_ok ? "PASS" : "FAIL"}]
set detail [format "%d buffers, %.2f um2, %.2f%% of %.1f um2 standard-cell area, limit under %.0f%%" \
  [llength $hold_buffers] $hold_area $share $cell_area $area_limit]
puts "$tag $verdict hold_buffer_area: $detail"
set needed_ok [expr {$needed_share < $area_limit}]
set needed_verdict [expr {$needed_ok ? "PASS" : "FAIL"}]
set needed_detail [format "%d buffers, %.2f um2, %.2f%% of %.1f um2 standard-cell area, limit under %.0f%%" \
  $needed_total $needed_sum $needed_share $cell_area $area_limit]
puts "$tag $needed_verdict needed_hold_buffer_area: $needed_detail"
set ok [expr {$all_ok && $needed_ok && $spare_ok}]
set report [open $report_file w]
puts $report "Hold buffers of $check_odb, mode $check_mode, corner $check_corner, written by scripts/check_hold_buffers.tcl"
puts $report "Database $check_odb, no netlist (the database's own connections), parasitics $parasitics"
puts $report "Each buffer is classed by the pin that its chain pads, the driver in front of it and the worst hold path to that pin"
puts $report "A chain is needed where the hold slack at its padded pin less its own delay, first buffer input to last buffer output, is negative at either edge."
puts $report "The delay is the one timed with the chain in place, so the driver's lighter load and faster slew without the chain are left out."
puts $report [format "%-20s %8s %10s %8s %10s %14s" class buffers area_um2 needed needed_um2 worst_slack_ps]
foreach class $classes {
  set line [format "%-20s %8d %10.2f %8d %10.2f %14s" $class $class_count($class) $class_area($class) \
    $needed_count($class) $needed_area($class) \
    [expr {$class_worst($class) eq "" ? "-" : [format %.1f $class_worst($class)]}]]
  puts $report $line
  puts "$tag $line"
}
puts $report "$chain_count chains, $chain_needed needed, $chain_untimed on a pin with no hold check"
puts $report "$untimed buffers pad a pin with no hold check in this mode"
puts $report "[expr {$spare_ok ? "PASS" : "FAIL"}] spare_cells: $spare_line"
puts $report "$verdict hold_buffer_area: $detail"
puts $report "$needed_verdict needed_hold_buffer_area: $needed_detail"
puts $report [expr {$ok ? "PASS" : "FAIL"}]
close $report
puts "$tag $chain_count chains, $chain_needed needed, $chain_untimed on a pin with no hold check"
puts "$check_name: report in $report_file"
exit [expr {!$ok}]
