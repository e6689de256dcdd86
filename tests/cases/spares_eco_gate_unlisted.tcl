# Trial change with an unlisted spare gate connected

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the cluster that the trial change uses
set flag_n [$block findNet trial_flag_n]
set driver [lindex [lmap iterm [$flag_n getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
regexp {^spare_(\d+)_} [[$driver getInst] getName] -> cluster

# Move its NOR's input A from the tie to trial_flag_n
set inst [$block findInst spare_${cluster}_nor0]
set low [$block findNet spare_${cluster}_low]
$inst setDoNotTouch 0
$low setDoNotTouch 0
set pin [$inst findITerm A]
$pin disconnect
$pin connect $flag_n
$inst setDoNotTouch 1
$low setDoNotTouch 1
puts "make_bad: moved [$inst getName]/A to trial_flag_n, which the net list does not name"
write_db $::env(BAD_ODB)
