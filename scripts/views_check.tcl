# Acceptance of the hand-off views by a chip top
# VIEWS_PART selects a child session: block (the block's own timing, in sta) or top (the top's timing
# on the Liberty model). Without it, the session runs the whole check and starts the children.

set check_name views_check
set platform $::env(FLOW_HOME)/platforms/asap7
set view_dir build/flow/views
if {[info exists ::env(VIEWS_DIR)]} {
  set view_dir $::env(VIEWS_DIR)
}
set gds_file build/flow/final.gds
if {[info exists ::env(VIEWS_GDS)]} {
  set gds_file $::env(VIEWS_GDS)
}
set config_file signoff/argent_cmp.toml
if {[info exists ::env(VIEWS_CONFIG)]} {
  set config_file $::env(VIEWS_CONFIG)
}
set checks_dir build/checks
if {[info exists ::env(CHECKS_DIR)]} {
  set checks_dir $::env(CHECKS_DIR)
}
set work_dir $checks_dir/views
set part main
if {[info exists ::env(VIEWS_PART)]} {
  set part $::env(VIEWS_PART)
}
set parts {pins place timing}
if {[info exists ::env(VIEWS_PARTS)]} {
  set parts $::env(VIEWS_PARTS)
}
set modes {func shift}
if {[info exists ::env(VIEWS_MODES)]} {
  set modes $::env(VIEWS_MODES)
}
set corners {ss ff}
if {[info exists ::env(VIEWS_CORNERS)]} {
  set corners $::env(VIEWS_CORNERS)
}
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# Largest difference between a port's slack on the Liberty model and on the block's own timing (ps)
# An input arc is exact but for rounding. An output arc adds the 4 fF load lumped at the last driver,
# which misses up to R x 4 fF of the routed port wire, 3.9 ps on the most resistive one (986 ohm).
set tolerance [dict create input 0.5 output 4.0]

proc check_abort {message} {
  global check_name
  puts "$check_name: FAIL $message"
  exit 1
}

# Write the context constraints of one mode
# The block's budgets refer to internal registers (-reference_pin), which a top cannot name, so both
# sides are timed with the same budgets counted from the clock at the pin. The model was written with
# ideal input edges and no derate, so both sides drop the input drivers and the derates. The top keeps
# only constraints on ports and clocks, with clk_cfg_out generated at the block's pin from clk_core.
proc context_sdc {mode side} {
  global view_dir
  set file [open $view_dir/argent_cmp_$mode.sdc]
  set lines [split [string map [list "\\\n" " "] [read $file]] \n]
  close $file
  set kept {}
  foreach line $lines {
    if {[string match "#*" $line] || [regexp {^(set_timing_derate|set_driving_cell)} $line] || $line eq ""} {
      continue
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {$side eq "top"} {
      if {[regexp {get_pins|get_cells|create_generated_clock|set_max_delay|set_false_path|set_multicycle_path|current_design} $line]} {
        continue
      }
      if {[regexp {\mclk_cfg\M} $line]} {
        continue
      }
      if {$mode eq "func" && [regexp {clk_cfg_out} $line] && ![info exists generated]} {
        lappend kept "create_generated_clock -name clk_cfg_out -source \[get_pins u_argent_cmp/clk_core\]\
          -master_clock \[get_clocks clk_core\] -divide_by 2 \[get_pins u_argent_cmp/clk_cfg_out\]"
        set generated 1
      }
    }
    lappend kept $line
  }
  return [join $kept \n]
}

# Time every budgeted port and write its worst slacks
# An input port's slack is that of its worst path to a register, an output's that of its worst path
# from one. Output hold is left out, because the model carries one delay for both checks.
proc write_port_slacks {mode corner side} {
  global work_dir
  set ports [expr {$mode eq "func" ? {fe_* map_* up_* s_axi_*} : {scan_*}}]
  set file [open $work_dir/slack_${side}_${mode}_$corner.txt w]
  set timed 0
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    if {$side eq "block" && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]} {
      puts $file "$name input - -"
      continue
    }
    set direction [get_property $port direction]
    set setup [get_property $port slack_max]
    set hold [expr {$direction eq "input" ? [get_property $port slack_min] : "-"}]
    puts $file "$name $direction $setup $hold"
    incr timed
  }
  close $file
  puts "views_check: $side $mode [string toupper $corner]: $timed ports timed"
}

# Block side: the netlist, the SPEF and the kit's Liberty in sta
if {$part eq "block"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $view_dir/argent_cmp.v
  link_design argent_cmp
  read_spef $view_dir/argent_cmp_$corner.spef
  set sdc_file $work_dir/context_block_${mode}_$corner.sdc
  set file [open $sdc_file w]
  puts $file [context_sdc $mode block]
  close $file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_port_slacks $mode $corner block
  exit
}

# Top side: the Liberty model of one corner inside the top netlist, in OpenROAD
if {$part eq "top"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set tag [string toupper $corner]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $view_dir/argent_cmp.lef
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty $view_dir/argent_cmp_$corner.lib
  read_verilog $work_dir/chip_top.v
  link_design chip_top
  set sdc_file $work_dir/context_top_${mode}_$corner.sdc
  set file [open $sdc_file w]
  puts $file [context_sdc $mode top]
  close $file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_port_slacks $mode $corner top
  exit
}

file mkdir $work_dir
set failed 0
puts "views_check: no database; netlist $view_dir/argent_cmp.v, parasitics $view_dir/argent_cmp_ss.spef and argent_cmp_ff.spef"
puts "views_check: abstract $view_dir/argent_cmp.lef, models $view_dir/argent_cmp_ss.lib and argent_cmp_ff.lib,\
 constraints $view_dir/argent_cmp_func.sdc and argent_cmp_shift.sdc, GDS $gds_file, feed points of $config_file"

# Compare the pins of every view and write the top netlist
# The top netlist is written in every case, since the other parts need it.
puts "views_check: comparing pins of LEF, netlist, Liberty and GDS"
set pin_log $work_dir/pins.log
set libs [list $view_dir/argent_cmp_ss.lib $view_dir/argent_cmp_ff.lib]
foreach view [list $view_dir/argent_cmp.lef $view_dir/argent_cmp.v $gds_file {*}$libs] {
  if {![file exists $view]} {
    check_abort "view $view does not exist"
  }
}
if {![info exists ::env(PYTHON_EXE)]} {
  check_abort "PYTHON_EXE is not set, so the GDS labels cannot be read"
}
set status [catch {exec $::env(PYTHON_EXE) scripts/views_pins.py $view_dir/argent_cmp.lef $view_dir/argent_cmp.v \
  $gds_file $work_dir/chip_top.v {*}$libs > $pin_log 2>@1}]
set pin_lines [split [string trim [exec cat $pin_log]] \n]
set shown 0
foreach line $pin_lines {
  if {[string match "views_pins: FAIL*" $line] && [incr shown] > 20} {
    continue
  }
  puts "views_check: [regsub {^views_pins: } $line {}]"
}
if {"pins" in $parts && ($status || ![string match "*PASS*" [lindex $pin_lines end]])} {
  puts "views_check: FAIL pins differ between the views (log $pin_log)"
  set failed 1
}
if {![file exists $work_dir/chip_top.v]} {
  check_abort "no top netlist was written (log $pin_log)"
}

if {"place" ni $parts} {
  puts "views_check: placement and supply not checked in this run"
} else {

  # Read the top floorplan
  # The block sits in a top die with 60 um of room on each side, on the site grid, as a firm macro.
  puts "views_check: placing the block in a top floorplan"
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $view_dir/argent_cmp.lef
  read_verilog $work_dir/chip_top.v
  link_design chip_top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster argent_cmp]
  set block_width [expr {[$master getWidth] / double($dbu)}]
  set block_height [expr {[$master getHeight] / double($dbu)}]
  set site_width 0.054
  set row_height 0.270
  set room 60.0
  set die_width [expr {ceil(($block_width + 2 * $room) / $site_width) * $site_width}]
  set die_height [expr {ceil(($block_height + 2 * $room) / $row_height) * $row_height}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  set origin_x [expr {round($room / $site_width) * $site_width}]
  set origin_y [expr {round($room / $row_height) * $row_height}]
  place_macro -macro_name u_argent_cmp -location [list $origin_x $origin_y] -orientation R0 -exact
  set inst [$block findInst u_argent_cmp]
  lassign [$inst getOrigin] placed_x placed_y
  set placed_x [expr {$placed_x / double($dbu)}]
  set placed_y [expr {$placed_y / double($dbu)}]

  # Judge the placement
  # The block needs its keep-out inside the top core, the site grid at its origin and a fixed status.
  set keep_out 5.0
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  set halo [list [expr {$placed_x - $keep_out}] [expr {$placed_y - $keep_out}] \
    [expr {$placed_x + $block_width + $keep_out}] [expr {$placed_y + $block_height + $keep_out}]]
  set placement_faults {}
  if {[lindex $halo 0] < [lindex $core_box 0] || [lindex $halo 1] < [lindex $core_box 1]
      || [lindex $halo 2] > [lindex $core_box 2] || [lindex $halo 3] > [lindex $core_box 3]} {
    lappend placement_faults "the block with its $keep_out um keep-out leaves the core"
  }
  foreach {value step axis} [list $placed_x $site_width x $placed_y $row_height y] {
    if {abs($value / $step - round($value / $step)) > 1e-3} {
      lappend placement_faults "the $axis origin $value is off the site grid"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend placement_faults "the block is [$inst getPlacementStatus], not fixed"
  }
  if {[catch {check_placement -verbose} message]} {
    lappend placement_faults "check_placement: $message"
  }
  if {[llength $placement_faults]} {
    foreach fault $placement_faults {
      puts "views_check: FAIL placement: $fault"
    }
    set failed 1
  } else {
    puts [format "views_check: PASS the block places at (%.3f, %.3f) in a %.3f x %.3f um top with a %.1f um keep-out" \
      $placed_x $placed_y $die_width $die_height $keep_out]
  }

  # Build the top's M9 mesh over the block
  # VDD straps cross the block every 40 um from 10 um, VSS ones 20 um later, as the IR analysis assumes.
  set strap_width 1.6
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name top_grid -voltage_domains CORE
  add_pdn_stripe -grid top_grid -layer M9 -width $strap_width -spacing [expr {20.0 - $strap_width}] -pitch 40.0 \
    -offset [expr {$placed_x + 10.0 - $strap_width / 2}] -starts_with POWER
  define_pdn_grid -macro -name block_grid -instances u_argent_cmp -halo {0 0 0 0}
  add_pdn_connect -grid block_grid -layers {M8 M9}
  if {[catch {pdngen} message]} {
    puts "views_check: FAIL pdngen stopped: $message"
    set failed 1
  }

  # Find the M8 to M9 vias of each rail
  proc rail_vias {net_name} {
    global block dbu
    set centres {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      return {}
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set layers [list]
        if {[$box getTechVia] ne "NULL"} {
          set via [$box getTechVia]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } elseif {[$box getBlockVia] ne "NULL"} {
          set via [$box getBlockVia]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        }
        if {$layers eq {M8 M9}} {
          lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
      }
    }
    return $centres
  }

  # Hold the vias to the feed points of the IR analysis
  # The sign-off configuration lists the points in block coordinates, so each must have a via of its rail
  # within 1 um once the block's origin is added.
  if {![file exists $config_file]} {
    check_abort "$config_file does not exist"
  }
  set config [exec cat $config_file]
  foreach rail {VDD VSS} {
    set start [string first "sources.$rail = \[" $config]
    set end [string first "\n\]" $config $start]
    if {$start < 0 || $end < 0} {
      check_abort "no $rail feed points in $config_file"
    }
    set points [string range $config $start $end]
    set feeds [regexp -all -inline {\["M8", ([0-9.]+), ([0-9.]+)\]} $points]
    set vias [rail_vias $rail]
    set missing 0
    set total 0
    foreach {unused x y} $feeds {
      incr total
      set top_x [expr {$placed_x + $x}]
      set top_y [expr {$placed_y + $y}]
      set found 0
      foreach centre $vias {
        if {abs([lindex $centre 0] - $top_x) <= 1.0 && abs([lindex $centre 1] - $top_y) <= 1.0} {
          set found 1
          break
        }
      }
      if {!$found} {
        incr missing
        if {$missing <= 5} {
          puts "views_check: FAIL no $rail via from the M9 mesh at feed point ($x, $y)"
        }
      }
    }
    if {$total == 0 || $missing} {
      puts "views_check: FAIL $rail: $missing of $total feed points have no M9 via, [llength $vias] vias in all"
      set failed 1
    } else {
      puts "views_check: PASS $rail: every one of $total feed points has an M9 via, [llength $vias] vias in all"
    }
  }
  write_db $work_dir/chip_top.odb
}

# Start the timing sessions, two at a time
# Each side runs in its own session per mode and corner, because a session reads one set of constraints.
set jobs {}
if {"timing" ni $parts} {
  puts "views_check: port timing not checked in this run"
  set modes {}
}
foreach side {block top} {
  foreach mode $modes {
    foreach corner $corners {
      lappend jobs [list $side $mode $corner [expr {$side eq "block" ? "sta" : "openroad"}]]
    }
  }
}
proc start_job {job} {
  global work_dir
  lassign $job side mode corner tool
  set log $work_dir/${side}_${mode}_$corner.log
  file delete $work_dir/slack_${side}_${mode}_$corner.txt
  return [open "| env VIEWS_PART=$side VIEWS_MODE=$mode VIEWS_CORNER=$corner timeout 3600 $tool -no_init -no_splash -exit\
    scripts/views_check.tcl > $log 2>@1" w]
}
set pending $jobs
set channels {}
while {[llength $pending] || [llength $channels]} {
  while {[llength $pending] && [llength $channels] < 2} {
    set job [lindex $pending 0]
    set pending [lrange $pending 1 end]
    puts "views_check: starting the [lindex $job 0] timing, mode [lindex $job 1], corner [lindex $job 2]"
    lappend channels [list [start_job $job] $job]
  }
  lassign [lindex $channels 0] channel job
  set channels [lrange $channels 1 end]
  if {[catch {close $channel} message]} {
    puts "views_check: FAIL the [lindex $job 0] [lindex $job 1] [lindex $job 2] session stopped: [lindex [split $message \n] 0]"
    set failed 1
  }

  # Refuse a session with a cell that has no timing model
  # Fillers and tap cells have none in the kit and carry no signal.
  lassign $job side mode corner
  set log [exec cat $work_dir/${side}_${mode}_$corner.log]
  foreach {line cell} [regexp -all -inline -line {module (\S+) not found.*$} $log] {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
      puts "views_check: FAIL the $side $mode $corner session has no model for $cell"
      set failed 1
      break
    }
  }
}

# Compare the port slacks of the two sides
foreach mode $modes {
  foreach corner $corners {
    set tables {}
    foreach side {block top} {
      set table_file $work_dir/slack_${side}_${mode}_$corner.txt
      if {![file exists $table_file]} {
        puts "views_check: FAIL no $side slack table for $mode [string toupper $corner] (log $work_dir/${side}_${mode}_$corner.log)"
        set failed 1
        continue
      }
      set table [dict create]
      foreach line [split [string trim [exec cat $table_file]] \n] {
        dict set table [lindex $line 0] [lrange $line 1 3]
      }
      dict set tables $side $table
    }
    if {[dict size $tables] != 2} {
      continue
    }
    set worst [dict create input 0.0 output 0.0]
    set worst_port [dict create input none output none]
    set compared 0
    set misses 0
    dict for {name block_row} [dict get $tables block] {
      if {![dict exists [dict get $tables top] $name]} {
        puts "views_check: FAIL port $name is timed in the block but missing in the top"
        incr misses
        continue
      }
      set direction [lindex $block_row 0]
      set limit [dict get $tolerance [expr {$direction eq "output" ? "output" : "input"}]]
      foreach block_slack [lrange $block_row 1 2] top_slack [lrange [dict get [dict get $tables top] $name] 1 2] check {setup hold} {
        if {$block_slack eq "-"} {
          continue
        }
        set block_timed [expr {[string is double -strict $block_slack] && abs($block_slack) < 1e29}]
        set top_timed [expr {[string is double -strict $top_slack] && abs($top_slack) < 1e29}]
        if {!$block_timed} {
          continue
        }
        incr compared
        if {!$top_timed} {
          incr misses
          if {$misses <= 10} {
            puts "views_check: FAIL $mode [string toupper $corner] $name $check: the model has no arc (block slack $block_slack ps)"
          }
          continue
        }
        set difference [expr {$top_slack - $block_slack}]
        if {abs($difference) > abs([dict get $worst $direction])} {
          dict set worst $direction $difference
          dict set worst_port $direction "$name $check"
        }
        if {abs($difference) > $limit} {
          incr misses
          if {$misses <= 10} {
            puts [format "views_check: FAIL %s %s %s %s: model slack %.1f ps, block slack %.1f ps, %.1f ps apart" \
              $mode [string toupper $corner] $name $check $top_slack $block_slack $difference]
          }
        }
      }
    }
    set spread [format "largest differences %.3f ps at inputs (%s), %.3f ps at outputs (%s)" [dict get $worst input] \
      [dict get $worst_port input] [dict get $worst output] [dict get $worst_port output]]
    if {$misses || !$compared} {
      puts "views_check: FAIL $mode [string toupper $corner]: $misses of $compared port checks off the tolerance or without an arc, $spread"
      set failed 1
    } else {
      puts "views_check: PASS $mode [string toupper $corner]: $compared port checks within the tolerance, $spread"
    }
  }
}

if {$failed} {
  puts "views_check: FAIL"
  exit 1
}
if {$parts ne {pins place timing} || $modes ne {func shift} || $corners ne {ss ff}} {
  puts "views_check: FAIL only part of the check ran: $parts, modes $modes, corners $corners"
  exit 1
}
puts "views_check: PASS"
