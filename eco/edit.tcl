# Functional ECO edit
set platform $::env(FLOW_HOME)/platforms/asap7
set eco_dir $::env(FLOW_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)
set report_file $report_dir/eco_edit.rpt
set report [open $report_file w]
puts $report "Functional ECO edit of $::env(ECO_START), written by eco/edit.tcl"

proc note {line} {
  global report
  puts "eco_edit: $line"
  puts $report $line
}

read_db $::env(ECO_START)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source flow/corners.tcl
source flow/clock_utils.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the edit list
set registers {}
set gates {}
set outputs {}
set handle [open $::env(ECO_EDIT_LIST)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    gate { lappend gates [lrange $line 1 end] }
    output { lappend outputs [lrange $line 1 end] }
    default { error "eco_edit: unread line in the edit list: $line" }
  }
}
close $handle
note "edit list: [llength $registers] registers, [llength $gates] gates, [llength $outputs] outputs"

# Mean of a list of points in um
proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Net of a list nearest to a point, with its distance
proc nearest_net {nets point} {
  set best NULL
  set best_distance 1e9
  foreach net $nets {
    set d [distance [net_point $net] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# Mean place of the pins on a net
proc net_point {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [iterm_xy $iterm]
  }
  return [mean_point $points]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_edit: no instance $name in the start database"
  }
  return $inst
}

# Take the fillers out
# Every row of the start database is filled, so the new cells would find no free site.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
note "fillers removed: $fillers"

# Route signals on M2 to M7 and the clock tree on M4 to M7, as the routing stage does
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $platform/setRC.tcl
global_route -start_incremental

# Find the AXI output registers
# Every register whose output reaches an s_axi_* port through gates alone. A new sink on their clock leaf
# would reroute it and move the thinnest output hold margin of the block.
set axi_registers [dict create]
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      dict set axi_registers [$inst getName] $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
note "AXI output registers: [dict size $axi_registers]"

# Resolve a reference of the edit list to a net of the database
# An existing signal may have several nets behind buffers; the one whose pins lie nearest the CSR is taken.
set new_nets [dict create]
proc net_of {reference anchor} {
  global block new_nets
  set kind [lindex $reference 0]
  if {$kind eq "new"} {
    set name eco_[regsub -all {[^A-Za-z0-9_]} [lindex $reference 1] _]
    if {![dict exists $new_nets $name]} {
      if {[$block findNet $name] ne "NULL"} {
        error "eco_edit: net $name exists already"
      }
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
  }
  if {$kind eq "register"} {
    set inst [find_inst [lindex $reference 1]]
    set iterm [$inst findITerm [lindex $reference 2]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      set name eco_[regsub -all {[^A-Za-z0-9_]} [lindex $reference 1] _]_[lindex $reference 2]
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    return [$iterm getNet]
  }
  if {$kind eq "existing"} {
    set nets {}
    foreach name [lrange $reference 1 end] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    set best [lindex [nearest_net $nets $anchor] 0]
    if {$best eq "NULL"} {
      error "eco_edit: none of the nets [lrange $reference 1 end] is in the start database"
    }
    return $best
  }
  error "eco_edit: unknown reference $reference"
}

# Anchor the new logic at the CSR registers that it reads
set anchor_points {}
foreach entry $gates {
  foreach {pin reference} [lindex $entry 2] {
    if {[lindex $reference 0] eq "register" && [$block findInst [lindex $reference 1]] ne "NULL"} {
      lappend anchor_points [iterm_xy [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]]
    } elseif {[lindex $reference 0] eq "existing"} {
      foreach name [lrange $reference 1 end] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
              lappend anchor_points [iterm_xy $iterm]
            }
          }
        }
      }
    }
  }
}
if {[llength $anchor_points] == 0} {
  error "eco_edit: the new logic reads no register of the start database"
}
set anchor [mean_point $anchor_points]
note [format "anchor of the new logic: %.2f %.2f um, from %d register outputs" {*}$anchor [llength $anchor_points]]

# Create the registers as scan flops on the nearest clk_cfg leaf that clocks no AXI output register
# The leaves are the clock nets of the CSR's own registers.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match u_csr.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} {
      dict lappend leaves [$clock getName] $inst
    }
  }
}
set free_leaves {}
dict for {name members} $leaves {
  set free 1
  foreach inst $members {
    if {[dict exists $axi_registers [$inst getName]]} {
      set free 0
    }
  }
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[dict exists $axi_registers [[$iterm getInst] getName]]} {
      set free 0
    }
  }
  if {$free} {
    lappend free_leaves $net
  } else {
    note "leaf $name clocks an AXI output register"
  }
}
lassign [nearest_net $free_leaves $anchor] leaf leaf_distance
if {$leaf eq "NULL"} {
  error "eco_edit: every clk_cfg leaf of the CSR clocks an AXI output register"
}
set sinks 0
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    incr sinks
  }
}
note [format "clock leaf %s, %d sinks, %.1f um from the anchor" [$leaf getName] $sinks $leaf_distance]

set scan_enable NULL
set new_insts {}
set new_registers {}
foreach entry $registers {
  lassign $entry name master connections
  if {[$block findInst $name] ne "NULL"} {
    error "eco_edit: register $name exists already"
  }
  set inst [odb::dbInst_create $block $scan_master $name]
  lappend new_insts $inst
  lappend new_registers $inst
  [$inst findITerm D] connect [net_of [lindex $connections 1] $anchor]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm QN] connect [net_of [list register $name QN] $anchor]
  note "register $name as SDFHx1_ASAP7_75t_R (synthesized as $master)"
}

# Create the gates
set gate_count 0
foreach entry $gates {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_edit: no master $master_name"
  }
  set inst_name eco_slverr_[string trim $name _]
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_edit: $master_name has no pin $pin"
    }
    $iterm connect [net_of $reference $anchor]
  }
  incr gate_count
}
note "gates created: $gate_count"

# Move each response bit's port buffer from its tie cell to the new logic, and delete the tie
foreach entry $outputs {
  lassign $entry port buffer_name tie_name reference
  set buffer [find_inst $buffer_name]
  set tie [find_inst $tie_name]
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  set tied 0
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] eq $tie} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    error "eco_edit: $tie_name does not drive $buffer_name"
  }
  $input disconnect
  $input connect [net_of $reference $anchor]
  odb::dbInst_destroy $tie
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  note "port $port: buffer $buffer_name moved to the new logic, tie $tie_name deleted"
}

# Check that every new net has one driver and a load
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads + [llength [$net getBTerms]] == 0} {
    error "eco_edit: new net $name has $drivers drivers and $loads loads"
  }
}
note "new nets: [dict size $new_nets]"

# Place each new cell at the mean of its placed neighbours, then legalize with every other cell held
# A free site on each side keeps a new cell from changing the pin access of the routed cells beside it.
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] isPlaced] && [$other getInst] ne $inst} {
        lappend points [iterm_xy $other]
      }
    }
  }
  set point [expr {[llength $points] > 0 ? [mean_point $points] : $anchor}]
  $inst setLocation [expr {int([lindex $point 0] * $dbu)}] [expr {int([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set new_cells {}
foreach inst $new_insts {
  lappend new_cells [get_cells [$inst getName]]
}
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement -incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set spread {}
foreach inst $new_insts {
  lappend spread [distance [iterm_xy [lindex [$inst getITerms] 0]] $anchor]
}
note [format "new cells placed %.1f um from the anchor at most" [tcl::mathfunc::max {*}$spread]]

# Stitch the new registers into the clk_cfg scan chain link nearest to them
# A link is a scan flop's SI net driven by another scan flop's QN, both on clk_cfg leaves.
set first [lindex $new_registers 0]
set last [lindex $new_registers end]
set best NULL
set best_cost 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R" || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match *clk_cfg* [$clock getName]]} {
    continue
  }
  set scan_in [$inst findITerm SI]
  set link [$scan_in getNet]
  if {$link eq "NULL"} {
    continue
  }
  set source NULL
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    }
  }
  if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
    continue
  }
  set source_clock [[[$source getInst] findITerm CLK] getNet]
  if {$source_clock eq "NULL" || ![string match *clk_cfg* [$source_clock getName]]} {
    continue
  }
  set cost [expr {[distance [iterm_xy $source] [iterm_xy [$first findITerm SI]]] +
    [distance [iterm_xy [$last findITerm QN]] [iterm_xy $scan_in]]}]
  if {$cost < $best_cost} {
    set best $inst
    set best_cost $cost
  }
}
if {$best eq "NULL"} {
  error "eco_edit: no clk_cfg scan link found"
}
set scan_in [$best findITerm SI]
set link [$scan_in getNet]
set scan_enable [[$best findITerm SE] getNet]
$scan_in disconnect
[$first findITerm SI] connect $link
for {set index 1} {$index < [llength $new_registers]} {incr index} {
  [[lindex $new_registers $index] findITerm SI] connect [[[lindex $new_registers [expr {$index - 1}]] findITerm QN] getNet]
}
$scan_in connect [[$last findITerm QN] getNet]
foreach inst $new_registers {
  [$inst findITerm SE] connect $scan_enable
}
note [format "scan: new registers stitched ahead of %s on net %s (%.1f um of links), scan enable %s" \
  [$best getName] [$link getName] $best_cost [$scan_enable getName]]

# Connect the supplies and route the changed nets globally
global_connect
global_route -end_incremental -congestion_report_file $report_dir/eco_edit_congestion.rpt

# List the new cells for the repair and route sessions
set handle [open $eco_dir/eco_new.txt w]
foreach inst $new_insts {
  puts $handle [$inst getName]
}
close $handle
note "cells added: [llength $new_insts], cells removed: [llength $outputs] ties"
close $report
write_db $eco_dir/route.odb
puts "eco_edit: wrote $eco_dir/route.odb"
