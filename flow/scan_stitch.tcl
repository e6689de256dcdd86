# Scan chain stitching by placement
set block [ord::get_db_block]
set chain_count 16

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock net back through buffers, inverters and clock gates to its mux or port
proc clock_domain {net} {
  global domain_of_net
  set start $net
  if {[info exists domain_of_net($start)]} {
    return $domain_of_net($start)
  }
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set domain_of_net($start) [$net getName]
  return [$net getName]
}

# Find the flop that a QN net feeds through at most two buffers or inverters
proc next_stage {flop stage_flops} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set following {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [dict exists $stage_flops [$inst getName]]} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $pin eq "A"} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $following
  }
  return NULL
}

# Group each synchronizer's stages in shift order
set stage_flops {}
set wrapper_file [open $::env(FLOW_DIR)/synth_wrappers.txt]
while {[gets $wrapper_file line] >= 0} {
  lassign $line module scope flop
  set name [string map {[ \\[ ] \\]} $flop]
  if {$module eq "cmp_sync" && [$block findInst $name] ne "NULL"} {
    dict set stage_flops $name 1
  }
}
close $wrapper_file
set successor {}
set has_predecessor {}
dict for {name unused} $stage_flops {
  set next [next_stage [$block findInst $name] $stage_flops]
  if {$next ne "NULL"} {
    dict set successor $name [$next getName]
    dict set has_predecessor [$next getName] 1
  }
}

# Make one unit of each synchronizer and of every other scan flop
# A unit stands at its first flop and belongs to that flop's clock domain.
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $stage_flops $name] && [dict exists $has_predecessor $name]} {
    continue
  }
  set members [list $inst]
  while {[dict exists $successor $name]} {
    set name [dict get $successor $name]
    lappend members [$block findInst $name]
  }
  lassign [$inst getLocation] x y
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  set first_stage [dict exists $stage_flops [$inst getName]]
  lappend units [list $x $y $domain $first_stage $members]
}
set flop_total 0
foreach unit $units {
  incr flop_total [llength [lindex $unit 4]]
}

# Share the chains out between the clock families
# A chain never crosses between asynchronous clocks, so its lockup latches sit only between clk_core and
# clk_cfg, which are one family, and no functional path runs through a latch between clk_fe, clk_mac and the core.
proc clock_family {domain} {
  switch -glob $domain {
    fe_* { return fe }
    mac_* { return mac }
    default { return core }
  }
}
set family_flops [dict create fe 0 mac 0 core 0]
foreach unit $units {
  dict incr family_flops [clock_family [lindex $unit 2]] [llength [lindex $unit 4]]
}
set family_chains [dict create]
set assigned 0
foreach family {fe mac} {
  set share [expr {max(1, int(round($chain_count * [dict get $family_flops $family] / double($flop_total))))}]
  dict set family_chains $family $share
  incr assigned $share
}
dict set family_chains core [expr {$chain_count - $assigned}]

# Cut each family into chain strips of equal flop count, west to east
set chains {}
foreach family {fe core mac} {
  set run {}
  foreach unit $units {
    if {[clock_family [lindex $unit 2]] eq $family} {
      lappend run $unit
    }
  }
  set run [lsort -integer -index 0 $run]
  set count [dict get $family_chains $family]
  set total [dict get $family_flops $family]
  set strip {}
  set filled 0
  set chain 0
  foreach unit $run {
    lappend strip $unit
    incr filled [llength [lindex $unit 4]]
    if {$filled >= ($chain + 1) * $total / double($count) && $chain < $count - 1} {
      lappend chains $strip
      set strip {}
      incr chain
    }
  }
  lappend chains $strip
}

# Order each strip domain by domain, up its west half and down its east half
# The chain then leaves and returns to the south edge, where its ports are.
proc order_strip {strip} {
  set ordered {}
  foreach domain [lsort -unique [lmap unit $strip {lindex $unit 2}]] {
    set run [lsearch -all -inline -index 2 $strip $domain]
    set xs [lsort -integer [lmap unit $run {lindex $unit 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $run {
      if {[lindex $unit 0] < $middle} {
        lappend west $unit
      } else {
        lappend east $unit
      }
    }
    lappend ordered {*}[lsort -integer -index 1 $west] {*}[lsort -integer -decreasing -index 1 $east]
  }
  # Start the chain off a synchronizer's first stage
  set first [lsearch -exact -index 3 $ordered 0]
  if {$first > 0} {
    set ordered [linsert [lreplace $ordered $first $first] 0 [lindex $ordered $first]]
  }
  return $ordered
}

# Drive a scan output from the chain's last flop
# The buffer and tie that held the port low go too, once nothing else reads them.
proc drive_scan_out {bterm net} {
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [driver_of $old_net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    if {$input_net eq "NULL"} {
      break
    }
    set old_net $input_net
  }
}

# Stitch each chain, with a DLLx1 lockup latch on the launch clock at every change of domain
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set report [open $::env(FLOW_DIR)/reports/scan_chains.rpt w]
puts $report "Scan chains of the placed block, written by flow/scan_stitch.tcl"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous NULL
  set length 0
  set domains {}
  foreach unit [order_strip [lindex $chains $chain]] {
    set domain [lindex $unit 2]
    if {$previous ne "NULL" && $domain ne [lindex $domains end]} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_$lockups.q]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    foreach flop [lindex $unit 4] {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$flop findITerm QN] getNet]
      set previous $flop
      incr length
    }
    if {$domain ne [lindex $domains end]} {
      lappend domains $domain
    }
  }
  drive_scan_out [$block findBTerm scan_out\[$chain\]] $net
  puts $report "chain $chain: $length flops, domains [join $domains { -> }]"
}
close $report
puts "scan_stitch: $flop_total flops in $chain_count chains, $lockups lockup latches"

# Remove the buffers left driving nothing
# Placement buffered some QN nets while each flop's SI still sat on its own QN.
set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend dead $inst
      }
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan_stitch: removed $removed buffers without loads"
