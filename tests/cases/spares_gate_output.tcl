# Spare gate output connected

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Put the first cluster's buffer output on the scan_en net
set clusters [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] ? $cluster : [continue]}
}]]
set inst [$block findInst spare_[lindex $clusters 0]_buf0]
set net [[$block findBTerm scan_en] getNet]
$inst setDoNotTouch 0
[$inst findITerm Y] connect $net
$inst setDoNotTouch 1
puts "make_bad: connected [$inst getName]/Y to [$net getName]"
write_db $::env(BAD_ODB)
