# SRAM bank moved off the south edge

# Move the first 256x128 bank up by 10 um
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 10 * [$block getDbUnitsPerMicron]}]
    puts "make_bad: moved [$inst getName] up by 10 um"
    break
  }
}
write_db $::env(BAD_ODB)
