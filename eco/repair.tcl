# Functional ECO repair
set platform $::env(FLOW_HOME)/platforms/asap7
set eco_dir $::env(FLOW_DIR)
set report_dir $eco_dir/reports
set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLOW_CORNERS)
set mode $::env(FLOW_MODE)
set order {{ss func} {ss shift} {ff func} {ff shift}}
set index [lsearch -exact $order [list $corner $mode]]
if {$index < 0} {
  error "eco_repair: no session for corner $corner and mode $mode"
}
set report_file $report_dir/eco_repair.rpt
set setup_file $eco_dir/eco_repair_setup.txt
set changes_file $eco_dir/eco_changes.txt
if {$index == 0} {
  set input $eco_dir/route.odb
  file delete -force $report_file $setup_file
  file copy -force $eco_dir/eco_new.txt $changes_file
} else {
  set input $eco_dir/eco_[join [lindex $order [expr {$index - 1}]] _].odb
}

proc note {line} {
  global report_file
  puts "eco_repair: $line"
  set handle [open $report_file a]
  puts $handle $line
  close $handle
}

# Load one corner and one mode with the parasitics of the edited database
# The nets that the edit made or gave new loads have no wires yet and are timed as lumped loads, which
# understates their delay, so hold is judged on the safe side.
read_db $input
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source flow/corners.tcl
source flow/clock_utils.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/argent_cmp_$mode.sdc
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
read_spef $eco_dir/eco_entry.spef
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Collect the endpoints of the new logic
# They are the pins of the new cells, the scan input that follows the new registers in their chain and
# the response ports.
set new_names {}
set handle [open $eco_dir/eco_new.txt]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    lappend new_names $name
  }
}
close $handle
set endpoints {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_repair: new cell $name is not in $input"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other isInputSignal] && [[$other_inst getMaster] isSequential] && [[$other getMTerm] getName] ne "CLK"} {
        dict set endpoints [$other_inst getName]/[[$other getMTerm] getName] [sta_pin $other]
      }
    }
    foreach bterm [$net getBTerms] {
      dict set endpoints [$bterm getName] [get_ports [$bterm getName]]
    }
  }
}
foreach port {s_axi_bresp[1] s_axi_rresp[1]} {
  dict set endpoints $port [get_ports $port]
}
note "$corner $mode: [dict size $endpoints] endpoints of the new logic"

# Read the SS setup slack that the earlier sessions left
set setup_of [dict create]
if {[file exists $setup_file]} {
  source $setup_file
}

# Pad each endpoint short of the base ECO's hold margin with delay cells in front of its pin
# The margin, pad cell and setup reserve are the post-route ECO's, so the new logic ends as the rest did.
set hold_margin 4.0
set setup_reserve 30.0
set pad_cell HB1xp67_ASAP7_75t_R
set pad_delay [dict get {ss 26.0 ff 14.0} $corner]
set pad_delay_ss 26.0
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* *_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells */$pad_cell]
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set padded 0
set failed {}
dict for {name pin} $endpoints {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$corner eq "ss"} {
    set previous [expr {[dict exists $setup_of $name] ? [dict get $setup_of $name] : 1e9}]
    dict set setup_of $name [expr {min($setup, $previous)}]
  }
  set setup_ss [expr {[dict exists $setup_of $name] ? [dict get $setup_of $name] : 1e9}]
  if {$setup_ss < 0.0} {
    lappend failed $name
  }
  note [format "  %-48s hold %8.1f ps  setup %8.1f ps  SS setup %8.1f ps" $name $hold $setup $setup_ss]
  if {$hold >= $hold_margin || $hold eq "INF"} {
    continue
  }
  set count [expr {min(4, int(ceil(($hold_margin - $hold) / $pad_delay)))}]
  if {$setup_ss < $setup_reserve + $count * $pad_delay_ss} {
    note [format "  %s left short of the hold margin for lack of setup slack" $name]
    lappend failed $name
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    lassign [$bterm getFirstPinLocation] found x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  } else {
    set location [iterm_xy [lindex [sta::sta_to_db_pin $pin] 0]]
  }
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell $pad_cell -load_pins $pin -location $location \
      -buffer_name eco_slverr_pad_${corner}_${mode}_$padded -net_name eco_slverr_pad_net_${corner}_${mode}_$padded
    incr padded
  }
  dict set setup_of $name [expr {$setup_ss - $count * $pad_delay_ss}]
}
note "$corner $mode: $padded pads of $pad_cell"

# Legalize the pads with every other cell held in place
set held {}
set pads {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  } else {
    lappend pads [get_cells [$inst getName]]
  }
}
if {[llength $pads] > 0} {
  set_placement_padding -instances $pads -left 1 -right 1
  detailed_placement -incremental
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/eco_repair_congestion_${corner}_$mode.rpt

# Stop if an older cell moved, and list the pads for the route session
set moved 0
set handle [open $changes_file a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts $handle $name
  } elseif {[lrange [dict get $before $name] 1 end] ne [$inst getLocation]} {
    incr moved
  }
}
close $handle
if {$moved > 0} {
  error "eco_repair: $moved cells placed before this session moved"
}
set handle [open $setup_file w]
dict for {name setup} $setup_of {
  puts $handle [list dict set setup_of $name $setup]
}
close $handle
if {[llength $failed] > 0} {
  error "eco_repair: [llength $failed] endpoints of the new logic fail setup or stay short of hold, first [lindex $failed 0]"
}
write_db $eco_dir/eco_${corner}_$mode.odb
note "$corner $mode: wrote eco_${corner}_$mode.odb"
