# Trial metal-only change and its net list

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Find revision bit 1 and the tie that drives it
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_csr\.g_revision\\?\[1\\?\]\.u_(high|low)$} [$inst getName] -> side]} {
    dict set cells $side $inst
  }
}
if {[dict size $cells] != 2} {
  error "make_bad: bit 1 has [dict size $cells] revision cells"
}
set low [dict get $cells low]
set high [dict get $cells high]
set low_pin [$low findITerm L]
set high_pin [$high findITerm H]
set bit_net [$low_pin getNet]
if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
  error "make_bad: bit 1 is not driven by its TIELO, so the copy is not at 0x0201"
}
set open_net [$high_pin getNet]

# Take the spare cluster nearest to the pair
lassign [$low getLocation] pair_x pair_y
set best ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pair_x) + abs($y - $pair_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
}
set nand [$block findInst spare_${best}_nand0]
set inverter [$block findInst spare_${best}_inv0]
set flop [$block findInst spare_${best}_flop0]
set tie_net [$block findNet spare_${best}_low]
set tap [[$block findBTerm s_axi_rready] getNet]

# Lift dont_touch where pins move
foreach object [list $nand $inverter $tie_net $low $high $bit_net] {
  $object setDoNotTouch 0
}
if {$open_net ne "NULL"} {
  $open_net setDoNotTouch 0
}

# Build the flag term from the NAND, the inverter and the flop's D
set flag_n [odb::dbNet_create $block trial_flag_n]
set flag [odb::dbNet_create $block trial_flag]
foreach {inst pin net} [list $nand A $tap $nand Y $flag_n $inverter A $flag_n $inverter Y $flag $flop D $flag] {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
puts "make_bad: spare_${best}_nand0 A on [plain [$tap getName]], Y on trial_flag_n; spare_${best}_inv0 from trial_flag_n to trial_flag;\
 spare_${best}_flop0/D on trial_flag ([format %.1f [expr {double($best_distance) / $dbu}]] um from revision pair 1)"

# Move bit 1's net to its TIEHI
$low_pin disconnect
if {$open_net ne "NULL"} {
  $high_pin disconnect
}
$high_pin connect $bit_net
puts "make_bad: [plain [$bit_net getName]] moved from [plain [$low getName]]/L to [plain [$high getName]]/H, revision 0x0203"

# Restore dont_touch
foreach object [list $nand $inverter $tie_net $low $high $bit_net] {
  $object setDoNotTouch 1
}
if {$open_net ne "NULL"} {
  $open_net setDoNotTouch 1
}

# Write the net list of the change
proc pins_of {inst} {
  set fields {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend fields "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]"
  }
  return [join $fields " "]
}
set tie_name [plain [$tie_net getName]]
set bit_name [plain [$bit_net getName]]
set file [open $::env(NET_LIST) w]
puts $file "# Trial change on a copy of $::env(GOOD_ODB)"
foreach inst [list $nand $inverter $flop] {
  puts $file "spare [plain [$inst getName]] [pins_of $inst]"
}
puts $file "tie [plain [$high getName]] H=$bit_name"
puts $file "tie [plain [$low getName]] L=-"
puts $file "net trial_flag_n new"
puts $file "net trial_flag new"
puts $file "net [plain [$tap getName]] gains spare_${best}_nand0/A"
foreach pin [list spare_${best}_nand0/A spare_${best}_inv0/A spare_${best}_flop0/D] {
  puts $file "net $tie_name loses $pin"
}
puts $file "net $bit_name loses [plain [$low getName]]/L"
puts $file "net $bit_name gains [plain [$high getName]]/H"
close $file
puts "make_bad: net list written to $::env(NET_LIST)"
write_db $::env(BAD_ODB)
