# Mode constraints and parasitics for the timing checks
# The caller has sourced check_corners.tcl and set check_mode (func or shift).

set sdc_dir constraints
if {[info exists ::env(CHECK_SDC_DIR)]} {
  set sdc_dir $::env(CHECK_SDC_DIR)
}
set sdc_file $sdc_dir/argent_cmp_$check_mode.sdc
if {![file exists $sdc_file]} {
  check_abort "$sdc_file does not exist"
}

# Find whether the database is routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Annotate the parasitics: a given SPEF, an extraction of the routed wires, or placement estimates
# A given SPEF older than the database was extracted from an earlier database.
if {[info exists ::env(CHECK_SPEF)]} {
  if {![file exists $::env(CHECK_SPEF)]} {
    check_abort "$::env(CHECK_SPEF) does not exist"
  }
  if {[file mtime $::env(CHECK_SPEF)] < [file mtime $check_odb]} {
    check_abort "$::env(CHECK_SPEF) is older than $check_odb"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file $checks_dir/${check_name}_${check_mode}_$check_corner.spef
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Read the mode's constraints and propagate the clocks
# The constraints define the clocks on the muxes and the divider, so a tree that has been built is timed as built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "$check_name: mode $check_mode from $sdc_file, corner $check_corner, parasitics $parasitics"
