# Scan chain 5 cut from its input

# Find the net after the scan_in[5] buffer
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set first NULL
foreach iterm [[[$block findBTerm {scan_in[5]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "A"} {
    set first [[[$iterm getInst] findITerm Y] getNet]
  }
}

# Disconnect the first SI pin on it
foreach iterm [$first getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    puts "make_bad: cut scan_in\[5\] from [[$iterm getInst] getName]"
    break
  }
}
write_db $::env(BAD_ODB)
