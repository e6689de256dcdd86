# Trial change with an unlisted spare flop connected

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the cluster that the trial change uses
set flag_n [$block findNet trial_flag_n]
set driver [lindex [lmap iterm [$flag_n getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
regexp {^spare_(\d+)_} [[$driver getInst] getName] -> cluster

# Move its second flop's D from the tie to trial_flag
set inst [$block findInst spare_${cluster}_flop1]
set low [$block findNet spare_${cluster}_low]
$low setDoNotTouch 0
set pin [$inst findITerm D]
$pin disconnect
$pin connect [$block findNet trial_flag]
$low setDoNotTouch 1
puts "make_bad: moved [$inst getName]/D to trial_flag, which the net list does not name"
write_db $::env(BAD_ODB)
