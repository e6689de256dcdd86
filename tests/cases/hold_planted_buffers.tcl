# Hold buffers planted on every kind of path

# Load the database at SS through the check's own setup
set check_name check_hold_bad
set check_odb $::env(GOOD_ODB)
set check_mode func
set ::env(CHECK_CORNER) ss
set ::env(CHECKS_DIR) $::env(CASE_DIR)
source scripts/check_corners.tcl
source scripts/check_timing.tcl
source scripts/check_domains.tcl
set buffer [get_lib_cells */BUFx2_ASAP7_75t_R]
set large [get_lib_cells */BUFx24_ASAP7_75t_R]
set number 0
proc plant {pins cell} {
  global number
  foreach pin $pins {
    incr number
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold$number
  }
}

# Plant 20 on scan inputs, 20 on SRAM inputs and 20 on clk_core to clk_cfg paths
set scan_pins [lrange [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"] 0 19]
plant $scan_pins $buffer
set sram_pins [lrange [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && lib_pin_name != clk"] 0 19]
plant $sram_pins $buffer
set cfg_pins {}
foreach path [find_timing_paths -from [get_clocks clk_core] -to [get_clocks clk_cfg] -path_delay min -group_path_count 20 -endpoint_path_count 1] {
  lappend cfg_pins [get_property $path endpoint]
}
plant $cfg_pins $buffer
puts "check_hold_bad: planted $number buffers on scan, SRAM and core-to-cfg pins"

# Plant BUFx24 on flop D pins until they pass 10% of the cell area
# The spare flops' D pins are on dont_touch tie nets, which take no buffer.
set data_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"] {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend data_pins $pin
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set large_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set large_area [expr {[$large_master getWidth] * [$large_master getHeight] / double($dbu * $dbu)}]
set wanted [expr {int(ceil(0.10 * $cell_area / $large_area))}]
plant [lrange $data_pins end-[expr {$wanted - 1}] end] $large
puts "check_hold_bad: planted $number buffers in all, $wanted of them BUFx24 on flop D pins"
write_db $::env(BAD_ODB)
