# Revision bit driven by both of its cells

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Find the cells of bit 0
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_csr\.g_revision\\?\[0\\?\]\.u_(high|low)$} [$inst getName] -> side]} {
    dict set cells $side [$inst findITerm [dict get {high H low L} $side]]
  }
}
if {[dict size $cells] != 2} {
  error "make_bad: bit 0 has [dict size $cells] revision cells"
}

# Find the open cell, whose output may sit on a net of its own without loads
set open ""
dict for {side iterm} $cells {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    set open $side
  }
}
if {$open eq ""} {
  error "make_bad: neither cell of bit 0 is open"
}

# Move it onto the driven net
# The nets and the cell are dont_touch, which the move would refuse, so the flags are cleared first.
set driven [expr {$open eq "high" ? "low" : "high"}]
set net [[dict get $cells $driven] getNet]
set inst [[dict get $cells $open] getInst]
foreach object [list $net $inst [[dict get $cells $open] getNet]] {
  if {$object ne "NULL"} {
    $object setDoNotTouch 0
  }
}
[dict get $cells $open] disconnect
[dict get $cells $open] connect $net
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "make_bad: connected [$inst getName] to [$net getName] too"
write_db $::env(BAD_ODB)
