# Trial change with a listed spare moved

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the cluster that the trial change uses
set flag_n [$block findNet trial_flag_n]
set driver [lindex [lmap iterm [$flag_n getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
regexp {^spare_(\d+)_} [[$driver getInst] getName] -> cluster

# Move its NAND by 1 um west, through PLACED since a FIRM cell cannot move
set inst [$block findInst spare_${cluster}_nand0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - $dbu}] $y
$inst setPlacementStatus FIRM
puts "make_bad: moved [$inst getName] by 1 um west"
write_db $::env(BAD_ODB)
