# Rule check of the change's wires among the held ones
# The scratch router sees every held net as special wires, and against those it does not check corner
# spacing, so the routed wires are checked again in the spliced database, where every net is a signal net.
# Each marker that names a listed net becomes a blockage on its layer for the next route.
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/metal_route.odb
set block [ord::get_db_block]

# Read the listed nets
set listed {}
set handle [open $::env(ECO_NET_LIST)]
while {[gets $handle line] >= 0} {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[lindex $fields 0] eq "net" && [lsearch -exact $listed [lindex $fields 1]] < 0} {
    lappend listed [lindex $fields 1]
  }
}
close $handle

# Check the box of the listed nets' cells and 5 um round it
set box {}
foreach name $listed {
  foreach iterm [[$block findNet $name] getITerms] {
    set bounds [[$iterm getInst] getBBox]
    if {$box eq {}} {
      set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$bounds xMin])}] [expr {min([lindex $box 1], [$bounds yMin])}] \
        [expr {max([lindex $box 2], [$bounds xMax])}] [expr {max([lindex $box 3], [$bounds yMax])}]]
    }
  }
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
set report $flow_dir/reports/metal_check.rpt
drt::check_drc -box $box -output_file $report -marker_name metal_check
puts "metal_check: checked ([join $box {, }]) nm"

# Turn each marker on a listed net into a blockage
set units [$block getDbUnitsPerMicron]
set pad 0
set found 0
set other 0
set blockages [open $flow_dir/metal_route_blockages.txt a]
set handle [open $report]
set text [read $handle]
close $handle
foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
  set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
  set touched [llength [lmap net $nets { if {[lsearch -exact $listed $net] >= 0} { set net } else continue }]]
  if {$touched == 0} {
    incr other
    continue
  }
  incr found
  puts "metal_check: $type on $layer at ($x1, $y1) between [join $nets { and }]"
  puts $blockages [list $layer [expr {round($x1 * $units) - $pad}] [expr {round($y1 * $units) - $pad}] \
    [expr {round($x2 * $units) + $pad}] [expr {round($y2 * $units) + $pad}]]
}
close $blockages
puts "metal_check: $found markers on the listed nets, $other on held nets alone (release 2.0's, not judged here)"
if {$found > 0} { exit 3 }
