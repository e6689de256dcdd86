# Floorplan
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count 8

# Read the kit, the macros and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
source flow/libs.tcl
read_verilog $flow_dir/synth.v
link_design argent_cmp
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold the revision ties and the bits they drive
# Tie fan-out repair would replace each tie with one beside its load and leave no pair for a later
# revision to switch between, so the 32 cells and the 16 bit nets are dont_touch from here to the end.
set revision_cells 0
foreach inst [$block getInsts] {
  if {[regexp {g_revision\\?\[[0-9]+\\?\]\.u_(high|low)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_cells
  }
}
puts "floorplan: $revision_cells revision ties held"
if {$revision_cells != 32} {
  error "floorplan: $revision_cells revision ties found, 32 expected"
}

# Swap functional flops for scan flops
source flow/scan_replace.tcl

# Sum cell and macro area after scan replacement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the outline frozen with the RTL
# The die of 235.494 x 168.210 um was sized for the frozen netlist at 53% and 1.4:1. Netlist changes
# since then move the starting utilization, which scripts/check_area.tcl holds to 53% +- 0.5, and
# leave the outline that the chip top has planned with.
set margin 2.16
set row_height 0.27
set site_width 0.054
set die_width 235.494
set die_height 168.210
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "floorplan: cells %.1f um2 (scan flops included), macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Snap a macro's lower left corner to the site grid in x and to the M4 pin tracks in y
# Every macro pin is 0.012 um above a multiple of 0.048 um in the macro, as the M4 tracks are in the die.
proc place_on_grid {inst x y orientation} {
  global core_left site_width
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

proc macros_of {master} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# Stack the ingress regfiles flush with the west edge, 2 um apart and centred, pins to the east
# Their pitch of 30 um is a multiple of the M4 pitch, so each one lands on track.
set regfile_height 28.0
set column_height [expr {4 * $regfile_height + 3 * 2.0}]
set y [expr {$core_bottom + ($core_height - $column_height) / 2.0}]
set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
foreach inst [macros_of fakeregfile_64x64] {
  place_on_grid $inst $core_left $y MY
  set y [expr {$y + $regfile_height + 2.0}]
}

# Line the banks up flush with the south edge from the east, a 12 um channel at each west pin face
set bank_width 16.72
set bank_height 84.0
set channel 12.0
set x [expr {$core_right - $bank_width}]
foreach inst [lreverse [macros_of fakeram_256x128]] {
  place_on_grid $inst $x $core_bottom R0
  set x [expr {$x - $bank_width - $channel}]
}
set bank_row_left [expr {$x + $bank_width}]

# Put the grant table flush south, midway between the regfile column and the bank row
set column_right [expr {$core_left + 8.36}]
set grant_width 16.72
set x [expr {($column_right + $bank_row_left - $grant_width) / 2.0}]
place_on_grid [lindex [macros_of fakeram_256x64] 0] $x $core_bottom R0

# Put the uplink regfile on the east edge above the banks, clear of both halos
set x [expr {$core_right - 8.36}]
set y [expr {$core_bottom + $bank_height + 2.0 * 2.0}]
place_on_grid [lindex [macros_of fakeregfile_128x64] 0] $x $y R0

# Block placement in a 2 um halo around every macro
set halo [expr {round(2.0 * $dbu)}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    puts "floorplan: [$inst getName] [[$inst getMaster] getName] at\
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]"
  }
}

# Insert taps and end caps, with the rows cut in the halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Place the clock and test pins by hand
# clk_core and test_clk enter at the northwest corner beside the test mux. The test pins are spread
# evenly along the south edge, each chain's input beside its output.
proc place_pin_at {name layer x y} {
  set track_offset 0.012
  set x [expr {$track_offset + round(($x - $track_offset) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.192} \
    -force_to_die_boundary
}
place_pin_at clk_core M5 4.0 $die_height
place_pin_at test_clk M5 5.0 $die_height
set test_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 8} {
    lappend test_pins test_mode scan_en
  }
  lappend test_pins scan_in\[$chain\] scan_out\[$chain\]
}
set pitch [expr {$die_width / ([llength $test_pins] + 1)}]
set x $pitch
foreach name $test_pins {
  place_pin_at $name M5 $x 0.0
  set x [expr {$x + $pitch}]
}

# Place the interface pins by side
source flow/pins.tcl

# Report and save
report_design_area
write_db $flow_dir/floorplan.odb
puts "floorplan: wrote $flow_dir/floorplan.odb"
