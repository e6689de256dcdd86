# Spare gate input on a functional net

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Move the first cluster's NOR input A to the net of scan_en
set clusters [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] ? $cluster : [continue]}
}]]
set cluster [lindex $clusters 0]
set inst [$block findInst spare_${cluster}_nor0]
set low [$block findNet spare_${cluster}_low]
set other [[$block findBTerm scan_en] getNet]
$inst setDoNotTouch 0
$low setDoNotTouch 0
set pin [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
$pin disconnect
$pin connect $other
$inst setDoNotTouch 1
$low setDoNotTouch 1
puts "make_bad: moved [$inst getName]/[[$pin getMTerm] getName] to [$other getName]"
write_db $::env(BAD_ODB)
