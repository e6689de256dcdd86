# Whole spare cluster deleted

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the cluster places from their ties
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} {
    lappend ties $cluster {*}[$inst getLocation]
  }
}
if {[llength $ties] < 6} {
  error "make_bad: fewer than two spare clusters"
}

# Take the row corner whose second nearest cluster is farthest, and its nearest cluster
# Without that cluster, the corner is as far as its second nearest one.
set best_gap -1
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMin] [$box xMax] [$box yMax]] {
    set nearest {}
    foreach {cluster tie_x tie_y} $ties {
      lappend nearest [list $cluster [expr {abs($tie_x - $x) + abs($tie_y - $y)}]]
    }
    set nearest [lsort -integer -index 1 $nearest]
    set gap [lindex $nearest 1 1]
    if {$gap > $best_gap} {
      set best_gap $gap
      set best [lindex $nearest 0 0]
    }
  }
}

# Delete its cells and tie net, closing the scan chains around its flops
set low [$block findNet spare_${best}_low]
$low setDoNotTouch 0
set deleted 0
foreach inst [$block getInsts] {
  if {![string match spare_${best}_* [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  set qn [$inst findITerm QN]
  if {[string match SDFH* [[$inst getMaster] getName]] && [$qn getNet] ne "NULL"} {
    set scan_net [[$inst findITerm SI] getNet]
    set qn_net [$qn getNet]
    foreach iterm [$qn_net getITerms] {
      if {$iterm ne $qn} {
        $iterm disconnect
        $iterm connect $scan_net
      }
    }
    foreach bterm [$qn_net getBTerms] {
      $bterm disconnect
      $bterm connect $scan_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $qn_net
  } else {
    odb::dbInst_destroy $inst
  }
  incr deleted
}
odb::dbNet_destroy $low
puts [format "make_bad: deleted the %d cells of cluster %d, leaving a row corner about %.1f um from the next cluster" \
  $deleted $best [expr {double($best_gap) / $dbu}]]
write_db $::env(BAD_ODB)
