# Spare inverter resized

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Swap the first cluster's inverter for INVx3
# The cell is dont_touch, which the swap would refuse, so the flag is cleared and set again.
set clusters [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] ? $cluster : [continue]}
}]]
set inst [$block findInst spare_[lindex $clusters 0]_inv0]
$inst setDoNotTouch 0
if {![$inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]]} {
  error "make_bad: could not swap [$inst getName]"
}
$inst setDoNotTouch 1
puts "make_bad: [$inst getName] is now a [[$inst getMaster] getName]"
write_db $::env(BAD_ODB)
