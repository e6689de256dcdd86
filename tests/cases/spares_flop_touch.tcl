# Spare flop with dont_touch

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Set the flag on the first cluster's first flop
set clusters [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] ? $cluster : [continue]}
}]]
set inst [$block findInst spare_[lindex $clusters 0]_flop0]
$inst setDoNotTouch 1
puts "make_bad: set dont_touch on [$inst getName]"
write_db $::env(BAD_ODB)
