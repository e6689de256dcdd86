# Post-route timing ECO
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set threads $::env(FLOW_THREADS)
set_thread_count $threads
set step $::env(FLOW_ECO)
set order {{ss func} {ss shift} {ff func} {ff shift}}
set report_file $report_dir/eco.rpt
set changes_file $flow_dir/eco_changes.txt
set setup_file $flow_dir/eco_setup.txt
set start_time [clock seconds]

proc report_line {line} {
  global report_file
  puts "eco: $line"
  set handle [open $report_file a]
  puts $handle $line
  close $handle
}

proc session_done {} {
  global step corner mode start_time threads
  report_line [format "%-7s %-2s %-5s session took %d s at %d threads" $step $corner $mode \
    [expr {[clock seconds] - $start_time}] $threads]
}

# Worst and total slack of each check in this session, with the count of failing endpoints
proc check_summary {label} {
  global corner mode
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set wns [expr {min(0.0, [sta::worst_slack_scene $scene $side] * 1e12)}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]]
    report_line [format "%-7s %-2s %-5s %-5s WNS %8.1f ps  TNS %9.1f ps  %5d endpoints failing" \
      $label $corner $mode $check $wns $tns $failing]
  }
}

# Every instance's master, location and orientation, to find what a session changed
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Mean arrival in ps of a clock at the clock pins of its registers, macros left out
proc mean_clock_arrival {clock} {
  set iterms {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm ne "NULL" && $iterm ne ""} {
      lappend iterms $iterm
    }
  }
  return [mean_arrival [registers_only $iterms]]
}

# Return the instances of a list that leave their row or overlap another instance
proc crowded {insts} {
  set block [ord::get_db_block]
  set boxes [dict create]
  set result [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set boxes [$inst getName] $coords
    set inside 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[lindex $coords 0] >= [$row_box xMin] && [lindex $coords 2] <= [$row_box xMax] &&
          [lindex $coords 1] >= [$row_box yMin] && [lindex $coords 3] <= [$row_box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict set result [$inst getName] $inst
    }
  }
  if {[dict size $boxes] == 0} {
    return {}
  }
  foreach other [$block getInsts] {
    set other_name [$other getName]
    set box [$other getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    dict for {name coords} $boxes {
      lassign $coords x1 y1 x2 y2
      if {$name ne $other_name && $x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
        dict set result $name [$block findInst $name]
      }
    }
  }
  return [dict values $result]
}

# Load the design and the session's corner, mode and parasitics
# The extract session extracts route.odb. A repair session loads one corner (FLOW_CORNERS) and one mode
# (FLOW_MODE), in the order ss func, ss shift, ff func, ff shift, each reading the last one's checkpoint.
# The route session reroutes what the repair sessions changed and extracts. A before session times
# route.odb and a check session times eco.odb, at one corner and mode. Each session loads one corner
# because with both loaded the divided clock's latency mixes them.
set corner ss
set mode func
if {$step eq "extract"} {
  set input $flow_dir/route.odb
  file delete -force $report_file $changes_file $setup_file $flow_dir/eco_reroute.txt
  set handle [open $report_file w]
  puts $handle "Post-route ECO of $flow_dir/route.odb, written by flow/eco.tcl"
  puts $handle "Times in ps. Repair sessions time with the SPEF extracted from route.odb, in which a net split by a pad"
  puts $handle "keeps its wire to the moved pin, so only the before and check sessions give figures of a layout."
  close $handle
} elseif {$step eq "before"} {
  set corner $::env(FLOW_CORNERS)
  set mode $::env(FLOW_MODE)
  set input $flow_dir/route.odb
  set spef $flow_dir/eco_entry.spef
} elseif {$step eq "repair"} {
  set corner $::env(FLOW_CORNERS)
  set mode $::env(FLOW_MODE)
  set index [lsearch -exact $order [list $corner $mode]]
  if {$index < 0} {
    error "eco: no repair session for corner $corner and mode $mode"
  }
  if {$index == 0} {
    set input $flow_dir/route.odb
  } else {
    set input $flow_dir/eco_[join [lindex $order [expr {$index - 1}]] _].odb
  }
  set spef $flow_dir/eco_entry.spef
} elseif {$step eq "route"} {
  set input $flow_dir/eco_[join [lindex $order end] _].odb
} elseif {$step eq "check"} {
  set corner $::env(FLOW_CORNERS)
  set mode $::env(FLOW_MODE)
  set input $flow_dir/eco.odb
  set spef $flow_dir/eco.spef
} else {
  error "eco: FLOW_ECO must be extract, before, repair, route or check, not $step"
}
read_db $input
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source flow/corners.tcl
source flow/clock_utils.tcl
source flow/eco_limits.tcl
source $platform/setRC.tcl

# Give every net a name that no instance has
# The tree stage names each feed buffer and its output net alike, and a SPEF reader then takes the net's
# nodes for the instance's pins and drops them.
if {$step in {extract before repair} && $input eq "$flow_dir/route.odb"} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        append new_name _
      }
      $net rename $new_name
      incr renamed
    }
  }
  puts "eco: $renamed nets renamed apart from instances"
}

# Extract the routed block, without saving the database
# Extraction drops the detailed router's patches, so the repair sessions read route.odb again.
# The kit has one set of extraction rules, so every corner reads the same SPEF. Later repair sessions
# time their own changes with this SPEF and lumped new nets, which the check sessions replace by eco.spef.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/eco_entry.spef
  session_done
  exit
}

# Time the mode with the extracted parasitics
# The route session needs no timing. The parasitics are read before the constraints, as the signoff
# command reads them, since the port budgets take their reference register from the tree's arrivals at
# that moment. Read after, they left the scan inputs' hold 14 ps better than signoff found it.
if {$step in {before repair check}} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/argent_cmp_$mode.sdc
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  puts "eco: $input read with $spef in [expr {[clock seconds] - $start_time}] s"
}

# Keep repair to the kit's usable RVT and LVT cells, with SLVT for setup only
set usable_exceptions {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set_dont_use [get_lib_cells $usable_exceptions]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Route signals on M2 to M7 and the clock tree on M4 to M7, as the routing stage does
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

if {$step eq "before"} {
  check_summary before
  session_done
}

if {$step eq "repair"} {
  check_summary entry
  set block [ord::get_db_block]
  set db [ord::get_db]
  set before [instance_state]
  set split_gates {}

  # Track the nets that the repair touches
  # The global router takes the routed database's guides and, at the end, routes only the nets changed
  # in between, which leaves their new guides in the database for the route session.
  global_route -start_incremental

  # Split the clock gates whose routed register clock pins come near the clock-pin slew limit
  # Release 2.0's first run missed the 60 ps limit at TT with 63.3 ps on one clone of a tag-row gate: the
  # router had chained its 14 registers on a path of about 2 kohm where gates of the same size and spread
  # beside it had 0.6 to 1 kohm, and the tree's placement estimate did not single that net out. The routed
  # parasitics do: at SS the gate's worst pin read 80.8 ps and the next gate's 73.5 ps. Its TT slew is the
  # largest share of its SS slew among the gates, 63.3 of 80.8 ps (0.78), since more of it comes from the
  # wire, so a gate whose worst register clock pin reads 70 ps at SS is taken to read up to 55 ps at TT.
  # Above that it gets one clone of its own master for the half of its registers farther from it, at
  # their centre and fed from its input nets. The gate keeps its place, its net and the nearer half; its
  # nets, like the clone's, are routed again.
  if {$corner eq "ss" && $mode eq "func"} {
    set gate_limit 70.0
    set gate_entries {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm GCLK] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set sinks {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend sinks $iterm
          set worst [expr {max($worst, [iterm_slew $iterm])}]
        }
      }
      if {$worst > $gate_limit && [llength $sinks] >= 2} {
        lappend gate_entries [list $inst $net $sinks $worst]
      }
    }
    foreach entry $gate_entries {
      lassign $entry gate net sinks worst
      set halves [split_pins $sinks [expr {int(ceil([llength $sinks] / 2.0))}] 1000.0]
      if {[llength $halves] != 2} {
        error "eco: clock gate [$gate getName] split into [llength $halves] parts, not 2"
      }
      lassign [iterm_xy [$gate findITerm GCLK]] gate_x gate_y
      set distances {}
      foreach half $halves {
        lassign [centroid $half] x y
        lappend distances [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      }
      set far [lindex $halves [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]]
      set clone [add_gate_clone $gate slew $far]
      lassign [centroid $far] x y
      lappend split_gates [$gate getName]
      report_line [format "ss func: clock gate %s, %d registers, worst clock pin %.1f ps, %d moved to %s at (%.1f, %.1f) um" \
        [$gate getName] [llength $sinks] $worst [llength $far] [$clone getName] $x $y]
    }
    report_line "ss func: [llength $gate_entries] clock gates over [format %.0f $gate_limit] ps split, each by one clone"
  }

  # Buffer the nets whose routed slew misses the cells' limits
  # The clones of a clock gate share its enable net, and a routed enable net reached 395 ps at SS
  # against the 320 ps limit of the gate's pin, where placement parasitics had kept it within.
  if {$corner eq "ss" && $mode eq "func"} {
    repair_design -slew_margin 10 -cap_margin 10
    puts "eco: slew and capacitance repaired in [expr {[clock seconds] - $start_time}] s"
  }

  # Split the loads of a wide net whose routed slew comes near the limit among buffers at their clusters
  # repair_design times the nets that it makes with lumped loads, and left the test-enable net of 88 gate
  # clones at 350 ps on the far pins with 36 ps at its BUFx24 driver: the wire over 46 x 26 um was at
  # fault, not the driver. Each 20 um square with two or more loads gets a buffer at the centre of its
  # loads (16 at most a buffer), driven from the old net; a lone load stays on it. The threshold keeps
  # a tenth of the 320 ps limit in reserve for the fast corner, where the routed test-enable pins showed
  # about 6% more slew than at SS (370.6 against 349.7 ps).
  if {$corner eq "ss" && $mode eq "func"} {
    set slew_limit 320.0
    set split_threshold [expr {0.9 * $slew_limit}]
    set split_cell BUFx4f_ASAP7_75t_R
    set split_square 20.0
    set split_group 16
    set wide {}
    foreach net [get_nets *] {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] < 8} {
        continue
      }
      set worst 0.0
      foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst >= $split_threshold} {
        lappend wide [list [get_full_name $net] $loads $worst]
      }
    }
    set split 0
    foreach entry $wide {
      lassign $entry net_name loads worst
      set squares [dict create]
      foreach pin $loads {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        if {$iterm eq "NULL" || $iterm eq ""} {
          error "eco: load [get_full_name $pin] of $net_name has no instance pin"
        }
        lassign [iterm_xy $iterm] x y
        dict lappend squares [list [expr {int($x / $split_square)}] [expr {int($y / $split_square)}]] \
          [list $pin $x $y]
      }
      set buffers 0
      dict for {square members} $squares {
        if {[llength $members] < 2} {
          continue
        }
        for {set first 0} {$first < [llength $members]} {incr first $split_group} {
          set group [lrange $members $first [expr {$first + $split_group - 1}]]
          set pins {}
          set sum_x 0.0
          set sum_y 0.0
          foreach member $group {
            lassign $member pin x y
            lappend pins $pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          }
          set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
          insert_buffer -buffer_cell $split_cell -load_pins $pins -location $location \
            -buffer_name eco_split_$split -net_name eco_split_net_$split
          incr split
          incr buffers
        }
      }
      report_line [format "ss func: net %s, %d loads, worst slew %.1f ps, split among %d buffers" \
        $net_name [llength $loads] $worst $buffers]
    }
    report_line "ss func: [llength $wide] nets over [format %.0f $split_threshold] ps split among $split buffers of $split_cell"
  }

  # Repair setup at SS in functional mode by sizing alone
  # New buffers would cross routed wires, so only cells are resized and Vt-swapped in place.
  if {$corner eq "ss" && $mode eq "func"} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [get_lib_cells $usable_exceptions]
    repair_timing -setup -setup_margin 2.0 -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -repair_tns 100
    puts "eco: setup sized in [expr {[clock seconds] - $start_time}] s"

    # Give a grown cell that no longer fits its place its old drive at SLVT, which keeps the old width
    # Legalizing the grown cell would move it or its neighbours under wires that stay routed.
    set grown {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]} {
        set old_master [$db findMaster [lindex [dict get $before $name] 0]]
        if {[$inst getMaster] ne $old_master && [[$inst getMaster] getWidth] > [$old_master getWidth]} {
          lappend grown $inst
        }
      }
    }
    foreach inst [crowded $grown] {
      set name [$inst getName]
      set old_name [lindex [dict get $before $name] 0]
      set old_master [$db findMaster $old_name]
      set fallback $old_master
      if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $old_name -> stem]} {
        set candidate [$db findMaster ${stem}SL]
        if {$candidate ne "NULL" && [$candidate getWidth] == [$old_master getWidth]} {
          set fallback $candidate
        }
      }
      report_line [format "%s %s: %s does not fit as %s and becomes %s" $corner $mode $name \
        [[$inst getMaster] getName] [$fallback getName]]
      $inst swapMaster $fallback
    }
    set still [crowded $grown]
    if {[llength $still] > 0} {
      error "eco: [llength $still] resized cells still overlap, first [[lindex $still 0] getName]"
    }
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }

  # Read the SS setup slack that earlier sessions left at every register and macro input
  set setup_of [dict create]
  if {[file exists $setup_file]} {
    set handle [open $setup_file]
    foreach line [split [read $handle] "\n"] {
      if {[llength $line] == 2} {
        dict set setup_of {*}$line
      }
    }
    close $handle
  }

  # Pad each failing endpoint with delay cells in front of its own pin
  # The pad is the one that repair after the tree uses. A pad goes in only where the worst SS setup slack
  # of the pin, over both modes, covers it with a reserve. Output ports are padded too, in front of the port.
  set hold_margin 4.0
  set setup_reserve 30.0
  set pad_cell HB1xp67_ASAP7_75t_R
  set pad_delay [dict get {ss 26.0 ff 14.0} $corner]
  set pad_delay_ss 26.0
  unset_dont_use [get_lib_cells */$pad_cell]
  set padded 0
  set skipped [dict create]

  # Take every failing endpoint before timing again, which frees the paths found
  # An endpoint can come back once for a rising and once for a falling path, and is padded once, for the
  # worse of the two.
  set worst_of [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set name [get_full_name $pin]
    if {![dict exists $worst_of $name] || $slack < [lindex [dict get $worst_of $name] 1]} {
      dict set worst_of $name [list $pin $slack]
    }
  }
  set endpoints {}
  dict for {name entry} $worst_of {
    lappend endpoints {*}$entry
  }
  foreach {pin slack} $endpoints {
    set name [get_full_name $pin]
    set setup -1e9
    if {$corner eq "ss"} {
      set setup [get_property $pin slack_max]
    }
    if {[dict exists $setup_of $name]} {
      set setup [expr {$corner eq "ss" ? min($setup, [dict get $setup_of $name]) : [dict get $setup_of $name]}]
    }
    set count [expr {min(4, int(ceil(($hold_margin - $slack) / $pad_delay)))}]
    if {$setup < $setup_reserve + $count * $pad_delay_ss} {
      dict set skipped $name [list $slack $setup]
      continue
    }
    set load [get_ports -quiet $name]
    if {$load ne ""} {
      set bterm [$block findBTerm $name]
      lassign [$bterm getFirstPinLocation] found x y
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    } else {
      set load $pin
      set location [iterm_xy [lindex [sta::sta_to_db_pin $pin] 0]]
    }
    for {set pad 0} {$pad < $count} {incr pad} {
      insert_buffer -buffer_cell $pad_cell -load_pins $load -location $location \
        -buffer_name eco_pad_${corner}_${mode}_$padded -net_name eco_pad_net_${corner}_${mode}_$padded
      incr padded
    }
    dict set setup_of $name [expr {$setup - $count * $pad_delay_ss}]
  }
  report_line "$corner $mode: $padded pads of $pad_cell, [dict size $skipped] endpoints left for lack of setup slack"
  dict for {name figures} $skipped {
    report_line [format "  left %s hold %.1f ps, SS setup %.1f ps" $name {*}$figures]
  }

  # Legalize the new pads with every older cell held in place
  # The older cells are FIRM only while the legalizer runs, so the database keeps their own status.
  # A free site on each side of a pad keeps it from changing the pin access of the routed cells beside it.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set pads {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend pads [get_cells [$inst getName]]
    }
  }
  if {[llength $pads] > 0} {
    set_placement_padding -instances $pads -left 1 -right 1
  }
  detailed_placement -incremental
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_${corner}_$mode.rpt

  # Keep the worst SS setup slack of every register, macro and output pin for the later sessions
  # A pin without a figure is never padded at FF.
  # A port that a clock is defined on, like clk_cfg_out in functional mode, has no setup check there.
  if {$corner eq "ss"} {
    set clock_sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
      }
    }
    set pins [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs] \
      [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"]]
    foreach pin $pins {
      set name [get_full_name $pin]
      if {$name in $clock_sources} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {[dict exists $setup_of $name]} {
        set setup [expr {min($setup, [dict get $setup_of $name])}]
      }
      dict set setup_of $name $setup
    }
  }
  set handle [open $setup_file w]
  dict for {name setup} $setup_of {
    puts $handle [list $name $setup]
  }
  close $handle

  # Count the added and resized instances, and stop if an older one moved or went away
  set added 0
  set resized 0
  set moved {}
  set after [instance_state]
  set handle [open $changes_file a]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      puts $handle $name
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      puts $handle $name
      incr resized
    }
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [lrange $state 1 end]} {
      lappend moved $name
    }
  }
  foreach name $split_gates {
    puts $handle $name
  }
  close $handle
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend moved $name
    }
  }
  report_line "$corner $mode: $added instances added, $resized resized, [llength $moved] older ones moved or removed"
  if {[llength $moved] > 0} {
    error "eco: [llength $moved] instances placed before the ECO moved or went away, first [lindex $moved 0]"
  }
  check_summary repair
  write_db $flow_dir/eco_${corner}_$mode.odb
  session_done
}

if {$step eq "route"} {
  # Unroute every net on an added or resized instance
  set block [ord::get_db_block]
  set nets [dict create]
  set pads 0
  set resized 0
  set handle [open $changes_file]
  foreach name [split [read $handle] "\n"] {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: changed instance $name is not in $input"
    }
    if {[string match eco_pad_* $name]} {
      incr pads
    } else {
      incr resized
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
  set touched [dict size $nets]

  # Unroute as well every net whose wire was cut on one of its own pins at a gcell line
  # The router cuts wires at the edges of its work boxes, which lie on gcell lines, and leaves the cut
  # ends in route.odb. On a routed database its first three passes read every net in every box again, take
  # such an end for a connection to the pin, and stop with DRT-1231 when none of the pin's access points
  # lies in that box. Every gcell line is checked, since the later passes shift their boxes by one to six
  # gcells.
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    set grid_x($x) 1
  }
  foreach y [$grid getGridY] {
    set grid_y($y) 1
  }
  set decoder [odb::dbWireDecoder]
  set cut_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $nets [$net getName]] || [$net isSpecial] ||
        [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Collect the cut ends and the vias on gcell lines
    set points {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0 && ([info exists grid_x($x)] || [info exists grid_y($y)])} {
          lappend points [[$decoder getLayer] getName] $x $y
        }
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        if {[info exists grid_x($x)] || [info exists grid_y($y)]} {
          set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          lappend points [[$via getBottomLayer] getName] $x $y [[$via getTopLayer] getName] $x $y
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }

    # Keep the net if one of them lies on its own pin
    set on_pin 0
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set layer_name [$layer getName]
        foreach {point_layer x y} $points {
          if {$point_layer eq $layer_name && $x >= [$rect xMin] && $x <= [$rect xMax] &&
              $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set on_pin 1
          }
        }
      }
    }
    if {$on_pin} {
      dict set nets [$net getName] $net
      lappend cut_nets [$net getName]
    }
  }
  puts "eco: nets cut on their own pins at gcell lines: [join $cut_nets { }]"

  # Unroute as well every net on which an earlier route session found a pin without access point
  # This covers a DRT-1231 stop of a cause other than the cut ends above, for example a new cell that
  # takes a neighbour's last access point.
  set reroute_file $flow_dir/eco_reroute.txt
  set extra 0
  if {[file exists $reroute_file]} {
    set handle [open $reroute_file]
    foreach name [split [read $handle] "\n"] {
      set net [$block findNet $name]
      if {$name ne "" && $net ne "NULL" && ![dict exists $nets $name]} {
        dict set nets $name $net
        incr extra
      }
    }
    close $handle
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set cut [llength $cut_nets]
  report_line "route: $pads pads and $resized other added, resized or split cells, $touched nets on them,\
    $cut nets cut on their own pins and $extra listed nets unrouted"

  # Route the open nets in detail along their new guides, with the routing stage's settings
  # Where some nets keep their wires, the router's first three passes route only the others, and the
  # later passes may rip up an old net next to a violation.
  set route_start [clock seconds]
  set drc_file $report_dir/eco_drc.rpt
  set route_log $report_dir/eco_detailed_route.log
  file delete -force $drc_file
  if {[catch {tee -file $route_log [list detailed_route -output_drc $drc_file -droute_end_iter 30 -verbose 1]} message]} {

    # List the nets of pins left without access point for the next route session
    # A second router call in the same session ended with hundreds of violations, so a new session
    # routes again with these nets open too.
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set listed {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend listed [[$iterm getNet] getName]
      }
    }
    if {[llength $listed] == 0} {
      error "eco: detailed routing stopped: $message"
    }
    set handle [open $reroute_file a]
    foreach name $listed {
      puts $handle $name
    }
    close $handle
    report_line "route: stopped with DRT-1231 on net [join $listed {, }], listed in $reroute_file for the next try"
    error "eco: detailed routing stopped: $message"
  }
  set router_count [detailed_route_num_drvs]

  # Count the violations in the router's report, which must agree with the router's own count
  # The router writes no report when it ends clean, so a missing report passes only with a count of 0.
  set violations 0
  if {[file exists $drc_file]} {
    set handle [open $drc_file]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $handle
  } elseif {$router_count != 0} {
    error "eco: the router counts $router_count violations and wrote no $drc_file"
  }
  report_line "route: $violations violations after detailed routing in [expr {[clock seconds] - $route_start}] s"
  if {$violations != $router_count} {
    error "eco: $drc_file lists $violations violations, the router counts $router_count"
  }

  # Count the signal nets left without wires
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  report_line "route: [llength $open_nets] signal nets without wires"
  check_antennas -report_file $report_dir/eco_antennas.rpt
  if {$violations > 0 || [llength $open_nets] > 0} {
    write_db $flow_dir/eco_unrouted.odb
    error "eco: $violations routing violations and [llength $open_nets] open nets left, see $drc_file"
  }
  write_db $flow_dir/eco.odb

  # Extract with the kit's rules
  # The first repair session gave every net a name apart from the instances.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/eco.spef
  report_line "route: eco.odb and eco.spef written"
  session_done
}

if {$step eq "check"} {
  check_summary after

  # Count the pins over their slew, capacitance and fanout limits
  set limits_file $report_dir/eco_limits_${corner}_$mode.rpt
  tee -file $limits_file -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
  set missed [count_limit_misses $limits_file]
  report_line [format "after   %s %-5s %d slew, %d capacitance and %d fanout limits missed" $corner $mode \
    [dict get $missed {max slew}] [dict get $missed {max capacitance}] [dict get $missed {max fanout}]]

  # Report the mean clock arrivals that the port budgets count from
  if {$mode eq "func"} {
    report_line [format "%s func: mean register arrival clk_core %.1f ps, clk_cfg %.1f ps" $corner \
      [mean_clock_arrival clk_core] [mean_clock_arrival clk_cfg]]
  } else {
    report_line [format "%s shift: mean register arrival test_clk %.1f ps" $corner [mean_clock_arrival test_clk]]
    foreach domain {core cfg fe mac} {
      set mux [[ord::get_db_block] findInst u_clk_${domain}_mux.u_out]
      set sinks [registers_only [tree_sinks [[$mux findITerm Y] getNet]]]
      lassign [arrival_spread $sinks] count low mean high
      report_line [format "%s shift: %5d registers behind the %s mux, arrival %.1f to %.1f ps, mean %.1f ps" \
        $corner $count $domain $low $high $mean]
    }
  }
  tee -file $report_dir/eco_${corner}_$mode.rpt -quiet \
    {report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  session_done
}
