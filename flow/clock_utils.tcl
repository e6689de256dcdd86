# Clock tree helpers

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc inst_xy {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {max(1, [llength $iterms])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Move an instance to a point in um, snapped to the site grid and clamped into the core
proc move_inst {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site 54
  set row 270
  set master [$inst getMaster]
  set x [um_to_dbu $x]
  set y [um_to_dbu $y]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc add_buffer {name master_name x y input_net output_net} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  move_inst $inst $x $y
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Every clock sink below a net, through buffers and clock gates
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set following {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend following [[$inst findITerm GCLK] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $following
  }
  return $sinks
}

proc registers_only {iterms} {
  set registers {}
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  return $registers
}

proc sta_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# Latest rising arrival at a pin in ps, over the loaded corners
proc iterm_arrival {iterm} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Latest rising arrival at a top-level port in ps
proc port_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "port_arrival: no port $name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "port_arrival: no arrival at $name"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc refresh_timing {} {
  sta::find_timing_cmd 0
}

proc mean_arrival {iterms} {
  refresh_timing
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [iterm_arrival $iterm]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

proc arrival_spread {iterms} {
  refresh_timing
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [iterm_arrival $iterm]
    if {$arrival ne ""} {
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [list $count $low [expr {$count > 0 ? $sum / $count : 0.0}] $high]
}

# Delay a branch by a chain of small buffers ahead of its feed buffer
# A pad is taken to cost pad_step ps. A measured call sizes the first pad on the layout and keeps
# its delay as the step for later calls. The feed buffer keeps driving its branch.
proc pad_branch {feed_name delay {measure 0}} {
  global pad_step
  if {![info exists pad_step]} {
    set pad_step 30.0
  }
  set block [ord::get_db_block]
  set feed [$block findInst $feed_name]
  set probe [$feed findITerm Y]
  set count [expr {int(round($delay / $pad_step))}]
  if {$count <= 0} {
    puts [format "cts: %s needs %.1f ps, not padded" $feed_name $delay]
    return 0
  }
  if {$measure} {
    refresh_timing
    set base [iterm_arrival $probe]
  }
  set source [[$feed findITerm A] getNet]
  lassign [inst_xy $feed] x y
  set first 0
  while {[$block findInst ${feed_name}_pad_$first] ne "NULL"} {
    incr first
  }
  for {set index 0} {$index < $count} {incr index} {
    set name ${feed_name}_pad_[expr {$first + $index}]
    set pad_net [new_clock_net ${name}_net]
    add_buffer $name BUFx2_ASAP7_75t_R [expr {$x - 0.6 * ($first + $index + 1)}] $y $source $pad_net
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $pad_net
    set source $pad_net
    if {$measure && $index == 0} {
      estimate_parasitics -placement
      refresh_timing
      set pad_step [expr {max(10.0, [iterm_arrival $probe] - $base)}]
      set count [expr {max(1, int(round($delay / $pad_step)))}]
    }
  }
  puts [format "cts: %s padded by %d buffers of %.1f ps for %.1f ps" $feed_name $count $pad_step $delay]
  return $count
}

# Clock pins of the registers that drive a macro's inputs timed by one of its clock pins
proc sram_feeders {clock_iterm} {
  set inst [$clock_iterm getInst]
  set clock_pin [[$clock_iterm getMTerm] getName]
  set prefixes [dict get {clk {addr_in we_in ce_in wd_in} wclk {waddr_in wen_in wdata_in wmask_in} \
    rclk {raddr_in ren_in}} $clock_pin]
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach prefix $prefixes {
      if {[string match $prefix* $name] && [$iterm getNet] ne "NULL"} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  set feeders {}
  if {[llength $pins] == 0} {
    return $feeders
  }
  set block [ord::get_db_block]
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    set sta_inst [$pin instance]
    if {$sta_inst eq "NULL"} {
      continue
    }
    set db_inst [$block findInst [get_full_name $sta_inst]]
    if {$db_inst eq "NULL"} {
      set db_inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $sta_inst]]]
    }
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
      continue
    }
    set iterm [$db_inst findITerm [get_name [$pin port]]]
    if {$iterm ne "NULL"} {
      lappend feeders $iterm
    }
  }
  return $feeders
}

# Write arrivals per clock group at the loaded corners' latest
proc report_arrival_group {handle name iterms} {
  lassign [arrival_spread $iterms] count low mean high
  puts $handle [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high [expr {$high - $low}]]
  puts [format "cts: %-24s %6d sinks, arrival %.1f to %.1f ps, mean %.1f, spread %.1f" $name $count $low $high $mean [expr {$high - $low}]]
}

proc timing_summary {label {file ""}} {
  set lines {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup_wns [expr {min(0.0, [sta::worst_slack_scene $scene max] * 1e12)}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold_wns [expr {min(0.0, [sta::worst_slack_scene $scene min] * 1e12)}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    lappend lines [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  foreach line $lines {
    puts "$line"
    if {$file ne ""} {
      set handle [open $file a]
      puts $handle $line
      close $handle
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and clock gates below a net
proc tree_cells {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set following {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $master]} {
          set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
        } else {
          continue
        }
        lappend cells $inst
        if {$output ne "NULL"} {
          lappend following $output
        }
      }
    }
    set nets $following
  }
  return $cells
}

# Swap instances to the SLVT twin of their master, where the kit has one
proc swap_to_slvt {insts} {
  set swapped 0
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R)$} $name]} {
      continue
    }
    set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $name _SL]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  return $swapped
}

# Nets driven by buffers below a net, the net included
proc repeater_nets {net} {
  set found [list $net]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set following {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
            lappend found $output
          }
        }
      }
    }
    set nets $following
  }
  return $found
}

proc candidate_arrivals {nets} {
  global candidate_arrival candidate_xy
  refresh_timing
  foreach net $nets {
    set driver [net_driver $net]
    set candidate_arrival($net) [iterm_arrival $driver]
    set candidate_xy($net) [iterm_xy $driver]
  }
}

# Feed a group of clock pins from a buffer at their centre, on the tree net that brings them nearest a goal
# The buffer's input is taken to arrive 0.2 ps/um after the net's driver, and the buffer to cost
# feed_delay ps. A later net is preferred only where it misses by less than half as much. Only nets
# driven within reach um are taken, or the nearest one, so that no long stub loads the trunk. A feed
# that must come from far sits at its source instead and drives the long wire itself.
# The feed takes the given cell, or BUFx8 for more than 12 pins and BUFx4 for fewer.
proc feed_group {name iterms goal nets {reach 30.0} {at_source 0} {cell ""}} {
  global candidate_arrival candidate_xy feed_delay
  lassign [centroid $iterms] x y
  set nearest NULL
  set nearest_distance 1e9
  foreach net $nets {
    lassign $candidate_xy($net) net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set best $nearest
  set best_score 1e9
  foreach net $nets {
    lassign $candidate_xy($net) net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    set estimate [expr {$candidate_arrival($net) + 0.2 * $distance + $feed_delay}]
    set miss [expr {$estimate - $goal}]
    set score [expr {$miss > 0.0 ? 2.0 * $miss : -$miss}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$cell eq ""} {
    set cell [expr {[llength $iterms] > 12 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  }
  lassign $candidate_xy($best) net_x net_y
  if {$at_source || abs($net_x - $x) + abs($net_y - $y) > $reach} {
    lassign $candidate_xy($best) x y
  }
  set net [new_clock_net ${name}_net]
  add_buffer $name $cell $x $y $best $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $name
}


# Move a late feed's input onto a tree net that arrives earlier by the lateness
# Nets no further from the feed than its present source, plus 20 um, are taken, and a feed that sat
# at its source moves with it.
proc refeed {feed_name late nets} {
  global candidate_arrival candidate_xy
  set block [ord::get_db_block]
  set feed [$block findInst $feed_name]
  set input [$feed findITerm A]
  set source [$input getNet]
  lassign [inst_xy $feed] x y
  lassign [iterm_xy [net_driver $source]] source_x source_y
  set at_source [expr {abs($source_x - $x) + abs($source_y - $y) < 3.0}]
  set reach [expr {abs($source_x - $x) + abs($source_y - $y) + 20.0}]
  set goal [expr {[iterm_arrival [net_driver $source]] - $late}]
  set best $source
  set best_miss 1e9
  foreach net $nets {
    lassign $candidate_xy($net) net_x net_y
    if {!$at_source && abs($net_x - $x) + abs($net_y - $y) > $reach} {
      continue
    }
    set miss [expr {abs($candidate_arrival($net) - $goal)}]
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  $input disconnect
  $input connect $best
  if {$at_source} {
    lassign $candidate_xy($best) net_x net_y
    move_inst $feed $net_x $net_y
  }
  puts [format "cts: %s moved to a net %.1f ps earlier for %.1f ps" $feed_name \
    [expr {[iterm_arrival [net_driver $source]] - $candidate_arrival($best)}] $late]
}

# Split clock pins into clusters by halving along the longer side of their box
# A cluster is split while it has more than max_sinks pins or spans more than max_span um (half
# perimeter), and each split keeps the parts near equal in size.
proc split_pins {pins max_sinks max_span} {
  set points {}
  foreach iterm $pins {
    lassign [iterm_xy $iterm] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] <= 1 || ([llength $pins] <= $max_sinks && $width + $height <= $max_span)} {
    return [list $pins]
  }
  set parts [expr {max(2, int(ceil([llength $pins] / double($max_sinks))))}]
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set split [expr {int(round([llength $points] * double($parts / 2) / $parts))}]
  set low [lmap point [lrange $points 0 [expr {$split - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $split end] {lindex $point 0}]
  return [concat [split_pins $low $max_sinks $max_span] [split_pins $high $max_sinks $max_span]]
}

# Give a clock gate one clone per cluster of its clock pins
# Each clone takes the gate's master and input nets and drives its own cluster from the cluster's
# centre, so every gated register sits one gate below the tree, as a free one sits one buffer below.
# The first cluster keeps the gate and its net. Returns the number of clones added.
proc clone_clock_gate {gate max_sinks max_span} {
  set block [ord::get_db_block]
  set output_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set clusters [split_pins $sinks $max_sinks $max_span]
  lassign [centroid [lindex $clusters 0]] x y
  move_inst $gate $x $y
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    add_gate_clone $gate clone_$index $cluster
  }
  return $index
}

# Give a clock gate a clone that drives some of its clock pins from their centre
# The clone takes the gate's master and input nets, and it and its output net are named after the
# gate and the gate's output net with _<suffix>. Returns the clone.
proc add_gate_clone {gate suffix iterms} {
  set block [ord::get_db_block]
  set output_net [[$gate findITerm GCLK] getNet]
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set clone_net [new_clock_net "[$output_net getName]_$suffix"]
  [$clone findITerm GCLK] connect $clone_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $clone_net
  }
  lassign [centroid $iterms] x y
  move_inst $clone $x $y
  return $clone
}

# Put a buffer beside a clock pin, fed from the pin's present net
proc buffer_at_pin {name master_name iterm} {
  lassign [iterm_xy $iterm] x y
  set source [$iterm getNet]
  set net [new_clock_net ${name}_net]
  $iterm disconnect
  add_buffer $name $master_name [expr {$x + 1.0}] $y $source $net
  $iterm connect $net
  return $net
}

# Latest slew at a pin, in the libraries' unit (ps)
proc iterm_slew {iterm} {
  return [get_property [sta_pin $iterm] slew_max]
}

# Split a clock net into a free and a gated branch, each behind a buffer of its own at a point in um
# Returns the two branch nets, free first.
proc split_root {root name master_name x y} {
  set free_net [new_clock_net ${name}_free_net]
  set gated_net [new_clock_net ${name}_gated_net]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  add_buffer ${name}_free $master_name $x $y $root $free_net
  add_buffer ${name}_gated $master_name $x [expr {$y + 0.27}] $root $gated_net
  foreach iterm $sinks {
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $gated_net
    } else {
      $iterm connect $free_net
    }
  }
  return [list $free_net $gated_net]
}

# Delay one clock pin by at least a delay, with a chain of small buffers in front of it, each taken to cost pad_step ps
proc pad_pin {name iterm delay} {
  global pad_step
  set count [expr {int(ceil($delay / $pad_step))}]
  for {set index 0} {$index < $count} {incr index} {
    buffer_at_pin ${name}_pad_$index BUFx2_ASAP7_75t_R $iterm
  }
  return $count
}

# Input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A net that reaches no sink: no port and no input pin but repeaters whose outputs reach none
proc dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      return 0
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ![dead_net $out]} {
      return 0
    }
  }
  return 1
}

# Remove a repeater whose output reaches no sink, with the repeaters and nets below it
proc remove_dead_repeater {inst} {
  set out [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} {
    foreach iterm [net_loads $out] {
      remove_dead_repeater [$iterm getInst]
    }
    odb::dbNet_destroy $out
  }
}

# Relay a feed buffer's input over a long wire
# Puts repeaters at most step um apart on the straight line from the source net's driver to the
# feed, so that no stage drives more than step um of wire; returns their count.
proc relay_feed {feed_name step master_name} {
  set block [ord::get_db_block]
  set feed [$block findInst $feed_name]
  set input [$feed findITerm A]
  set source [$input getNet]
  lassign [inst_xy [[net_driver $source] getInst]] sx sy
  lassign [inst_xy $feed] fx fy
  set length [expr {abs($fx - $sx) + abs($fy - $sy)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set name ${feed_name}_relay_$index
    set net [new_clock_net ${name}_net]
    add_buffer $name $master_name [expr {$sx + $share * ($fx - $sx)}] [expr {$sy + $share * ($fy - $sy)}] \
      $source $net
    set source $net
  }
  if {$count > 0} {
    $input disconnect
    $input connect $source
  }
  puts [format "cts: %s relayed by %d buffers over %.1f um" $feed_name [expr {max(0, $count)}] $length]
  return [expr {max(0, $count)}]
}
