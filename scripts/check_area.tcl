# Starting utilization and die shape

set check_name check_area
set check_odb build/flow/floorplan.odb
if {[info exists ::env(CHECK_ODB)]} {
  set check_odb $::env(CHECK_ODB)
}
set checks_dir build/checks
if {[info exists ::env(CHECKS_DIR)]} {
  set checks_dir $::env(CHECKS_DIR)
}
file mkdir $checks_dir
set report_file $checks_dir/area.rpt
set utilization_target 53.0
set utilization_tolerance 0.5
set aspect_target 1.4
set aspect_tolerance 0.005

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
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum standard cells and macros
# Taps, fill and decap are physical cells, so they count toward neither.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set scan_count [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^SDFH}]]
if {$cell_count == 0 || $macro_count == 0} {
  puts "$check_name: FAIL $check_odb holds $cell_count standard cells and $macro_count macros"
  exit 1
}
puts "$check_name: $cell_count standard cells ($scan_count scan flops), $macro_count macros, $physical_count physical cells left out"

# Measure the core and the die
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$die_width / $die_height}]

# Judge and report
set results {}
lappend results [list utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% = (%.1f um2 cells + %.1f um2 macros) / %.1f um2 core, target %.1f%% within %.1f points" \
    $utilization $cell_area $macro_area [expr {$core_width * $core_height}] $utilization_target $utilization_tolerance]]
lappend results [list aspect_ratio [expr {abs($aspect - $aspect_target) <= $aspect_tolerance && $die_width > $die_height}] \
  [format "die %.3f x %.3f um, %.4f:1, target %.1f:1 within %.3f, wider than tall" \
    $die_width $die_height $aspect $aspect_target $aspect_tolerance]]
set report [open $report_file w]
puts $report "Starting utilization and die shape of $check_odb, written by scripts/check_area.tcl"
puts $report "Database $check_odb, no netlist (the database's own connections), no parasitics"
set failures 0
foreach result $results {
  lassign $result item ok detail
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts "$check_name: $verdict $item: $detail"
  puts $report "$verdict $item: $detail"
}
close $report
puts "$check_name: report in $report_file"
exit [expr {$failures > 0}]
