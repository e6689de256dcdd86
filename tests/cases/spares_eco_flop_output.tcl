# Trial change with an unlisted spare flop output used

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the cluster that the trial change uses
set flag_n [$block findNet trial_flag_n]
set driver [lindex [lmap iterm [$flag_n getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
regexp {^spare_(\d+)_} [[$driver getInst] getName] -> cluster

# Move a functional load of s_axi_rready onto its second flop's output net
set output_net [[[$block findInst spare_${cluster}_flop1] findITerm QN] getNet]
set load ""
foreach iterm [[[$block findBTerm s_axi_rready] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
    set load $iterm
    break
  }
}
if {$load eq ""} {
  error "make_bad: s_axi_rready has no functional load"
}
set inst [$load getInst]
set touch [$inst isDoNotTouch]
$inst setDoNotTouch 0
$load disconnect
$load connect $output_net
$inst setDoNotTouch $touch
puts "make_bad: moved [$inst getName]/[[$load getMTerm] getName] onto [$output_net getName], the output of spare_${cluster}_flop1"
write_db $::env(BAD_ODB)
