# SLVT share of the standard cells

set check_name check_vt
set check_odb build/flow/final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set check_odb $::env(CHECK_ODB)
}
set checks_dir build/checks
if {[info exists ::env(CHECKS_DIR)]} {
  set checks_dir $::env(CHECKS_DIR)
}
file mkdir $checks_dir
set report_file $checks_dir/vt.rpt
set slvt_limit 25.0

# Read the database
if {![file exists $check_odb]} {
  puts "$check_name: FAIL $check_odb does not exist"
  exit 1
}
puts "$check_name: reading $check_odb"
read_db $check_odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "$check_name: FAIL $check_odb holds no block"
  exit 1
}

# Count the cells of each flavour
# Taps, fill and decap are physical cells and are left out; a logic cell of no known flavour fails the check.
# The spare cells (spare_*) count like any other cell.
set counts {R 0 L 0 SL 0}
set spare_counts {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name unused suffix]} {
    dict incr counts $suffix
    if {[string match spare_* [$inst getName]]} {
      dict incr spare_counts $suffix
    }
  } else {
    lappend unknown $name
  }
}
set spares [tcl::mathop::+ {*}[dict values $spare_counts]]
set spare_detail [format "%d spare cells (spare_*) counted among the cells: RVT %d, LVT %d, SLVT %d" $spares \
  [dict get $spare_counts R] [dict get $spare_counts L] [dict get $spare_counts SL]]
puts "$check_name: $spare_detail"
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "$check_name: FAIL $check_odb holds no standard cells"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set ok [expr {$share <= $slvt_limit && [llength $unknown] == 0}]
set detail [format "%.2f%% SLVT (%d of %d cells; RVT %d, LVT %d), limit %.0f%%" \
  $share [dict get $counts SL] $total [dict get $counts R] [dict get $counts L] $slvt_limit]
if {[llength $unknown]} {
  append detail "; [llength $unknown] cells of no known flavour, for example [lindex $unknown 0]"
}

# Report
set verdict [expr {$ok ? "PASS" : "FAIL"}]
puts "$check_name: $verdict slvt_share: $detail"
set report [open $report_file w]
puts $report "Threshold flavours of $check_odb, written by scripts/check_vt.tcl"
puts $report "Database $check_odb, no netlist (the database's own connections), no parasitics"
puts $report $spare_detail
puts $report "$verdict slvt_share: $detail"
close $report
puts "$check_name: report in $report_file"
exit [expr {!$ok}]
