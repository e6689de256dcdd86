# Hand-off views
# One corner a session (FLOW_CORNERS): with both loaded, the fast view takes the slow clock-to-output.
# The functional session extracts the wires, writes its model, and starts two sessions on the written SPEF:
# VIEWS_MODE=shift for the scan-mode model and VIEWS_MODE=axi for the AXI4-Lite arcs, which it then merges.
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set view_dir $::env(FLOW_DIR)/views
set part_dir $view_dir/parts
set corner $::env(FLOW_CORNERS)
set mode func
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
}
set_thread_count $::env(FLOW_THREADS)
file mkdir $part_dir
read_db $flow_dir/final.odb
source flow/corners.tcl

# Extract the routed wires, or read the functional session's SPEF
# The parasitics come before the constraints, as in the signoff command, because the port budgets take
# their reference register from the clock arrivals at the moment the constraints are read.
# The kit has one set of extraction rules, so each corner's SPEF holds the same wires.
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/argent_cmp_$corner.spef
}
read_spef -corner $corner $view_dir/argent_cmp_$corner.spef

# Read the mode's constraints without their input drivers
# The timing model would otherwise count the driving cell into every arc, and the chip top adds its
# own drivers, so set_driving_cell is made a no-op while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell driving_cell_of_constraints
proc set_driving_cell {args} {}
read_sdc constraints/argent_cmp_[expr {$mode eq "shift" ? "shift" : "func"}].sdc
rename set_driving_cell {}
rename driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]

# Read the parasitics again before a model is written
# Reading the constraints times the block on its wires to choose the budgets' reference registers. A model
# written after that timing gives every output arc 11 to 15 ps more at SS (5 to 7 ps at FF) than the block's
# own timing does, and a second reading of the SPEF returns it to the block's figures.
if {$mode ne "axi"} {
  read_spef -corner $corner $view_dir/argent_cmp_$corner.spef
}

# Write the scan-mode model from the functional session's parasitics
if {$mode eq "shift"} {
  write_timing_model -library_name argent_cmp_${corner}_shift -cell_name argent_cmp $part_dir/argent_cmp_${corner}_shift.lib
  puts "views: wrote $part_dir/argent_cmp_${corner}_shift.lib"
  exit
}

# Time the AXI4-Lite ports from the clk_cfg_out pin
# The model writer ties every arc to the pin where its clock is defined, and clk_cfg is defined on the
# divider inside, so it leaves the AXI ports without arcs. These arcs are taken from this session's own
# timing instead, with the derates off as in the model: an input's setup is the period, less the setup
# uncertainty, the budget and the slack, and an output's clock-to-output is the same sum. The session
# reads the written SPEF, because one that has extracted the wires itself times the forwarded clock
# about 1 ps apart from the top's reading of the same SPEF.
if {$mode eq "axi"} {
  unset_timing_derate
  set cfg_period [get_property [get_clocks clk_cfg_out] period]
  set setup_margin [expr {$cfg_period - 0.03 * $cfg_period - 800.0}]
  set axi_arcs [dict create]
  set axi_slews [dict create]
  foreach port [get_ports -filter "direction == input" s_axi_*] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      set hold [get_property $port slack_min_$edge]
      if {abs($setup) < 1e29} {
        dict set axi_arcs $name setup_rising $edge [expr {$setup_margin - $setup}]
      }
      if {abs($hold) < 1e29} {
        dict set axi_arcs $name hold_rising $edge [expr {-$hold - 8.0}]
      }
    }
  }
  foreach port [get_ports -filter "direction == output" s_axi_*] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      if {abs($setup) < 1e29} {
        dict set axi_arcs $name rising_edge $edge [expr {$setup_margin - $setup}]
      }
    }
    dict set axi_slews $name [get_property $port slew_max]
  }
  puts "views: AXI4-Lite arcs for [dict size $axi_arcs] ports"

  # Find the forwarded clock's delay from clk_core
  # clk_cfg_out toggles on rising clk_core edges, so it is modelled as a clock-to-output arc of clk_core.
  # An AXI input path starts at the clk_cfg_out edge, so its first point less the budget is that delay.
  set forward_path [find_timing_paths -from [get_ports s_axi_awvalid] -path_delay max]
  set forward_delay [expr {[get_property [lindex [get_property $forward_path points] 0] arrival] - 800.0}]
  puts "views: clk_cfg_out follows clk_core by [format %.1f $forward_delay] ps"
  set file [open $part_dir/argent_cmp_${corner}_axi.tcl w]
  puts $file [list set axi_arcs $axi_arcs]
  puts $file [list set axi_slews $axi_slews]
  puts $file [list set forward_delay $forward_delay]
  puts $file [list set forward_slew [get_property [get_ports clk_cfg_out] slew_max]]
  close $file
  puts "views: wrote $part_dir/argent_cmp_${corner}_axi.tcl"
  exit
}

# Write the functional model of this corner
write_timing_model -library_name argent_cmp_$corner -cell_name argent_cmp $part_dir/argent_cmp_${corner}_func.lib
puts "views: wrote $part_dir/argent_cmp_${corner}_func.lib"

# Start the scan-mode model and the AXI4-Lite arcs
set jobs {}
foreach part {shift axi} {
  set log $part_dir/views_${corner}_$part.log
  lappend jobs $part $log [open "| env VIEWS_MODE=$part openroad -no_init -exit flow/views.tcl > $log 2>@1" w]
}

# Wait for both sessions
foreach {part log job} $jobs {
  if {[catch {close $job} message]} {
    puts "views: \[ERROR\] the $part session failed: $message (log $log)"
    exit 1
  }
}
source $part_dir/argent_cmp_${corner}_axi.tcl

# Find one pin's group in a Liberty text
proc pin_group {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set index [expr {[string first "\{" $text $start]}]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $index]
        }
      }
    }
  }
  return {}
}

# Give the timing groups of a pin group
proc timing_groups {group} {
  set found {}
  set start 0
  while {[set start [string first "timing() \{" $group $start]] >= 0} {
    set depth 0
    for {set index [string first "\{" $group $start]} {$index < [string length $group]} {incr index} {
      switch -- [string index $group $index] {
        "\{" { incr depth }
        "\}" {
          incr depth -1
          if {$depth == 0} {
            break
          }
        }
      }
    }
    lappend found "      [string range $group $start $index]\n"
    set start $index
  }
  return $found
}

# Replace or extend the timing groups of one pin
proc edit_pin {text_name name groups {replace 0}} {
  upvar $text_name text
  lassign [pin_group $text $name] start end
  if {$start eq ""} {
    puts "views: \[ERROR\] pin $name is missing from the model"
    exit 1
  }
  set group "[string trimright [string range $text $start [expr {$end - 1}]]]\n"
  if {$replace} {
    set first [string first "      timing() \{" $group]
    if {$first >= 0} {
      set group [string range $group 0 [expr {$first - 1}]]
    }
  }
  set text [string replace $text $start [expr {$end - 1}] "$group[join $groups {}]    "]
}

# Write one scalar arc group
proc scalar_arc {related type values {slew 0.0}} {
  set group "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
  if {$type eq "rising_edge"} {
    append group "        timing_sense : non_unate;\n"
  }
  foreach edge {rise fall} {
    if {![dict exists $values $edge]} {
      continue
    }
    set value [format %.5f [dict get $values $edge]]
    if {$type eq "rising_edge"} {
      append group "        cell_$edge\(scalar\) \{\n          values(\"$value\");\n        \}\n"
      append group "        ${edge}_transition\(scalar\) \{\n          values(\"[format %.5f $slew]\");\n        \}\n"
    } else {
      append group "        ${edge}_constraint\(scalar\) \{\n          values(\"$value\");\n        \}\n"
    }
  }
  append group "      \}\n"
  return $group
}

# Read both models
set file [open $part_dir/argent_cmp_${corner}_func.lib]
set model [read $file]
close $file
set file [open $part_dir/argent_cmp_${corner}_shift.lib]
set shift_model [read $file]
close $file

# Carry the scan arcs over from the scan-mode model
# test_mode selects the mode and is held by case analysis in both, so it has no arc.
set scan_pins [list scan_en test_clk]
foreach index [lsort -integer [lmap port [get_ports scan_in*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {
  lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
set scan_arcs 0
foreach name $scan_pins {
  lassign [pin_group $shift_model $name] start end
  if {$start eq ""} {
    puts "views: \[ERROR\] pin $name is missing from the scan-mode model"
    exit 1
  }
  set groups [timing_groups [string range $shift_model $start $end]]
  incr scan_arcs [llength $groups]
  edit_pin model $name $groups
}
edit_pin model test_clk [list "      clock : true;\n"]
puts "views: $scan_arcs scan-mode arcs on [llength $scan_pins] pins"

# Add the AXI4-Lite and forwarded-clock arcs
dict for {name arcs} $axi_arcs {
  set groups {}
  dict for {type values} $arcs {
    set slew [expr {[dict exists $axi_slews $name] ? [dict get $axi_slews $name] : 0.0}]
    lappend groups [scalar_arc clk_cfg_out $type $values $slew]
  }
  edit_pin model $name $groups
}
edit_pin model clk_cfg_out [list [scalar_arc clk_core rising_edge [dict create rise $forward_delay fall $forward_delay] $forward_slew]] 1

# Mark the model's origin and estimates
set commit unknown
catch {set commit [exec git rev-parse --short HEAD]}
set note "Generated by flow/views.tcl from $flow_dir/final.odb at commit $commit, corner [string toupper $corner],\
functional constraints with the scan-mode arcs of scan_in, scan_out and scan_en against test_clk, no OCV derate.\
Arcs through the SRAMs and regfiles rest on their typical-only abstract models and are estimates."
regsub {comment\s*:\s*"[^"]*";} $model "comment : \"$note\";" model
set file [open $view_dir/argent_cmp_$corner.lib w]
puts $file "/* argent_cmp timing model, corner [string toupper $corner] */"
puts $file "/* [join [split $note \n] { }] */"
puts -nonewline $file $model
close $file
puts "views: wrote $view_dir/argent_cmp_$corner.lib and argent_cmp_$corner.spef"

# Write the abstract and the netlist once, with the slow corner
# The writer's obstructions follow the routed shapes, leave gaps on M1 to M7 that a top route could
# enter, and repeat the M8 straps over the supply pins. One obstruction over the whole block on each
# signal layer replaces them, and M8 keeps only the straps, as pins.
if {$corner eq "ss"} {
  write_abstract_lef $part_dir/argent_cmp_shapes.lef
  set file [open $part_dir/argent_cmp_shapes.lef]
  set abstract [read $file]
  close $file
  regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $abstract -> width height
  set start [string first "  OBS\n" $abstract]
  set end [string first "END argent_cmp" $abstract]
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
  }
  append obstruction "  END\n"
  set abstract [string replace $abstract $start [expr {$end - 1}] $obstruction]
  set file [open $view_dir/argent_cmp.lef w]
  puts $file "# argent_cmp abstract, generated by flow/views.tcl from $flow_dir/final.odb at commit $commit"
  puts -nonewline $file $abstract
  close $file

  # Write the netlist under a line that names its generator
  write_verilog $part_dir/argent_cmp.v
  set file [open $part_dir/argent_cmp.v]
  set netlist [read $file]
  close $file
  set file [open $view_dir/argent_cmp.v w]
  puts $file "// argent_cmp final netlist, generated by flow/views.tcl from $flow_dir/final.odb at commit $commit"
  puts -nonewline $file $netlist
  close $file
  puts "views: wrote $view_dir/argent_cmp.lef and argent_cmp.v"
}
