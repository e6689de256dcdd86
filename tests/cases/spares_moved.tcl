# Spare gate moved by 1 um

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the first cluster's NAND east
set clusters [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] ? $cluster : [continue]}
}]]
set inst [$block findInst spare_[lindex $clusters 0]_nand0]
# The database refuses to move a FIRM cell, so the status is lowered and raised again.
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $dbu}] $y
$inst setPlacementStatus FIRM
puts "make_bad: moved [$inst getName] by 1 um east"
write_db $::env(BAD_ODB)
