# Setup and hold repair, one corner a session
# FLOW_CORNERS names the corner. SS reads cts_scan.odb, repairs slew, setup and hold, and writes
# repair_ss.odb with the SS setup slack of every register input; FF reads those, repairs hold and
# writes cts.odb. With both corners in one session the
# divided and forwarded clocks take the slow latency at the fast corner too, which showed hold misses of
# -225 ps where each corner alone has -56 (FF) and -87 ps (SS).
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLOW_CORNERS)
if {$corner eq "ss"} {
  read_db $flow_dir/cts_scan.odb
} else {
  read_db $flow_dir/repair_ss.odb
}
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source flow/corners.tcl
source flow/clock_utils.tcl
source flow/spare_sizes.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set start_time [clock seconds]

# Repair slew, capacitance and setup at SS, with SLVT allowed for setup
# The fast corner has setup to spare, and with both corners loaded the divided clock's latency is mixed.
# The spare flops get their size back afterwards, because they stand FIRM where placement put them and
# a larger flop overlaps its neighbour and stops the legalizer. A dont_touch would also stop the
# resizer from buffering their nets.
if {$corner eq "ss"} {
  set spare_sizes [spare_flop_sizes]
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* *_ASAP7_75t_SL}]
  repair_design
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}]
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 5.0 -repair_tns 50
  unset_case_analysis [get_ports test_mode]
  restore_spare_flops $spare_sizes
  puts "repair: setup repaired in [expr {[clock seconds] - $start_time}] s"
  timing_summary "repair setup ss"
}

# Pad each failing endpoint with delay cells in front of its own pin
# Most misses are scan inputs, SRAM inputs, synchronizer inputs and port captures, where a cell in front
# of the one pin delays no other load. The resizer took about 4 s an endpoint against some 3,000 endpoints,
# so each round pads every endpoint at once and times once. A pad goes in only where the pin's SS setup
# slack covers it with a reserve.
set hold_margin 10.0
set setup_reserve 40.0
set pad_cell HB1xp67_ASAP7_75t_R
set pad_delay [dict get {ss 26.0 ff 14.0} $corner]
set pad_delay_ss 26.0
unset_dont_use [get_lib_cells */$pad_cell]
set padded 0
set skipped [dict create]

# Read the SS setup slack of the register inputs
set setup_file $flow_dir/repair_setup.txt
set setup_of [dict create]
if {$corner ne "ss"} {
  set handle [open $setup_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set setup_of {*}$line
    }
  }
  close $handle
}

proc setup_slack {pin} {
  global corner setup_of
  if {$corner eq "ss"} {
    return [get_property $pin slack_max]
  }
  set name [get_full_name $pin]
  if {[dict exists $setup_of $name]} {
    return [dict get $setup_of $name]
  }
  return -1e9
}

# List each failing endpoint once, with its worst slack
# The path search returns an endpoint once for its rising and once for its falling data, and padding
# both doubled the pads of a round.
proc hold_endpoints {margin} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
      dict set found $name [list $pin $slack]
    }
  }
  set endpoints {}
  dict for {name entry} $found {
    lappend endpoints {*}$entry
  }
  return $endpoints
}

foreach round {1 2 3 4 5 6} {
  set endpoints [hold_endpoints $hold_margin]
  set slacks {}
  foreach {pin slack} $endpoints {
    lappend slacks $slack
  }
  puts [format "repair: %s round %d, %d endpoints below %.0f ps, worst %.1f ps" $corner $round \
    [llength $slacks] $hold_margin [tcl::mathfunc::min 0.0 {*}$slacks]]
  if {![llength $slacks]} {
    break
  }
  set inserted 0
  foreach {pin slack} $endpoints {
    set name [get_full_name $pin]
    set count [expr {min(4, int(ceil(($hold_margin - $slack) / $pad_delay)))}]
    set setup [setup_slack $pin]
    if {$setup < $setup_reserve + $count * $pad_delay_ss} {
      dict set skipped $name $setup
      continue
    }
    lassign [iterm_xy [lindex [sta::sta_to_db_pin $pin] 0]] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $pad_cell -load_pins $pin -location [list $x $y] \
        -buffer_name hold_pad_${corner}_$padded -net_name hold_pad_net_${corner}_$padded
      incr padded
      incr inserted
    }
    if {$corner ne "ss"} {
      dict set setup_of $name [expr {$setup - $count * $pad_delay_ss}]
    }
  }
  puts "repair: $corner round $round inserted $inserted pads"
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
puts "repair: $corner $padded pads in [expr {[clock seconds] - $start_time}] s,\
  [dict size $skipped] endpoints left for lack of setup slack"

# Legalize and connect the pads
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Keep the SS setup slack of every register input for the FF session
if {$corner eq "ss"} {
  set handle [open $setup_file w]
  foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"]] {
    puts $handle [list [get_full_name $pin] [get_property $pin slack_max]]
  }
  close $handle
}

# Report this corner and the endpoints left
set timing_report $report_dir/repair_$corner.rpt
set handle [open $timing_report w]
puts $handle "Timing at $corner with placement parasitics, written by flow/repair.tcl"
puts $handle "$padded pads of $pad_cell"
puts $handle "Endpoints left for lack of setup slack (name, SS setup slack in ps):"
dict for {name setup} $skipped {
  puts $handle [format "  %s %.1f" $name $setup]
}
close $handle
timing_summary "repair $corner" $timing_report
tee -file $timing_report -append -quiet \
  {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}

# Hold the tree to its pad gate
# A tree that needs more than one and a half times the 1,960 hold buffers of release 1.0 is not routed.
if {$corner ne "ss"} {
  set hold_pads 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold_pad_* [$inst getName]]} {
      incr hold_pads
    }
  }
  set pad_gate 2940
  puts "repair: gate: [expr {$hold_pads <= $pad_gate ? "PASS" : "FAIL"}] $hold_pads hold pads after both corners, gate $pad_gate"
  if {$hold_pads > $pad_gate} {
    write_db $flow_dir/cts_rejected.odb
    exit 1
  }
}

if {$corner eq "ss"} {
  write_db $flow_dir/repair_ss.odb
} else {
  write_db $flow_dir/cts.odb
}
puts "repair: $corner done in [expr {[clock seconds] - $start_time}] s"
