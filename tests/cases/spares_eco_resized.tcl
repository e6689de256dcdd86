# Trial change with a listed spare resized

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the cluster that the trial change uses
set flag_n [$block findNet trial_flag_n]
set driver [lindex [lmap iterm [$flag_n getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
regexp {^spare_(\d+)_} [[$driver getInst] getName] -> cluster

# Swap its inverter for INVx3 with dont_touch lifted
set inst [$block findInst spare_${cluster}_inv0]
$inst setDoNotTouch 0
if {![$inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]]} {
  error "make_bad: could not swap [$inst getName]"
}
$inst setDoNotTouch 1
puts "make_bad: [$inst getName] is now a [[$inst getMaster] getName]"
write_db $::env(BAD_ODB)
