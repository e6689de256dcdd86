# Spare cells and revision pairs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 54
set row_height 270
set db [ord::get_db]

proc spare_fail {message} {
  puts "spares: ERROR $message"
  error "spares: $message"
}

# Collect the row segments and the fixed cells in them
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]
set first_row_y [lindex $row_ys 0]
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# Keep spares out of the macros, their halos and their pin channels
# The hold pads of a macro's inputs stand in the 6 um beside its pin face (the 2 um halo and 4 um more), so
# no spare goes there. The 12 um channels between the banks keep their other side for spares, since their
# floors lie up to 84 um inside the bank row.
set pin_strip [expr {6 * $dbu}]
set halo [expr {2 * $dbu}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / max(1, $pins)}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] $y0 [expr {[$box xMax] + $halo}] $y1]
  if {$pin_x < $middle} {
    lappend keepouts [list [expr {[$box xMin] - $pin_strip}] $y0 [$box xMin] $y1]
  } else {
    lappend keepouts [list [$box xMax] $y0 [expr {[$box xMax] + $pin_strip}] $y1]
  }
}

proc in_keepout {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Find the orientation of a free stretch of a row, or an empty string
proc free_stretch {y x0 x1} {
  if {![dict exists $::row_segments $y]} {
    return ""
  }
  set orient ""
  foreach segment [dict get $::row_segments $y] {
    lassign $segment sx0 sx1 row_orient
    if {$x0 >= $sx0 && $x1 <= $sx1} {
      set orient $row_orient
    }
  }
  if {$orient eq "" || ![dict exists $::occupied $y]} {
    return $orient
  }
  foreach span [dict get $::occupied $y] {
    lassign $span ox0 ox1
    if {$x0 < $ox1 && $x1 > $ox0} {
      return ""
    }
  }
  return $orient
}

# Find free sites for rows of cells near a point, searching outwards; returns {y x orient} per row
proc fit_rows {x y widths} {
  set x [expr {max([$::core xMin] + 3000, min([$::core xMax] - 3000, $x))}]
  set y [expr {max([$::core yMin] + 1000, min([$::core yMax] - 1000, $y))}]
  set base [expr {$::first_row_y + int(round(($y - $::first_row_y) / double($::row_height))) * $::row_height}]
  set half [expr {[llength $widths] / 2}]
  foreach row_shift {0 1 -1 2 -2 3 -3} {
    for {set step 0} {$step <= 80} {incr step} {
      foreach sign {1 -1} {
        set places {}
        set index 0
        foreach width $widths {
          set row_y [expr {$base + ($row_shift + $index - $half) * $::row_height}]
          set row_x [expr {[$::core xMin] + int(round(($x - $width / 2.0 - [$::core xMin]) / $::site_width + $sign * $step)) * $::site_width}]
          set orient [free_stretch $row_y $row_x [expr {$row_x + $width}]]
          if {$orient eq "" || [in_keepout $row_x $row_y [expr {$row_x + $width}] [expr {$row_y + $::row_height}]]} {
            break
          }
          lappend places [list $row_y $row_x $orient]
          incr index
        }
        if {[llength $places] == [llength $widths]} {
          return $places
        }
        if {$step == 0} {
          break
        }
      }
    }
  }
  return {}
}

# Put cells side by side from a row place, hold them and mark their sites taken
proc put_row {insts place} {
  lassign $place row_y row_x orient
  set x $row_x
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set width [[$inst getMaster] getWidth]
    dict lappend ::occupied $row_y [list $x [expr {$x + $width}]]
    incr x $width
  }
}

# Join a cell's supply pins to the grid's nets
# global_connect leaves dont_touch cells alone, so the spare gates, their ties and the revision ties are
# joined here, before they are made dont_touch or while it is lifted.
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $::supply_nets $type]} {
      $iterm connect [dict get $::supply_nets $type]
    }
  }
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Place each revision pair beside the read logic that its bit feeds
# Both ties of a bit stand side by side, the driving one at the centre of its loads, so that a later
# revision moves the bit's net to the partner with metal and vias alone.
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {g_revision\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
if {[dict size $pairs] != 16} {
  spare_fail "[dict size $pairs] revision bits found, 16 expected"
}
set report [open $::env(FLOW_DIR)/reports/spares.rpt w]
puts $report "Spare cells and revision pairs of the placed block, written by flow/spares.tcl"
puts $report [format "%-4s %-6s %-30s %10s %10s" bit value driver x y]
foreach bit [lsort -integer [dict keys $pairs]] {
  set driver ""
  set partner ""
  foreach side {high low} {
    if {![dict exists $pairs $bit $side]} {
      spare_fail "revision bit $bit has no $side tie"
    }
    set inst [dict get $pairs $bit $side]
    if {![$inst isDoNotTouch]} {
      spare_fail "revision tie [$inst getName] is not dont_touch"
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      if {$driver ne ""} {
        spare_fail "revision bit $bit is driven by both ties"
      }
      set driver $inst
      set bit_net $net
    } else {
      set partner $inst
    }
  }
  if {$driver eq "" || $partner eq ""} {
    spare_fail "revision bit $bit has no single driving tie"
  }
  if {![$bit_net isDoNotTouch]} {
    spare_fail "revision net [$bit_net getName] is not dont_touch"
  }
  set loads {}
  foreach iterm [$bit_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lappend loads [$iterm getInst]
    }
  }
  lassign [centre_of $loads] x y
  set width [expr {[[$driver getMaster] getWidth] + [[$partner getMaster] getWidth]}]
  set place [fit_rows $x $y [list $width]]
  if {$place eq {}} {
    spare_fail "no free sites for revision bit $bit"
  }
  put_row [list $driver $partner] [lindex $place 0]
  foreach inst [list $driver $partner] {
    $inst setDoNotTouch 0
    connect_supplies $inst
    $inst setDoNotTouch 1
  }
  set value [expr {[string match TIEHI* [[$driver getMaster] getName]] ? 1 : 0}]
  lassign [$driver getLocation] x y
  puts $report [format "%-4d %-6d %-30s %10.3f %10.3f" $bit $value [$driver getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "spares: 16 revision pairs placed and held"

# Find each register's clock domain by its mux
proc domain_of {clock_net} {
  set net $clock_net
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_clk_(core|cfg|fe|mac)_mux\.u_out$} [$inst getName] -> domain]} {
      return $domain
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set root_net [dict create]
foreach domain {core cfg fe mac} {
  dict set root_net $domain [[[$block findInst u_clk_${domain}_mux.u_out] findITerm Y] getNet]
}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
    set domain [domain_of [[$inst findITerm CLK] getNet]]
    if {$domain ne ""} {
      lassign [centre_of [list $inst]] x y
      lappend registers [list $x $y $domain]
    }
  }
}
puts "spares: [llength $registers] registers with a functional domain"

# Sample the standard-cell area every 2 um
set goal [expr {23 * $dbu}]
set step [expr {2 * $dbu}]
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set row_y [expr {$first_row_y + (($y - $first_row_y) / $row_height) * $row_height}]
  if {![dict exists $row_segments $row_y]} {
    continue
  }
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    foreach segment [dict get $row_segments $row_y] {
      if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
        lappend samples [list $x $y]
        break
      }
    }
  }
}
puts "spares: [llength $samples] sample points of the standard-cell area"

# Lay out one cluster at a point, or return an empty list
# Three rows of at most 3.3 um keep a cluster inside the 4 um left in a bank channel.
set cluster_rows {
  {flop0 SDFHx1 flop1 SDFHx1 inv0 INVx2 inv1 INVx2 tie TIELOx1}
  {xor0 XOR2x1 aoi0 AOI22x1 oai0 OAI22x1 buf0 BUFx2 nand0 NAND2x1 nand1 NAND2x1}
  {nor0 NOR2x1 nor1 NOR2x1 and0 AND2x2 or0 OR2x2}
}
proc cluster_widths {} {
  set widths {}
  foreach row $::cluster_rows {
    set width 0
    foreach {cell master} $row {
      incr width [[$::db findMaster ${master}_ASAP7_75t_R] getWidth]
    }
    lappend widths $width
  }
  return $widths
}
set widths [cluster_widths]

proc cluster_centre {places} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach row $::cluster_rows place $places {
    lassign $place row_y x
    foreach {cell master} $row {
      set width [[$::db findMaster ${master}_ASAP7_75t_R] getWidth]
      set sum_x [expr {$sum_x + $x + $width / 2.0}]
      set sum_y [expr {$sum_y + $row_y + $::row_height / 2.0}]
      incr x $width
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Start from a lattice of diamonds that tile the core, then cover what it leaves
# A cluster covers the diamond of 23 um around it (25 um less the 2 um sample step), and diamonds of that
# radius tile the plane with centres 23 um apart where the two indices sum to an even number.
set clusters {}
set radius [expr {23 * $dbu}]
for {set b 0} {[$core yMin] + $b * $radius <= [$core yMax] + $radius} {incr b} {
  for {set a [expr {$b % 2}]} {[$core xMin] + $a * $radius <= [$core xMax] + $radius} {incr a 2} {
    set x [expr {[$core xMin] + $radius / 2 + $a * $radius}]
    set y [expr {[$core yMin] + $radius / 2 + $b * $radius}]
    if {$x > [$core xMax] || $y > [$core yMax]} {
      continue
    }
    set places [fit_rows $x $y $widths]
    if {$places eq {}} {
      continue
    }
    lappend clusters $places
    foreach place $places width $widths {
      lassign $place row_y row_x
      dict lappend occupied $row_y [list $row_x [expr {$row_x + $width}]]
    }
  }
}
puts "spares: [llength $clusters] clusters on the lattice"

proc distance_to {sample centres} {
  lassign $sample x y
  set best 1e12
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
set centres [lmap places $clusters {cluster_centre $places}]
set uncovered {}
foreach sample $samples {
  if {[distance_to $sample $centres] > $goal} {
    lappend uncovered $sample
  }
}
while {[llength $uncovered] > 0} {
  lassign [lindex $uncovered 0] wx wy
  set candidates {}
  for {set dy [expr {-$goal}]} {$dy <= $goal} {incr dy [expr {2 * $step}]} {
    set reach [expr {$goal - abs($dy)}]
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx [expr {2 * $step}]} {
      set cx [expr {$wx + $dx}]
      set cy [expr {$wy + $dy}]
      set count 0
      foreach sample $uncovered {
        if {abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) <= $goal} {
          incr count
        }
      }
      lappend candidates [list $count $cx $cy]
    }
  }
  set added 0
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate count cx cy
    set places [fit_rows $cx $cy $widths]
    if {$places eq {}} {
      continue
    }
    set centre [cluster_centre $places]
    if {abs([lindex $centre 0] - $wx) + abs([lindex $centre 1] - $wy) > $goal} {
      continue
    }
    lappend clusters $places
    lappend centres $centre
    foreach place $places width $widths {
      lassign $place row_y row_x
      dict lappend occupied $row_y [list $row_x [expr {$row_x + $width}]]
    }
    set added 1
    break
  }
  if {!$added} {
    spare_fail "no cluster fits within [expr {$goal / $dbu}] um of [expr {$wx / double($dbu)}] [expr {$wy / double($dbu)}]"
  }
  set left {}
  foreach sample $uncovered {
    if {abs([lindex $sample 0] - [lindex $centre 0]) + abs([lindex $sample 1] - [lindex $centre 1]) > $goal} {
      lappend left $sample
    }
  }
  set uncovered $left
}
puts "spares: [llength $clusters] clusters cover the 2 um samples"

# Check every row at 1 um steps and at its ends, and cover what the samples missed
# A row end can lie up to 2 um from the nearest sample in each direction, which read 25.2 um on the first
# placement, so any point farther than 24.3 um from a cluster centre (25 um less the 1 um step's reach) takes
# one more cluster beside it.
set close_enough [expr {int(24.3 * $dbu)}]
set nearby {}
for {set dy -12} {$dy <= 12} {incr dy 4} {
  for {set dx -12} {$dx <= 12} {incr dx 4} {
    lappend nearby [list [expr {abs($dx) + abs($dy)}] [expr {$dx * $dbu}] [expr {$dy * $dbu}]]
  }
}
set nearby [lmap offset [lsort -integer -index 0 $nearby] {lrange $offset 1 2}]
set farthest 0
set added 0
foreach y $row_ys {
  set centre_y [expr {$y + $row_height / 2}]
  foreach segment [dict get $row_segments $y] {
    lassign $segment x0 x1
    set points [list $x0 $x1]
    for {set x [expr {$x0 + $dbu / 2}]} {$x < $x1} {incr x $dbu} {
      lappend points $x
    }
    foreach x $points {
      set distance [distance_to [list $x $centre_y] $centres]
      if {$distance > $close_enough} {
        set places {}
        foreach offset $nearby {
          lassign $offset dx dy
          set places [fit_rows [expr {$x + $dx}] [expr {$centre_y + $dy}] $widths]
          if {$places ne {}} {
            break
          }
        }
        if {$places eq {}} {
          spare_fail "no cluster fits beside [expr {$x / double($dbu)}] [expr {$centre_y / double($dbu)}]"
        }
        set centre [cluster_centre $places]
        lappend clusters $places
        lappend centres $centre
        foreach place $places width $widths {
          lassign $place row_y row_x
          dict lappend occupied $row_y [list $row_x [expr {$row_x + $width}]]
        }
        incr added
        set distance [distance_to [list $x $centre_y] $centres]
        if {$distance > $close_enough} {
          spare_fail "a cluster beside [expr {$x / double($dbu)}] [expr {$centre_y / double($dbu)}] stands [expr {$distance / double($dbu)}] um away"
        }
      }
      set farthest [expr {max($farthest, $distance)}]
    }
  }
}
puts [format "spares: %d clusters added at row ends, farthest point %.1f um from a cluster centre" $added [expr {$farthest / $dbu}]]

# Build each cluster, its tie holding every input
# The gates, the tie and its net are dont_touch, so that no repair replaces or rewires them. The flops
# are not, since a dont_touch flop stops the tree builder. Each flop takes the clock of the registers
# nearest it on its domain's root net and waits on its own output for the scan stitcher.
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area 0
set index 0
puts $report "\n[format "%-7s %10s %10s %-6s" cluster x y domain]"
foreach places $clusters centre $centres {
  lassign $centre cx cy
  set nearest [lrange [lsort -real -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 0] - $cx) + abs([lindex $register 1] - $cy)}] [lindex $register 2]
  }]] 0 15]
  set votes [dict create]
  foreach entry $nearest {
    dict incr votes [lindex $entry 1]
  }
  set domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  foreach row $cluster_rows place $places {
    set insts {}
    foreach {cell master_name} $row {
      set master [$db findMaster ${master_name}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master spare_${index}_$cell]
      incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$cell eq "tie"} {
          $iterm connect $tie_net
        } elseif {[string match flop* $cell]} {
          switch $pin {
            D { $iterm connect $tie_net }
            CLK { $iterm connect [dict get $root_net $domain] }
            SE { $iterm connect $scan_enable }
            QN { $iterm connect [odb::dbNet_create $block spare_${index}_${cell}_qn] }
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      connect_supplies $inst
      if {[string match flop* $cell]} {
        [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
      } else {
        $inst setDoNotTouch 1
      }
      lappend insts $inst
    }
    put_row $insts $place
  }
  $tie_net setDoNotTouch 1
  puts $report [format "%-7d %10.3f %10.3f %-6s" $index [expr {$cx / $dbu}] [expr {$cy / $dbu}] clk_$domain]
  incr index
}

# Report the spares' share of the standard-cell area
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set share [expr {100.0 * $spare_area / double($row_area)}]
puts $report [format "\n%d clusters, %.1f um2 of spares in %.1f um2 of rows (%.2f%%), farthest point %.1f um" \
  $index [expr {$spare_area / double($dbu * $dbu)}] [expr {$row_area / double($dbu * $dbu)}] $share [expr {$farthest / $dbu}]]
close $report
puts [format "spares: %d clusters placed and held, %.2f%% of the standard-cell area" $index $share]
if {$share > 2.0} {
  spare_fail [format "spares take %.2f%% of the standard-cell area, over 2%%" $share]
}
