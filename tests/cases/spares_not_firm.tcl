# Spare gate left free to move

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Lower the first cluster's OAI to PLACED
set clusters [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] ? $cluster : [continue]}
}]]
set inst [$block findInst spare_[lindex $clusters 0]_oai0]
$inst setPlacementStatus PLACED
puts "make_bad: [$inst getName] is now [$inst getPlacementStatus]"
write_db $::env(BAD_ODB)
