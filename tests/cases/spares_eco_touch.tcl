# Trial change with a listed spare's dont_touch left lifted

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the cluster that the trial change uses
set flag_n [$block findNet trial_flag_n]
set driver [lindex [lmap iterm [$flag_n getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
regexp {^spare_(\d+)_} [[$driver getInst] getName] -> cluster

# Clear the flag of its NAND
set inst [$block findInst spare_${cluster}_nand0]
$inst setDoNotTouch 0
puts "make_bad: cleared dont_touch on [$inst getName]"
write_db $::env(BAD_ODB)
