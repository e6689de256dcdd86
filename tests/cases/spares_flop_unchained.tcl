# Spare flop taken out of its scan chain

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Join the loads of the first cluster's first flop's QN to its SI net
set clusters [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster] ? $cluster : [continue]}
}]]
set inst [$block findInst spare_[lindex $clusters 0]_flop0]
set output [$inst findITerm QN]
set scan_net [[$inst findITerm SI] getNet]
set qn_net [$output getNet]
foreach iterm [$qn_net getITerms] {
  if {$iterm ne $output} {
    $iterm disconnect
    $iterm connect $scan_net
  }
}
foreach bterm [$qn_net getBTerms] {
  $bterm disconnect
  $bterm connect $scan_net
}
puts "make_bad: took [$inst getName] out of its chain"
write_db $::env(BAD_ODB)
