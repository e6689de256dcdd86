# Spare flop clocked from no domain

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Move the first cluster's second flop's clock to the scan_en net
set clusters [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] ? $cluster : [continue]}
}]]
set inst [$block findInst spare_[lindex $clusters 0]_flop1]
set net [[$block findBTerm scan_en] getNet]
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect $net
puts "make_bad: moved [$inst getName]/CLK to [$net getName]"
write_db $::env(BAD_ODB)
