# Revision partner moved 3 um away

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the open cell of bit 0 north
set inst ""
foreach candidate [$block getInsts] {
  if {[regexp {^u_csr\.g_revision\\?\[0\\?\]\.u_(high|low)$} [$candidate getName]]} {
    set output [lindex [lmap iterm [$candidate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} {
      set inst $candidate
    }
  }
}
if {$inst eq ""} {
  error "make_bad: no open revision cell of bit 0"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 3 * $dbu}]
$inst setPlacementStatus FIRM
puts "make_bad: moved [$inst getName] by 3 um north"
write_db $::env(BAD_ODB)
