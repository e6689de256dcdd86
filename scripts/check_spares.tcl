# Spare cells and revision pairs

set check_name check_spares
set check_odb build/flow/final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set check_odb $::env(CHECK_ODB)
}
set place_def build/flow/place.def
if {[info exists ::env(SPARE_PLACE_DEF)]} {
  set place_def $::env(SPARE_PLACE_DEF)
}
set net_list_file ""
if {[info exists ::env(SPARE_NET_LIST)]} {
  set net_list_file $::env(SPARE_NET_LIST)
}
set revision_text 0x0201
if {[info exists ::env(SPARE_REVISION)] && $::env(SPARE_REVISION) ne ""} {
  set revision_text $::env(SPARE_REVISION)
}
set checks_dir build/checks
if {[info exists ::env(CHECKS_DIR)]} {
  set checks_dir $::env(CHECKS_DIR)
}
file mkdir $checks_dir
set report_file $checks_dir/spares.rpt
set report [open $report_file w]
puts $report "Spare cells and revision pairs of $check_odb against $place_def, written by scripts/check_spares.tcl"
puts $report "Database $check_odb, no netlist (the database's own connections), no parasitics"
puts $report "Net list of the change: [expr {$net_list_file eq "" ? "none, so every spare must sit on its tie" : $net_list_file}]"

set distance_limit 25.0
set area_limit 2.0
set pair_limit 2.0
set cell_masters {
  inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R buf0 BUFx2_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R aoi0 AOI22x1_ASAP7_75t_R
  oai0 OAI22x1_ASAP7_75t_R xor0 XOR2x1_ASAP7_75t_R and0 AND2x2_ASAP7_75t_R or0 OR2x2_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R
}
set revision_masters {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R}
set revision_pins {high H low L}
set domain_muxes {u_clk_core_mux.u_out clk_core u_clk_cfg_mux.u_out clk_cfg u_clk_fe_mux.u_out clk_fe u_clk_mac_mux.u_out clk_mac}

# Report lines and failed items
# A failed item prints its first ten lines, and the count of the rest at the end.
set fail_counts [dict create]
proc note {line} {
  global check_name report
  puts "$check_name: $line"
  puts $report $line
}
proc detail {line} {
  global report
  puts $report $line
}
proc miss {item text} {
  global fail_counts report check_name
  dict incr fail_counts $item
  puts $report "FAIL $item: $text"
  if {[dict get $fail_counts $item] <= 10} {
    puts "$check_name: FAIL $item: $text"
  }
}
proc finish {} {
  global fail_counts report check_name report_file
  set total 0
  dict for {item count} $fail_counts {
    incr total $count
    if {$count > 10} {
      puts "$check_name: FAIL $item: [expr {$count - 10}] more, listed in $report_file"
    }
  }
  if {$total} {
    set line "FAIL $total items in [dict size $fail_counts] checks: [join [dict keys $fail_counts] {, }]"
  } else {
    set line "PASS every spare cell and revision pair"
  }
  puts $report $line
  close $report
  puts "$check_name: $line (report $report_file)"
  exit [expr {$total > 0}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Check the inputs
foreach file [concat [list $check_odb $place_def] [expr {$net_list_file eq "" ? {} : [list $net_list_file]}]] {
  if {![file exists $file]} {
    miss input "$file does not exist"
    finish
  }
}
if {![regexp {^(0[xX][0-9a-fA-F]{1,4}|0|[1-9][0-9]*)$} $revision_text] || $revision_text > 0xFFFF} {
  miss input "SPARE_REVISION '$revision_text' is not a 16-bit value"
  finish
}
set expected_revision [expr {$revision_text + 0}]

# Read the net list of the change
# A pin listed as '-' is open: on no net, or on a net with no other pin. Names are compared without
# the database's escapes, so u_csr.g_revision[0].u_high matches u_csr.g_revision\[0\].u_high.
set listed_spares [dict create]
set listed_ties [dict create]
set net_records {}
if {$net_list_file ne ""} {
  note "reading $net_list_file"
  set handle [open $net_list_file]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {![llength $fields]} {
      continue
    }
    set where "$net_list_file line $line_number"
    lassign $fields kind name
    if {$kind in {spare tie} && [llength $fields] >= 3} {
      set pins [dict create]
      foreach field [lrange $fields 2 end] {
        if {![regexp {^([A-Za-z][A-Za-z0-9_]*)=(\S+)$} $field -> pin net] || [dict exists $pins $pin]} {
          miss net_list "unread or repeated pin '$field' in $where"
          continue
        }
        dict set pins $pin [plain $net]
      }
      set table [expr {$kind eq "spare" ? "listed_spares" : "listed_ties"}]
      if {[dict exists [set $table] [plain $name]]} {
        miss net_list "[plain $name] is listed twice, again in $where"
      } elseif {$kind eq "tie" && [dict size $pins] != 1} {
        miss net_list "a tie record names one pin, not [dict size $pins], in $where"
      } else {
        dict set $table [plain $name] $pins
      }
    } elseif {$kind eq "net" && [llength $fields] == 3 && [lindex $fields 2] eq "new"} {
      lappend net_records [list [plain $name] new {} {}]
    } elseif {$kind eq "net" && [llength $fields] == 4 && [lindex $fields 2] in {gains loses}
              && [regexp {^(.+)/([^/]+)$} [plain [lindex $fields 3]] -> inst_name pin]} {
      lappend net_records [list [plain $name] [lindex $fields 2] $inst_name $pin]
    } else {
      miss net_list "unread record in $where: [string trim $line]"
    }
  }
  close $handle
  if {![dict size $listed_spares] && ![dict size $listed_ties] && ![llength $net_records]} {
    miss net_list "$net_list_file holds no record"
    finish
  }
  note "[dict size $listed_spares] spare cells, [dict size $listed_ties] revision ties and [llength $net_records] net records listed"
}

# Read the spare and revision cells of place.def
# DEF writes the FIRM status as FIXED.
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
set def_cells [dict create]
set def_units ""
set declared ""
set statements 0
set section ""
set statement ""
note "reading $place_def"
set handle [open $place_def]
while {[gets $handle line] >= 0} {
  if {$section eq ""} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> def_units
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      set section components
    }
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set section end
    break
  }
  append statement " " $line
  if {![regexp {;\s*$} $line]} {
    continue
  }
  incr statements
  set text [string trim $statement]
  set statement ""
  if {![regexp {^-\s+(\S+)\s+(\S+)} $text -> name master]} {
    miss input "unread component in $place_def: $text"
    continue
  }
  set name [plain $name]
  if {![regexp {^(spare_|u_csr\.g_revision\[)} $name]} {
    continue
  }
  if {![regexp {\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $text -> status x y orient]
      || ![dict exists $def_orients $orient]} {
    miss input "unread placement in $place_def: $text"
    continue
  }
  dict set def_cells $name [list $master $x $y [dict get $def_orients $orient]]
}
close $handle
if {$section ne "end" || $def_units eq "" || $declared != $statements} {
  miss input "$place_def has no complete COMPONENTS section with units ($statements of $declared components read)"
  finish
}
note "[dict size $def_cells] spare and revision cells in $place_def"

# Read the database
note "reading $check_odb"
read_db $check_odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  miss input "$check_odb holds no block"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set def_scale [expr {double($dbu) / $def_units}]

# Sort the cells by cluster and revision bit
set spare_insts [dict create]
set revision_insts [dict create]
set clusters {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^spare_(\d+)_([a-z]+\d*)$} $name -> cluster cell] && [dict exists $cell_masters $cell]} {
    dict set spare_insts $cluster $cell $inst
    lappend clusters $cluster
  } elseif {[regexp {^u_csr\.g_revision\[(\d+)\]\.u_(high|low)$} $name -> bit side] && $bit < 16} {
    dict set revision_insts $bit $side $inst
  } elseif {[regexp {^(spare_|u_csr\.g_revision\[)} $name]} {
    miss unknown "$name ([[$inst getMaster] getName]) is not a spare or revision cell of a known kind"
  }
}
dict for {name entry} $def_cells {
  if {[regexp {^spare_(\d+)_} $name -> cluster]} {
    lappend clusters $cluster
  }
}
set clusters [lsort -integer -unique $clusters]
note "[llength $clusters] spare clusters, [dict size $revision_insts] revision bits in the database"

# Check each cell's presence, master, place and status against place.def
set expected {}
foreach cluster $clusters {
  dict for {cell master} $cell_masters {
    lappend expected spare_${cluster}_$cell $master [expr {[dict exists $spare_insts $cluster $cell] ?
      [dict get $spare_insts $cluster $cell] : "NULL"}]
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict for {side master} $revision_masters {
    lappend expected "u_csr.g_revision\[$bit\].u_$side" $master [expr {[dict exists $revision_insts $bit $side] ?
      [dict get $revision_insts $bit $side] : "NULL"}]
  }
}
set checked 0
foreach {name master inst} $expected {
  if {$inst eq "NULL"} {
    miss missing "$name is not in $check_odb"
    continue
  }
  incr checked
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    miss resized "$name is a $now, not a $master"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    miss not_firm "$name is [$inst getPlacementStatus]"
  }
  if {![dict exists $def_cells $name]} {
    miss moved "$name is not in $place_def"
    continue
  }
  lassign [dict get $def_cells $name] def_master def_x def_y def_orient
  if {$def_master ne $master} {
    miss resized "$name is a $def_master in $place_def, not a $master"
  }
  lassign [$inst getLocation] x y
  set def_x [expr {round($def_x * $def_scale)}]
  set def_y [expr {round($def_y * $def_scale)}]
  if {$x != $def_x || $y != $def_y || [$inst getOrient] ne $def_orient} {
    miss moved [format "%s stands at (%.3f %.3f) %s, in place.def at (%.3f %.3f) %s" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
      [expr {double($def_x) / $dbu}] [expr {double($def_y) / $dbu}] $def_orient]
  }
}
dict for {name entry} $def_cells {
  if {![regexp {^spare_(\d+)_([a-z]+\d*)$} $name -> cluster cell] || ![dict exists $cell_masters $cell]} {
    if {![regexp {^u_csr\.g_revision\[([0-9]|1[0-5])\]\.u_(high|low)$} $name]} {
      miss unknown "$name in $place_def is not a spare or revision cell of a known kind"
    }
  }
}
note "$checked of [expr {[llength $expected] / 3}] expected cells found and compared with place.def"

# Net and pin lookups
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net except} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $except} {
      lappend loads "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}

# Name the net on a pin, or say that the pin is open
proc pin_text {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "no net"
  }
  if {![llength [loads_of $net $iterm]]} {
    return "[plain [$net getName]] (no other pin)"
  }
  return [plain [$net getName]]
}

# Find an instance or net by its name as the net list writes it
proc find_named {kind name} {
  global block
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

# Compare every signal pin of a listed cell with the net list
# Returns the pins that sit, as listed, on the given tie net.
proc compare_pins {item name inst pins tie_net} {
  set on_tie {}
  set seen {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    lappend seen $pin
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
    set open [expr {$net eq "NULL" || ![llength [loads_of $net $iterm]]}]
    if {![dict exists $pins $pin]} {
      miss $item "$name/$pin is on [pin_text $iterm], and the net list gives no net for it"
      continue
    }
    set listed [dict get $pins $pin]
    if {$listed ne $now && !($listed eq "-" && $open)} {
      miss $item "$name/$pin is on [pin_text $iterm], listed on $listed"
    } elseif {$net ne "NULL" && $net eq $tie_net} {
      lappend on_tie $iterm
    }
  }
  foreach pin [dict keys $pins] {
    if {$pin ni $seen} {
      miss net_list "$name has no signal pin $pin"
    }
  }
  return $on_tie
}

# Trace a clock net back through buffers, inverters and clock gates to its domain's mux
proc clock_domain {net} {
  global domain_muxes
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    if {[dict exists $domain_muxes $name]} {
      return [dict get $domain_muxes $name]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $inst CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [pin_net $inst A]
    } else {
      return none
    }
  }
  return none
}

# Tell whether a net carries scan_en, through buffers and an even number of inverters
proc on_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [pin_net $inst A]
  }
  return 0
}

# Walk every scan chain back from its scan output to its scan input
set chain_of [dict create]
set chains 0
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  incr chains
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set steps 0
  set broken ""
  while {$broken eq ""} {
    if {$net eq "NULL" || [incr steps] > 100000} {
      set broken "it is open"
      break
    }
    if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set broken "net [plain [$net getName]] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [pin_net $inst SI]
    } elseif {[string match DLL* $master]} {
      set net [pin_net $inst D]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [pin_net $inst A]
    } else {
      set broken "[plain [$inst getName]] ($master) drives it"
    }
  }
  if {$broken ne ""} {
    miss flop_chain "chain $chain cannot be traced from scan_out\[$chain\]: $broken"
    continue
  }
  foreach flop $flops {
    dict set chain_of $flop $chain
  }
}
if {!$chains} {
  miss flop_chain "$check_odb has no scan_out port"
}
note "$chains scan chains traced, [dict size $chain_of] flops in them"

# Check each cluster's connections and dont_touch
set flop_rows {}
set cluster_rows {}
set full_clusters {}
set used_clusters {}
set listed_seen [dict create]
set spare_area 0.0
set type_counts [dict create]
foreach cluster $clusters {
  set cells [expr {[dict exists $spare_insts $cluster] ? [dict get $spare_insts $cluster] : {}}]
  dict for {cell inst} $cells {
    dict incr type_counts $cell
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set low_name spare_${cluster}_low
  set low [$block findNet $low_name]
  if {$low eq "NULL"} {
    miss tie_net "$low_name is not in $check_odb"
  } elseif {![$low isDoNotTouch]} {
    miss dont_touch "net $low_name has no dont_touch"
  }

  # Tie, gates and flops
  # A cell that the net list names is held to its record instead of its tie.
  set tie_pins {}
  set domains {}
  dict for {cell inst} $cells {
    set name spare_${cluster}_$cell
    set flop [string match flop* $cell]
    if {$flop && [$inst isDoNotTouch]} {
      miss flop_dont_touch "$name has dont_touch"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
      miss dont_touch "$name has no dont_touch"
    }
    set listed [dict exists $listed_spares $name]
    if {$listed} {
      dict set listed_seen $name 1
      if {$cluster ni $used_clusters} {
        lappend used_clusters $cluster
      }
      lappend tie_pins {*}[compare_pins listed_pin $name $inst [dict get $listed_spares $name] $low]
      if {!$flop} {
        continue
      }
    } elseif {$cell eq "tie"} {
      set net [pin_net $inst L]
      if {$net eq "NULL" || $net ne $low} {
        miss tie_net "$name/L is on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}], not $low_name"
      } else {
        lappend tie_pins [$inst findITerm L]
      }
      continue
    }
    if {$flop} {
      set data_net [pin_net $inst D]
      if {!$listed && ($data_net eq "NULL" || $data_net ne $low)} {
        miss flop_data "$name/D is not on $low_name"
      } elseif {!$listed} {
        lappend tie_pins [$inst findITerm D]
      }
      set clock_net [pin_net $inst CLK]
      set domain [expr {$clock_net eq "NULL" ? "none" : [clock_domain $clock_net]}]
      if {$domain eq "none"} {
        miss flop_clock "$name/CLK reaches no clock mux of a functional domain"
      }
      lappend domains $domain
      if {![on_scan_enable [pin_net $inst SE]]} {
        miss flop_scan_enable "$name/SE is not on scan_en"
      }
      set chain [expr {[dict exists $chain_of $inst] ? [dict get $chain_of $inst] : "none"}]
      if {$chain eq "none"} {
        miss flop_chain "$name is in no scan chain"
      }

      # Hold an unlisted flop's output to its one scan successor
      if {$net_list_file ne "" && !$listed} {
        set output [$inst findITerm QN]
        set loads {}
        set scan_load 0
        if {[$output getNet] ne "NULL"} {
          foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} {
              continue
            }
            set load "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
            lappend loads "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            set scan_load [regexp {^(SDFH\S*/SI|DLL\S*/D|(BUF|HB)\S*/A)$} $load]
          }
          foreach bterm [[$output getNet] getBTerms] {
            lappend loads [$bterm getName]
            set scan_load [string match scan_out* [$bterm getName]]
          }
        }
        if {[llength $loads] != 1 || !$scan_load} {
          miss flop_output "$name/QN drives [llength $loads] pins ([join [lrange $loads 0 2] {, }]), not one scan successor"
        }
      }
      lappend flop_rows [list $name $domain $chain]
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || $net ne $low} {
          miss gate_input "$pin is on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}], not $low_name"
        } else {
          lappend tie_pins $iterm
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [loads_of $net $iterm]]} {
        miss gate_output "$pin drives [plain [$net getName]] ([join [lrange [loads_of $net $iterm] 0 2] {, }])"
      }
    }
  }

  # Nothing else on the tie net
  if {$low ne "NULL"} {
    foreach iterm [$low getITerms] {
      if {$iterm ni $tie_pins} {
        miss tie_net "$low_name also reaches [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$low getBTerms] {
      miss tie_net "$low_name also reaches port [$bterm getName]"
    }
  }

  # Centre of a full cluster
  if {[dict size $cells] == [dict size $cell_masters] && $cluster ni $used_clusters} {
    set sum_x 0.0
    set sum_y 0.0
    dict for {cell inst} $cells {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set centre_x [expr {$sum_x / [dict size $cells] / $dbu}]
    set centre_y [expr {$sum_y / [dict size $cells] / $dbu}]
    lappend full_clusters $centre_x $centre_y
    lappend cluster_rows [format "%-8d %9.2f %9.2f  %s" $cluster $centre_x $centre_y [join [lsort -unique $domains] {, }]]
  } elseif {$cluster in $used_clusters} {
    lappend cluster_rows [format "%-8d %9s %9s  %s" $cluster used - [join [lsort -unique $domains] {, }]]
  } else {
    lappend cluster_rows [format "%-8d %9s %9s  %s" $cluster incomplete - [join [lsort -unique $domains] {, }]]
  }
}
set full_count [expr {[llength $full_clusters] / 2}]
note "$full_count full clusters of [llength $clusters], each with its centre and flop domains in $report_file"
if {$net_list_file ne ""} {
  note "clusters used by the change: [expr {[llength $used_clusters] ? [join [lsort -integer $used_clusters] {, }] : "none"}]; the others stay full unless a cell is missing"
}
dict for {name pins} $listed_spares {
  if {![dict exists $listed_seen $name]
      && !([regexp {^spare_(\d+)_([a-z]+\d*)$} $name -> cluster cell] && [dict exists $cell_masters $cell] && $cluster in $clusters)} {
    miss net_list "$name is listed but is no spare cell of $check_odb"
  }
}
detail ""
detail [format "%-8s %9s %9s  %s" cluster x_um y_um "flop domains"]
foreach row $cluster_rows {
  detail $row
}

# Count the cells by type and the flops by domain and chain
set counts {}
dict for {cell master} $cell_masters {
  lappend counts "$cell [expr {[dict exists $type_counts $cell] ? [dict get $type_counts $cell] : 0}]"
}
note "cells by type: [join $counts {, }]"
set domain_counts [dict create]
set chain_counts [dict create]
foreach row $flop_rows {
  dict incr domain_counts [lindex $row 1]
  dict incr chain_counts [lindex $row 2]
}
note "spare flops by domain: [join [lmap {domain count} [lsort -stride 2 -index 0 $domain_counts] {format "%s %d" $domain $count}] {, }]"
note "spare flops by scan chain: [join [lmap {chain count} [lsort -stride 2 -index 0 -dictionary $chain_counts] {format "%s %d" $chain $count}] {, }]"
detail ""
detail [format "%-20s %-10s %s" flop domain chain]
foreach row [lsort -dictionary -index 0 $flop_rows] {
  detail [format "%-20s %-10s %s" {*}$row]
}

# Merge the rows into the standard-cell area
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
}
set bands {}
foreach span [lsort -integer -index 0 [dict keys $spans]] {
  set merged {}
  foreach interval [lsort -integer -index 0 [dict get $spans $span]] {
    lassign $interval x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  if {[llength $bands] && [lindex $span 0] < [lindex $bands end 1]} {
    miss input "rows at y [lindex $span 0] overlap the rows below them"
    finish
  }
  lappend bands [list {*}$span $merged]
}
set row_area 0.0
foreach band $bands {
  lassign $band y0 y1 merged
  foreach interval $merged {
    set row_area [expr {$row_area + ([lindex $interval 1] - [lindex $interval 0]) * double($y1 - $y0) / ($dbu * $dbu)}]
  }
}
if {$row_area <= 0.0} {
  miss input "$check_odb has no rows"
  finish
}

# Find the point of the rows farthest from a full cluster
# The rows are sampled on a 1 um grid and at each row segment's corners, in um.
proc farthest_point {bands centres dbu} {
  set worst -1.0
  set worst_point {}
  foreach band $bands {
    lassign $band y0 y1 merged
    set ys [list [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
    for {set y [expr {int(ceil(double($y0) / $dbu))}]} {$y * $dbu < $y1} {incr y} {
      lappend ys [expr {double($y)}]
    }
    foreach interval $merged {
      set x0 [expr {double([lindex $interval 0]) / $dbu}]
      set x1 [expr {double([lindex $interval 1]) / $dbu}]
      set xs [list $x0 $x1]
      for {set x [expr {int(ceil($x0))}]} {$x <= $x1} {incr x} {
        lappend xs [expr {double($x)}]
      }
      foreach y $ys {
        set on_grid [expr {$y == floor($y)}]
        foreach x $xs {
          if {!$on_grid && $x != $x0 && $x != $x1} {
            continue
          }
          set nearest 1e9
          foreach {cx cy} $centres {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $nearest} {
              set nearest $distance
            }
          }
          if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
          }
        }
      }
    }
  }
  return [list $worst {*}$worst_point]
}
# A change that uses spares empties their clusters, so with a net list the distance is reported only.
if {$full_count} {
  lassign [farthest_point $bands $full_clusters $dbu] farthest far_x far_y
  set distance_text [format "%.2f um at (%.2f %.2f), limit %.0f um" $farthest $far_x $far_y $distance_limit]
  if {$net_list_file ne ""} {
    append distance_text ", reported without a verdict since the change uses spare cells"
  }
  note "largest Manhattan distance from the standard-cell area to a full cluster: $distance_text"
  if {$farthest > $distance_limit && $net_list_file eq ""} {
    miss distance "the standard-cell area at ([format "%.2f %.2f" $far_x $far_y]) is [format %.2f $farthest] um from the nearest full cluster, over $distance_limit um"
  }
} elseif {$net_list_file ne ""} {
  note "no cluster stays full, reported without a verdict since the change uses spare cells"
} else {
  miss distance "no full cluster"
}

# Spare area against the standard-cell area
set share [expr {100.0 * $spare_area / $row_area}]
note [format "spare cells and their ties: %.2f um2, %.3f%% of %.1f um2 of rows, limit %.0f%%" $spare_area $share $row_area $area_limit]
if {$share > $area_limit} {
  miss area [format "spares take %.3f%% of the standard-cell area, over %.0f%%" $share $area_limit]
}

# Check the revision pairs and read the value
set value 0
set value_known 1
note [format "%-4s %-34s %-34s %-6s %s" bit driver partner value distance_um]
for {set bit 0} {$bit < 16} {incr bit} {
  if {![dict exists $revision_insts $bit high] || ![dict exists $revision_insts $bit low]} {
    note [format "%-4d %s" $bit "a cell is missing"]
    set value_known 0
    continue
  }
  set driving {}
  set centres {}
  foreach side {high low} {
    set inst [dict get $revision_insts $bit $side]
    set name [plain [$inst getName]]
    if {![$inst isDoNotTouch]} {
      miss pair_dont_touch "$name has no dont_touch"
    }
    set output [$inst findITerm [dict get $revision_pins $side]]
    set net [pin_net $inst [dict get $revision_pins $side]]
    if {$net ne "NULL" && [llength [loads_of $net $output]]} {
      lappend driving $side $net
    }
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  lassign $centres high_x high_y low_x low_y
  set distance [expr {abs($high_x - $low_x) + abs($high_y - $low_y)}]
  if {$distance > $pair_limit && $net_list_file ne ""} {
    note [format "bit %d: its tie cells are %.2f um apart, over %.0f um, reported without a verdict with a net list" $bit $distance $pair_limit]
  } elseif {$distance > $pair_limit} {
    miss pair_distance [format "bit %d: its tie cells are %.2f um apart, over %.0f um" $bit $distance $pair_limit]
  }
  if {[llength $driving] != 2} {
    miss pair_driver "bit $bit: [expr {[llength $driving] / 2}] of its tie cells drive a net with loads, not one"
    set value_known 0
    note [format "%-4d %-34s %-34s %-6s %.2f" $bit - - - $distance]
    continue
  }
  lassign $driving side net
  if {![$net isDoNotTouch]} {
    miss pair_dont_touch "bit $bit: net [plain [$net getName]] has no dont_touch"
  }
  set partner [expr {$side eq "high" ? "low" : "high"}]
  set value [expr {$value | (($side eq "high") << $bit)}]
  note [format "%-4d %-34s %-34s %-6d %.2f" $bit [plain [[dict get $revision_insts $bit $side] getName]] \
    [plain [[dict get $revision_insts $bit $partner] getName]] [expr {$side eq "high"}] $distance]
}
if {$value_known} {
  note [format "revision value read from the tie cells: 0x%04X, expected 0x%04X" $value $expected_revision]
  if {$value != $expected_revision} {
    miss revision [format "the tie cells give 0x%04X, not the expected 0x%04X" $value $expected_revision]
  }
} else {
  note "revision value read from the tie cells: unknown, since a bit has no single driver"
  miss revision [format "the value cannot be read, so it cannot be the expected 0x%04X" $expected_revision]
}

# Compare the listed revision ties with the net list
dict for {name pins} $listed_ties {
  if {![regexp {^u_csr\.g_revision\[(\d+)\]\.u_(high|low)$} $name -> bit side] || $bit > 15} {
    miss net_list "$name is listed as a tie but is no revision cell"
  } elseif {[dict exists $revision_insts $bit $side]} {
    compare_pins revision_tie $name [dict get $revision_insts $bit $side] $pins NULL
  }
}

# Compare the net records with the database
foreach record $net_records {
  lassign $record net_name kind inst_name pin
  if {$kind eq "new"} {
    if {[find_named Net $net_name] eq "NULL"} {
      miss net_record "the new net $net_name is not in $check_odb"
    }
    continue
  }
  set inst [find_named Inst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  if {$iterm eq "NULL"} {
    miss net_record "$inst_name/$pin, which $net_name $kind in the net list, is not in $check_odb"
    continue
  }
  set on [expr {[$iterm getNet] ne "NULL" && [plain [[$iterm getNet] getName]] eq $net_name}]
  if {$kind eq "gains" && !$on} {
    miss net_record "$net_name gains $inst_name/$pin in the net list, but the pin is on [pin_text $iterm]"
  } elseif {$kind eq "loses" && $on} {
    miss net_record "$net_name loses $inst_name/$pin in the net list, but the pin is still on it"
  }
}
if {$net_list_file ne ""} {
  note "[dict size $listed_spares] listed spare cells, [dict size $listed_ties] listed revision ties and [llength $net_records] net records compared with $check_odb"
}

# Clock power of the spare flops at TT
# Their D is tied, so the flops' own power is that of their clock pins and leakage. The tree that drives
# them is left out. Before the tree is built their clock pins see the slew of an unbuffered net, and the
# figure is far too high.
set spare_flops [lmap row $flop_rows {lindex $row 0}]
if {[info exists ::env(CHECK_SPARE_POWER)] && !$::env(CHECK_SPARE_POWER)} {
  note "clock power of the spare flops not computed, since CHECK_SPARE_POWER is 0"
} elseif {[llength $spare_flops]} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set flavours [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> suffix]} {
      dict set flavours $suffix 1
    }
  }
  if {[dict exists $flavours SL] && [[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  set power_status [catch {
    foreach {suffix vt} {R RVT L LVT SL SLVT} {
      if {[dict exists $flavours $suffix]} {
        foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
            SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
          read_liberty $lib_dir/asap7sc7p5t_$group
        }
      }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
      read_liberty $lib_dir/$macro.lib
    }
    set ::clock_tree_built 1
    read_sdc constraints/argent_cmp_func.sdc
    set scene [sta::cmd_scene]
    set power 0.0
    set slew 0.0
    foreach name $spare_flops {
      set power [expr {$power + [lindex [sta::instance_power [get_cells $name] $scene] 3]}]
      set slew [expr {max($slew, [get_property [get_pins $name/CLK] slew_max_rise])}]
    }
  } power_error]
  if {$power_status} {
    miss power "the clock power of the spare flops could not be read: $power_error"
  } else {
    note [format "clock power of the %d spare flops at TT in functional mode, the flops alone without wire parasitics: %.2f uW at clock-pin slews up to %.0f ps" \
      [llength $spare_flops] [expr {$power * 1e6}] $slew]
  }
}

finish
