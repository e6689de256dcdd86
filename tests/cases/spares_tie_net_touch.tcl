# Spare tie net without dont_touch

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Clear the flag of the first cluster's tie net
set clusters [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] ? $cluster : [continue]}
}]]
set net [$block findNet spare_[lindex $clusters 0]_low]
$net setDoNotTouch 0
puts "make_bad: cleared dont_touch on [$net getName]"
write_db $::env(BAD_ODB)
