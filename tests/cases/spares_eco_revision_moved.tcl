# Trial change with a revision cell moved

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the TIELO of bit 5 by 1 um east, through PLACED since a FIRM cell cannot move
set inst ""
foreach candidate [$block getInsts] {
  if {[regexp {^u_csr\.g_revision\\?\[5\\?\]\.u_low$} [$candidate getName]]} {
    set inst $candidate
  }
}
if {$inst eq ""} {
  error "make_bad: no TIELO of bit 5"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $dbu}] $y
$inst setPlacementStatus FIRM
puts "make_bad: moved [string map {\\ {}} [$inst getName]] by 1 um east"
write_db $::env(BAD_ODB)
