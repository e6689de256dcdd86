# Trial change with revision bit 1 moved back to its TIELO

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the cells of bit 1 and the TIEHI's old open net
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_csr\.g_revision\\?\[1\\?\]\.u_(high|low)$} [$inst getName] -> side]} {
    dict set cells $side $inst
  }
}
if {[dict size $cells] != 2} {
  error "make_bad: bit 1 has [dict size $cells] revision cells"
}
set high_pin [[dict get $cells high] findITerm H]
set low_pin [[dict get $cells low] findITerm L]
set bit_net [$high_pin getNet]
set open_net [$block findNet [string map {[ \\[ ] \\]} {u_csr.g_revision[1].high}]]
if {$bit_net eq "NULL"} {
  error "make_bad: bit 1 is not on its TIEHI"
}

# Put the bit's net back on the TIELO, as release 2.0 has it
set objects [list [dict get $cells high] [dict get $cells low] $bit_net]
if {$open_net ne "NULL"} {
  lappend objects $open_net
}
foreach object $objects {
  $object setDoNotTouch 0
}
$high_pin disconnect
if {$open_net ne "NULL"} {
  $high_pin connect $open_net
}
$low_pin connect $bit_net
foreach object $objects {
  $object setDoNotTouch 1
}
puts "make_bad: moved [string map {\\ {}} [$bit_net getName]] back from the TIEHI to\
 [string map {\\ {}} [[dict get $cells low] getName]]/L, while the net list keeps the TIEHI"
write_db $::env(BAD_ODB)
