# Spare gate deleted

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Delete the first cluster's XOR
set clusters [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] ? $cluster : [continue]}
}]]
set cluster [lindex $clusters 0]
set inst [$block findInst spare_${cluster}_xor0]
set low [$block findNet spare_${cluster}_low]
$inst setDoNotTouch 0
$low setDoNotTouch 0
odb::dbInst_destroy $inst
$low setDoNotTouch 1
puts "make_bad: deleted spare_${cluster}_xor0"
write_db $::env(BAD_ODB)
