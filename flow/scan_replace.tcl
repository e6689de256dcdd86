# Scan flop replacement
# scan_replace crashes on this kit, so every functional DFFHQN is swapped for SDFHx1 here, by odb.
set block [ord::get_db_block]

# Read the reset synchronizer and divider registers, which stay plain flops
set plain_flops {}
set wrapper_file [open $::env(FLOW_DIR)/synth_wrappers.txt]
while {[gets $wrapper_file line] >= 0} {
  lassign $line module scope flop
  if {$module in {cmp_reset_sync cmp_clock_divider}} {
    lappend plain_flops [string map {[ \\[ ] \\]} $flop]
  }
}
close $wrapper_file

# Collect the flops to swap
set functional_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQNx*_ASAP7_75t_* $master] && [$inst getName] ni $plain_flops} {
    lappend functional_flops $inst
  }
}

# Swap each flop in place of the old one, under its name
# SI takes the flop's own QN until stitching, which keeps the netlist legal without one tie of
# 17,000 loads pulling every flop towards it in placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $functional_flops {
  set name [$inst getName]
  set vt [lindex [split [[$inst getMaster] getName] _] end]
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block $name.qn]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_replace: $swapped flops swapped for SDFHx1, [llength $plain_flops] reset synchronizer and divider flops kept"
