# Trial change with a revision cell deleted

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Delete the TIEHI of bit 3
set inst ""
foreach candidate [$block getInsts] {
  if {[regexp {^u_csr\.g_revision\\?\[3\\?\]\.u_high$} [$candidate getName]]} {
    set inst $candidate
  }
}
if {$inst eq ""} {
  error "make_bad: no TIEHI of bit 3"
}
set name [$inst getName]
$inst setDoNotTouch 0
set output [$inst findITerm H]
if {[$output getNet] ne "NULL"} {
  [$output getNet] setDoNotTouch 0
  $output disconnect
}
odb::dbInst_destroy $inst
puts "make_bad: deleted [string map {\\ {}} $name]"
write_db $::env(BAD_ODB)
