# Clock tree
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/place.odb

# Load the slow corner alone
# Every arrival that the tree is balanced on is the latest one at SS, and a forwarded clock is judged
# with one corner loaded, since with two its latency mixes them.
set ::env(FLOW_CORNERS) ss
source flow/corners.tcl
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# Estimate clock wires on M5, where the tree is routed
# The kit's clock estimate (51 ohm/um) is the thin lower layers; M5 has 19.
set_wire_rc -clock -layer M5

# Keep repair to the kit's usable RVT and LVT cells
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* *_ASAP7_75t_SL}]

source flow/clock_utils.tcl

# Find the clock structure
set core_mux [$block findInst u_clk_core_mux.u_out]
set cfg_mux [$block findInst u_clk_cfg_mux.u_out]
set divider_flop [$block findInst u_clk_divider.u_flop]
set core_root [[$core_mux findITerm Y] getNet]
set cfg_root [[$cfg_mux findITerm Y] getNet]
set fe_root [[[$block findInst u_clk_fe_mux.u_out] findITerm Y] getNet]
set mac_root [[[$block findInst u_clk_mac_mux.u_out] findITerm Y] getNet]
set domain_of_root [dict create [$core_root getName] $core_root [$fe_root getName] $fe_root [$mac_root getName] $mac_root]

# Build the clock path from LVT cells
# The muxes, the divider and the clock gates take the LVT twin of their cell; at SS an RVT stage costs
# about a quarter more.
set clock_cells [list $core_mux $cfg_mux [$block findInst u_clk_fe_mux.u_out] [$block findInst u_clk_mac_mux.u_out] \
  $divider_flop [$block findInst u_clk_divider.u_out] [$block findInst u_clk_divider.u_next]]
foreach inst [$block getInsts] {
  if {[string match ICG*_R [[$inst getMaster] getName]]} {
    lappend clock_cells $inst
  }
}
foreach inst $clock_cells {
  $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
}
puts "cts: [llength $clock_cells] clock path cells swapped to LVT"

# Take the SRAM clock pins off the tree
# The tree builder would put them on a macro tree of their own, clocked well apart from the registers
# that feed them; they are hung back on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_pins [list $iterm [dict get $domain_of_root [[$iterm getNet] getName]]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# Put the test mux beside the clk_core pin, with a strong buffer after it
# The mux cell cannot drive the wire to the middle of the core, where the tree builder puts its root.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_x [expr {[[$clock_pin getBBox] xMin] / double($dbu)}]
set pin_y [expr {[[$clock_pin getBBox] yMin] / double($dbu)}]
move_inst $core_mux [expr {$pin_x + 1.0}] [expr {$pin_y - 4.0}]
move_inst [$block findInst u_clk_core_mux.u_select_inv] [expr {$pin_x + 2.5}] [expr {$pin_y - 4.0}]
set root_net [new_clock_net clk_core_root_net]
set root_buffer [add_buffer clk_core_root BUFx16f_ASAP7_75t_L [expr {$pin_x + 4.0}] [expr {$pin_y - 4.0}] $core_root $root_net]
foreach iterm [$core_root getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $root_buffer} {
    $iterm disconnect
    $iterm connect $root_net
  }
}

# Put the divider and the clk_cfg mux beside the clk_core mux, with a strong buffer after them
# The clk_cfg registers sit along the north edge about 105 um east of the pin. Fed from the middle
# of the clk_core tree, the divider at their east end reached them at 465 ps, some 90 ps after the
# clk_core registers. Here its clock is taken beside the mux, before any tree stage, and padded
# later to the clk_core mean, and a BUFx16f drives the wire to the clk_cfg tree.
set cfg_row [expr {$pin_y - 6.0}]
move_inst $divider_flop [expr {$pin_x + 1.0}] $cfg_row
move_inst [$block findInst u_clk_divider.u_next] [expr {$pin_x + 3.0}] $cfg_row
move_inst [$block findInst u_clk_divider.u_out] [expr {$pin_x + 4.5}] $cfg_row
move_inst $cfg_mux [expr {$pin_x + 6.0}] $cfg_row
move_inst [$block findInst u_clk_cfg_mux.u_select_inv] [expr {$pin_x + 7.5}] $cfg_row
[$divider_flop findITerm CLK] disconnect
[$divider_flop findITerm CLK] connect $core_root
set cfg_tree_net [new_clock_net clk_cfg_root_net]
set cfg_buffer [add_buffer clk_cfg_root BUFx16f_ASAP7_75t_L [expr {$pin_x + 9.0}] $cfg_row $cfg_root $cfg_tree_net]
foreach iterm [$cfg_root getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $cfg_buffer} {
    $iterm disconnect
    $iterm connect $cfg_tree_net
  }
}

# Clone every clock gate per cluster of its registers
# A gate that drove 170 to 340 registers put them two or three tree levels below the free ones, and
# the tree builder then delayed the whole free tree by about 120 ps to match. With a clone at the
# centre of every cluster of at most 16 registers and 40 um, each gate is a leaf driver like a sink
# buffer. ICGx1 gave 190 to 600 ps of slew on such a cluster, so every gate takes ICGx4. Clusters of
# 24 within 60 um cost about 65 ps in the gate and put the gated registers latest.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_clones 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_clones [clone_clock_gate $inst 16 40.0]
  }
}
puts "cts: $gate_clones clock gate clones added"
detailed_placement

# Give each domain a free and a gated branch
# The tree builder would put the gates on a macro tree and the registers on a second one, each behind
# a buffer of its own, which cost the free registers a stage. Each branch gets its own net and
# buffer here. The clk_core branch buffers sit halfway between the pin and the middle of the core,
# which takes the place of the repeater that repair put on that wire.
set core [$block getCoreArea]
set middle_x [expr {($pin_x + ([$core xMin] + [$core xMax]) / 2.0 / $dbu) / 2.0}]
set middle_y [expr {($pin_y + ([$core yMin] + [$core yMax]) / 2.0 / $dbu) / 2.0}]
set branches [split_root $root_net clk_core BUFx16f_ASAP7_75t_L $middle_x $middle_y]
foreach domain {fe mac} {
  set mux [$block findInst u_clk_${domain}_mux.u_out]
  lassign [inst_xy $mux] x y
  lappend branches {*}[split_root [[$mux findITerm Y] getNet] clk_$domain BUFx12f_ASAP7_75t_L [expr {$x + 3.0}] $y]
}
set branch_buffers {}
foreach net $branches {
  lappend branch_buffers [[net_driver $net] getInst]
}

# Fix the muxes and the root buffer while the tree builder runs
# It moves the driver of each clock net towards the net's sinks, which left the clk_core mux in the
# middle of the core, 60 ps of buffered wire from its pin.
set fixed [list $core_mux $root_buffer $cfg_mux $cfg_buffer $divider_flop [$block findInst u_clk_fe_mux.u_out] [$block findInst u_clk_mac_mux.u_out] \
  {*}$branch_buffers]
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# Build the trees for the functional clocks
# The tree builder works on the branch nets alone (-clk_nets), since left to itself it also built a
# tree below each clone and delayed the free registers by three BUFx12f to match. Sink clusters of 12
# within 25 um shorten the gated branch's leaf nets, which drive gates, where clusters of 16 within
# 30 um gave 70 to 85 ps of slew and clusters of 30 gave 150 ps. The characterization is held to
# 45 ps of slew, since at the library's limit the taps drove 100 to 140 um of wire with 90 to 100 ps.
# With test_mode free it balances test_clk across the four muxes, which put delay buffers into the
# clk_core root, so test_mode is held at 0 while it runs. Shift mode needs no such balance behind
# its lockup latches.
# A second non-default rule on the root nets stops repair (ODB-0445), and the dummy loads have no
# physical cell here (CTS-0118).
set_case_analysis 0 [get_ports test_mode]
configure_cts_characterization -max_slew 45
clock_tree_synthesis \
  -clk_nets [list [$cfg_tree_net getName] {*}[lmap net $branches {$net getName}]] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

unset_case_analysis [get_ports test_mode]
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Buffer the test clock and the clock ports up to their muxes
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Swap the clk_core and clk_cfg clock paths to SLVT
# At SS an SLVT stage is about 17% faster than its LVT twin (BUFx12f 24.6 against 29.5 ps at 23 fF
# and 20 ps of input slew), which takes about 60 ps off the latest clk_core register. The builder
# works in LVT, so that the tree keeps the structure that earlier releases routed, and the cells are
# swapped before the leaves are balanced. The pads and feeds added below stay RVT and LVT. The clk_fe
# and clk_mac trees stay LVT, since with SLVT the uplink FIFO's read clock found no tree net early
# enough for its lead.
set slvt_cells [list $core_mux $cfg_mux $divider_flop [$block findInst u_clk_divider.u_out] \
  [$block findInst u_clk_divider.u_next]]
foreach root [list $core_root $cfg_root] {
  lappend slvt_cells {*}[tree_cells $root]
}
puts "cts: [swap_to_slvt $slvt_cells] clock path cells swapped to SLVT"
estimate_parasitics -placement

# Measure with the functional clocks only
set_case_analysis 0 [get_ports test_mode]
refresh_timing

# Lift the early leaves of each domain into the window below its latest register
# Every leaf driver (buffer or clock gate) whose registers arrive more than 40 ps before the latest
# register of the domain gets small buffers in front of its input. Registers that share a net with
# other tree cells get a leaf buffer of their own first, so that the pads delay nothing else. Two
# measured rounds are run, since a pad's delay depends on its load.
set pad_step 25.0
set window 40.0
set pad_roots [list $core_root $fe_root $mac_root]
set lifted 0
foreach round {1 2} {
  foreach root $pad_roots {
    set pads 0
    set registers [registers_only [tree_sinks $root]]
    if {$root eq $core_root} {
      set registers [lsearch -all -inline -not -exact $registers [$divider_flop findITerm CLK]]
    }
    lassign [arrival_spread $registers] count low mean high
    set floor [expr {$high - $window}]
    set groups {}
    foreach iterm $registers {
      dict lappend groups [$iterm getNet] $iterm
    }
    set early_groups {}
    dict for {net members} $groups {
      lassign [arrival_spread $members] count low mean high
      if {$floor - $low > 1.0} {
        lappend early_groups $net $members [expr {$floor - $low}]
      }
    }
    foreach {net members delay} $early_groups {
      set driver [[net_driver $net] getInst]
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      set others [expr {[$net getITermCount] - 1 - [llength $members]}]
      if {$others > 0} {
        lassign [centroid $members] x y
        set name clk_leaf_lift_[incr lifted]
        set leaf_net [new_clock_net ${name}_net]
        set leaf [add_buffer $name BUFx4_ASAP7_75t_L $x $y $net $leaf_net]
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $leaf_net
        }
        set input [$leaf findITerm A]
        set delay [expr {$delay - $pad_step}]
      }
      incr pads [pad_pin "[$driver getName]_lift$round" $input $delay]
    }
    estimate_parasitics -placement
    lassign [arrival_spread $registers] count low mean high
    puts [format "cts: round %d, %s registers %.1f to %.1f ps after %d pads" $round [$root getName] $low $high $pads]
  }
}
refresh_timing
set core_registers [lsearch -all -inline -not -exact [registers_only [tree_sinks $core_root]] \
  [$divider_flop findITerm CLK]]
set feed_delay 30.0

# Feed the divider from the clk_core root, then pad it to the mean clk_core arrival
# Only nets driven within 30 um of the divider are taken, so that its feed never drives a long wire.
set core_mean [mean_arrival $core_registers]
set cfg_mean [mean_arrival [registers_only [tree_sinks $cfg_root]]]
set divider_clock [$divider_flop findITerm CLK]
set goal [expr {[iterm_arrival $divider_clock] - ($cfg_mean - $core_mean)}]
set core_nets {}
lassign [inst_xy $divider_flop] divider_x divider_y
foreach net [repeater_nets $core_root] {
  lassign [iterm_xy [net_driver $net]] x y
  if {abs($x - $divider_x) + abs($y - $divider_y) < 30.0} {
    lappend core_nets $net
  }
}
candidate_arrivals $core_nets
feed_group clk_core_divider [list $divider_clock] $goal $core_nets 30.0 1
buffer_at_pin clk_core_divider_sink BUFx4_ASAP7_75t_L $divider_clock
foreach round {1 2} {
  estimate_parasitics -placement
  set cfg_mean [mean_arrival [registers_only [tree_sinks $cfg_root]]]
  puts [format "cts: clk_cfg registers at %.1f ps, clk_core mean %.1f ps" $cfg_mean $core_mean]
  if {$cfg_mean - $core_mean > 10.0} {
    refeed clk_core_divider [expr {$cfg_mean - $core_mean}] $core_nets
  }
}
estimate_parasitics -placement
set cfg_mean [mean_arrival [registers_only [tree_sinks $cfg_root]]]
pad_branch clk_core_divider [expr {$core_mean - $cfg_mean}] 1
estimate_parasitics -placement

# Feed the clk_cfg_out port from the clk_cfg tree at the mean clk_cfg register arrival
# The AXI budgets count from this pin, so an early port costs the AXI inputs their hold margin. The
# output buffer is fed from the tree net that brings the pin nearest the registers' mean, then padded.
set port_buffer [net_driver [[$block findBTerm clk_cfg_out] getNet]]
set port_input [[$port_buffer getInst] findITerm A]
set cfg_mean [mean_arrival [registers_only [tree_sinks $cfg_root]]]
set port_delay [expr {[port_arrival clk_cfg_out] - [iterm_arrival $port_input]}]
set cfg_nets [lsearch -all -inline -not -exact [repeater_nets $cfg_root] [$port_buffer getNet]]
candidate_arrivals $cfg_nets
feed_group clk_cfg_out_feed [list $port_input] [expr {$cfg_mean - $port_delay}] $cfg_nets 1000.0 1
foreach round {1 2} {
  estimate_parasitics -placement
  refresh_timing
  set late [expr {[port_arrival clk_cfg_out] - $cfg_mean}]
  puts [format "cts: clk_cfg_out at %.1f ps, clk_cfg registers %.1f ps" [port_arrival clk_cfg_out] $cfg_mean]
  if {$late > 10.0} {
    refeed clk_cfg_out_feed $late $cfg_nets
  }
}
estimate_parasitics -placement
refresh_timing
pad_branch clk_cfg_out_feed [expr {$cfg_mean - [port_arrival clk_cfg_out]}] 1
estimate_parasitics -placement

# Feed each SRAM clock pin from its tree about 60 ps before the registers that feed it
# That covers the macros' 50 ps hold requirement without hold buffers. The balanced tree has few
# early nets beside the macros, so each feed takes a tree net driven within 80 um of the pin, sits
# at its driver and drives the wire, and a second buffer beside the macro drives its clock pin.
# Both are BUFx8. A free choice of net once moved a feed to the clk_core pin, and its BUFx4 gave
# 384 ps of slew over 290 um of wire, and a BUFx4 beside the pin cost 73 ps on the macro's load.
# A feed that is still late after the first move may take a net within 200 um, since the ingress
# read clocks find no net early enough within 80 um.
set sram_lead 60.0
set sram_reach 80.0
set sram_wide_reach 200.0
set sram_feed {}
set sram_leads {}
set index 0
foreach root [list $core_root $fe_root $mac_root] {
  set tree_nets([$root getName]) [repeater_nets $root]
  candidate_arrivals $tree_nets([$root getName])
}
foreach entry $sram_pins {
  lassign $entry iterm root
  set feeders [sram_feeders $iterm]
  set goal [expr {[mean_arrival $feeders] - $sram_lead}]
  lassign [iterm_xy $iterm] x y
  set near {}
  foreach net $tree_nets([$root getName]) {
    lassign $candidate_xy($net) net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) <= $sram_reach} {
      lappend near $net
    }
  }
  if {[llength $near] == 0} {
    set near $tree_nets([$root getName])
  }
  set wide {}
  foreach net $tree_nets([$root getName]) {
    lassign $candidate_xy($net) net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) <= $sram_wide_reach} {
      lappend wide $net
    }
  }
  lappend sram_feed [list $iterm $feeders clk_sram_feed_$index $goal $near $wide]
  incr index
}
foreach record $sram_feed {
  lassign $record iterm feeders feed goal near wide
  feed_group $feed [list $iterm] $goal $near $sram_reach 1 BUFx8_ASAP7_75t_L
  buffer_at_pin ${feed}_sink BUFx8_ASAP7_75t_L $iterm
}
# Move the late feeds earlier, three times, measuring all before moving any, then pad the early ones
foreach round {1 2 3} {
  estimate_parasitics -placement
  refresh_timing
  set late_pins {}
  foreach record $sram_feed {
    lassign $record iterm feeders feed goal near wide
    lappend late_pins $feed [expr {[iterm_arrival $iterm] - $goal}] [expr {$round == 1 ? $near : $wide}]
  }
  foreach {feed late near} $late_pins {
    if {$late > 10.0} {
      refeed $feed $late $near
    }
  }
}
estimate_parasitics -placement
refresh_timing
set early_pins {}
foreach record $sram_feed {
  lassign $record iterm feeders feed goal near wide
  lappend early_pins $feed [expr {$goal - [iterm_arrival $iterm]}]
}
foreach {feed early} $early_pins {
  pad_branch $feed $early
}
estimate_parasitics -placement

# Bring test_clk to every domain's registers with the clk_core arrival
# In test mode each mux passes test_clk straight into its own tree, and those trees differ by up to
# 300 ps, which capture-mode crossings and chains would pay in hold buffers. Each of the other three
# muxes gets its test input through a feed buffer of its own, padded to the clk_core registers in
# two measured rounds.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set test_net [[$core_mux findITerm B1] getNet]

# Split the three far muxes off the test_clk port net
# The port net ran from the northwest corner to the muxes in the west and east, and its wire delayed
# test_clk at the clk_core mux by about 19 ps, which put the shift-mode insertion delay over its limit.
# One buffer beside the clk_core mux now drives the feeds, so the port net stays a few microns long.
lassign [inst_xy $core_mux] x y
set test_split_net [new_clock_net clk_test_split_net]
add_buffer clk_test_split BUFx12f_ASAP7_75t_L [expr {$x - 1.0}] $y $test_net $test_split_net
foreach domain {cfg fe mac} {
  set mux [$block findInst u_clk_${domain}_mux.u_out]
  set test_input [$mux findITerm B1]
  lassign [inst_xy $mux] x y
  set feed_net [new_clock_net clk_${domain}_test_feed_net]
  add_buffer clk_${domain}_test_feed BUFx4_ASAP7_75t_L [expr {$x - 1.0}] $y $test_split_net $feed_net
  $test_input disconnect
  $test_input connect $feed_net
}

# Leave the clk_core mux and the split buffer alone on the test_clk port net
# repair_clock_nets buffered the port net while it still reached the far muxes, and one of its
# buffers stayed on the port net after the split: on release 2.1's routed block a BUFx12f 50 um south
# loaded the port's driving cell with 10.3 fF, so test_clk reached the clk_core mux 19 ps later than
# clk_core reached it, and the shift-mode insertion delay missed its limit. A repeater left there
# that reaches no sink is removed; one that still reaches sinks takes its input from the split.
set kept [list "[$core_mux getName]/B1" "clk_test_split/A"]
foreach iterm [net_loads $test_net] {
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  if {$pin in $kept} {
    continue
  }
  if {![is_repeater [[$inst getMaster] getName]]} {
    puts "cts: error: test_clk port net drives $pin, which is no repeater"
    exit 1
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [dead_net $out]} {
    puts "cts: removed $pin from the test_clk port net, since it reaches no sink"
    remove_dead_repeater $inst
  } else {
    puts "cts: moved $pin from the test_clk port net to the split buffer's output"
    $iterm disconnect
    $iterm connect $test_split_net
  }
}
set port_loads [lsort [lmap iterm [net_loads $test_net] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
puts "cts: test_clk port net drives [join $port_loads {, }]"
if {$port_loads ne [lsort $kept]} {
  puts "cts: error: the test_clk port net should drive [join [lsort $kept] {, }] alone"
  exit 1
}

# Relay the split buffer's wire to each feed
# The split buffer sits in the northwest corner beside the clk_core mux, the clk_fe mux 60 um south
# of it and the clk_mac mux 185 um away near the centre. Driven by a BUFx4 with no repeater, that wire
# put test_clk 62 and 50 ps later at the clk_fe and clk_mac registers than at the clk_core ones; with
# a repeater every 60 um the clk_mac path took five stages and came 60 ps late. The split is a
# BUFx12f and a repeater stands every 100 um or less (one, on the way to the clk_mac mux), and the
# pads then set the arrival of the early domains. The split's larger input puts test_clk about 4 ps
# later at the clk_core registers than clk_core.
foreach domain {cfg fe mac} {
  relay_feed clk_${domain}_test_feed 100.0 BUFx12f_ASAP7_75t_L
}
detailed_placement

# Pad each feed to the clk_core registers in two measured rounds
estimate_parasitics -placement
set test_target [mean_arrival $core_registers]
foreach domain {cfg fe mac} {
  set mux [$block findInst u_clk_${domain}_mux.u_out]
  set registers [registers_only [tree_sinks [[$mux findITerm Y] getNet]]]
  set late [expr {$test_target - [mean_arrival $registers]}]
  foreach round {1 2} {
    puts [format "cts: test_clk reaches the %s registers %.1f ps before the clk_core ones" $domain $late]
    pad_branch clk_${domain}_test_feed $late 1
    estimate_parasitics -placement
    set late [expr {$test_target - [mean_arrival $registers]}]
  }
}
set test_offsets {}
foreach domain {cfg fe mac} {
  set registers [registers_only [tree_sinks [[[$block findInst u_clk_${domain}_mux.u_out] findITerm Y] getNet]]]
  puts [format "cts: test_clk at the %s registers %.1f ps, at the clk_core ones %.1f ps" $domain \
    [mean_arrival $registers] [mean_arrival $core_registers]]
  lappend test_offsets clk_$domain [expr {[mean_arrival $registers] - [mean_arrival $core_registers]}]
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

# Legalize the feeds and the pads
detailed_placement
estimate_parasitics -placement
refresh_timing

# Report the arrivals at SS before repair
set tree_report $report_dir/cts_tree.rpt
set handle [open $tree_report w]
puts $handle "Clock arrivals (ps) at SS with placement parasitics, functional clocks, written by flow/cts.tcl"
puts $handle [format "%-28s %6s %8s %8s %8s %8s" group sinks earliest mean latest spread]
report_arrival_group $handle clk_core $core_registers
report_arrival_group $handle clk_cfg [registers_only [tree_sinks $cfg_root]]
report_arrival_group $handle clk_fe [registers_only [tree_sinks $fe_root]]
report_arrival_group $handle clk_mac [registers_only [tree_sinks $mac_root]]
set cfg_mean [mean_arrival [registers_only [tree_sinks $cfg_root]]]
set port_offset [expr {[port_arrival clk_cfg_out] - $cfg_mean}]
set line [format "clk_cfg_out port at %.1f ps, %+.1f ps from the mean clk_cfg register arrival" \
  [port_arrival clk_cfg_out] $port_offset]
puts $handle $line
puts "cts: $line"
if {abs($port_offset) > 20.0} {
  puts "cts: clk_cfg_out misses the clk_cfg registers by more than 20 ps"
}
foreach record $sram_feed {
  lassign $record iterm feeders
  set arrival [iterm_arrival $iterm]
  set feeder_mean [mean_arrival $feeders]
  set line [format "%-44s clock %6.1f ps, feeding registers %6.1f ps, lead %5.1f ps" \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival $feeder_mean [expr {$feeder_mean - $arrival}]]
  puts $handle $line
  puts "cts: $line"
  lappend sram_leads [expr {$feeder_mean - $arrival}]
}
puts [format "cts: divider clock pin slew %.1f ps" [iterm_slew $divider_clock]]

# Judge the tree before it is routed
# This estimate missed release 1.0's routed tree at SS by the spread and latest-arrival errors below
# (routed less estimated, run records, Clock tree). Each gate is the target less that error less 5 ps,
# and a tree that misses any of them is saved apart and never routed.
set gate_errors {clk_core {21.0 -5.4} clk_cfg {0.2 -20.6} clk_fe {-1.0 -1.6} clk_mac {15.5 -7.0}}
set domain_registers [dict create clk_core $core_registers clk_cfg [registers_only [tree_sinks $cfg_root]] \
  clk_fe [registers_only [tree_sinks $fe_root]] clk_mac [registers_only [tree_sinks $mac_root]]]
set gate_misses 0
proc gate_line {handle ok text} {
  global gate_misses
  set line "gate: [expr {$ok ? "PASS" : "FAIL"}] $text"
  puts $handle $line
  puts "cts: $line"
  if {!$ok} {
    incr gate_misses
  }
}
foreach domain {clk_core clk_cfg clk_fe clk_mac} {
  lassign [dict get $gate_errors $domain] spread_error latest_error
  lassign [arrival_spread [dict get $domain_registers $domain]] count low mean high
  set limit [expr {80.0 - $spread_error - 5.0}]
  gate_line $handle [expr {$high - $low <= $limit}] [format "%s spread %.1f ps, gate %.1f ps (80 less %.1f less 5)" \
    $domain [expr {$high - $low}] $limit $spread_error]
  if {$domain eq "clk_core"} {
    set limit [expr {350.0 - $latest_error - 5.0}]
    gate_line $handle [expr {$high <= $limit}] [format "clk_core latest %.1f ps, gate %.1f ps (350 less %.1f less 5)" \
      $high $limit $latest_error]
    set core_mean $mean
  }
  if {$domain eq "clk_cfg"} {
    gate_line $handle [expr {$high <= 420.0 && abs($mean - $core_mean) <= 40.0}] [format \
      "clk_cfg latest %.1f ps (at most 420), mean %+.1f ps from the clk_core mean (within 40)" $high [expr {$mean - $core_mean}]]
  }
}
# In shift mode test_clk drives the clk_core tree through the mux's other input, so its latest
# register should read as in functional mode; release 2.1's 18 ps more came from the port net's load.
lassign [arrival_spread $core_registers] count low mean core_latest
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
lassign [arrival_spread $core_registers] count low mean shift_latest
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
gate_line $handle [expr {$shift_latest - $core_latest <= 10.0}] [format \
  "clk_core latest in shift mode from test_clk %.1f ps, %+.1f ps from functional mode (at most 10)" \
  $shift_latest [expr {$shift_latest - $core_latest}]]
# In shift mode every register takes test_clk, so a domain's offset from the clk_core registers acts
# as skew on the paths between them, which hold buffers pay for; a pad is about 25 ps.
foreach {domain offset} $test_offsets {
  gate_line $handle [expr {abs($offset) <= 25.0}] [format \
    "%s registers in shift mode %+.1f ps from the clk_core ones, mean from test_clk (within 25)" $domain $offset]
}
gate_line $handle [expr {[tcl::mathfunc::min {*}$sram_leads] >= 0.0}] [format \
  "SRAM clock leads %.1f to %.1f ps, none after its feeding registers" [tcl::mathfunc::min {*}$sram_leads] \
  [tcl::mathfunc::max {*}$sram_leads]]
foreach domain {clk_core clk_cfg clk_fe clk_mac} {
  set worst 0.0
  foreach iterm [dict get $domain_registers $domain] {
    set worst [expr {max($worst, [iterm_slew $iterm])}]
  }
  set line [format "%s register clock pins: worst slew %.1f ps" $domain $worst]
  puts $handle $line
  puts "cts: $line"
}
close $handle
unset_case_analysis [get_ports test_mode]
if {$gate_misses > 0} {
  write_db $flow_dir/cts_tree_rejected.odb
  puts "cts: the tree misses $gate_misses gate items, saved as $flow_dir/cts_tree_rejected.odb and not routed"
  exit 1
}

# Save the tree
# Repair runs in sessions of its own (flow/repair.tcl): reading the constraints a second time
# over the untreed ones left them at -6.2 ns of setup slack, against -0.28 ns when read once.
write_db $flow_dir/cts_tree.odb
puts "cts: wrote $flow_dir/cts_tree.odb in [expr {[clock seconds] - $start_time}] s"
