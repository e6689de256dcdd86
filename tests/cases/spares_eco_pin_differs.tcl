# Trial change with a listed spare pin on another net

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the cluster that the trial change uses
set flag_n [$block findNet trial_flag_n]
set driver [lindex [lmap iterm [$flag_n getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
regexp {^spare_(\d+)_} [[$driver getInst] getName] -> cluster

# Move its NAND's input A from s_axi_rready to s_axi_bready
set inst [$block findInst spare_${cluster}_nand0]
set other [[$block findBTerm s_axi_bready] getNet]
$inst setDoNotTouch 0
set pin [$inst findITerm A]
$pin disconnect
$pin connect $other
$inst setDoNotTouch 1
puts "make_bad: moved [$inst getName]/A to [$other getName], listed on s_axi_rready"
write_db $::env(BAD_ODB)
