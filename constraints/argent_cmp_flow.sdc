# Argent-CMP implementation constraints

# Leave test_mode and scan_en free
# Placement, the tree and repair then see the functional and the scan paths at once.
set sdc_mode flow
source [file join [file dirname [info script]] argent_cmp_clocks.tcl]

# Keep test_clk apart from the functional clocks
# Every clock mux passes either test_clk or its functional clock, never both, so paths between the two exist in no mode. Once the tree is built, the split is made at the mux outputs. Before that, the mux inputs are the only clocks.
if {$mux_clocks} {
  set_clock_groups -physically_exclusive \
    -group {test_clk clk_core_test clk_cfg_test clk_fe_test clk_mac_test} \
    -group {clk_core_func clk_cfg clk_cfg_func clk_cfg_out clk_fe_func clk_mac_func}
} else {
  set_clock_groups -physically_exclusive \
    -group {test_clk} \
    -group {clk_core clk_cfg clk_cfg_out clk_fe clk_mac}
}

# Leave the lockup latches to the test clock
# scan_en rises only with test_mode, so the functional clocks never move data through a lockup latch.
# Left timed, the latches between clk_cfg and clk_core registers borrow time on the functional clocks
# and show misses of about 250 ps that no mode has.
if {$mux_clocks} {
  set_false_path -from [get_clocks {clk_core_func clk_cfg clk_cfg_func}] -through [get_pins scan_lockup_*/Q]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros further
# The SRAM and regfile views are typical only, so they get 10% each way.
set macro_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Name the functional clocks that reach the registers
if {$mux_clocks} {
  set core_clock clk_core_func
  set fe_clock clk_fe_func
  set mac_clock clk_mac_func
} else {
  set core_clock clk_core
  set fe_clock clk_fe
  set mac_clock clk_mac
}

# Front-end bus
set fe_budget_clock [at_mean_arrival $fe_clock]
set fe_inputs [get_ports {fe_valid fe_tag[*] fe_data[*]}]
set_input_delay {*}$fe_budget_clock -max 1950.0 $fe_inputs
set_input_delay {*}$fe_budget_clock -min 120.0 $fe_inputs

# MAP and uplink streams
set mac_budget_clock [at_mean_arrival $mac_clock]
set map_inputs [get_ports {map_valid map_data[*]}]
set_input_delay {*}$mac_budget_clock -max 1150.0 $map_inputs
set_input_delay {*}$mac_budget_clock -min 0.0 $map_inputs
set_output_delay {*}$mac_budget_clock -max 1150.0 [get_ports map_ready]
set_output_delay {*}$mac_budget_clock -min 0.0 [get_ports map_ready]
set_input_delay {*}$mac_budget_clock -max 1280.0 [get_ports up_ready]
set_input_delay {*}$mac_budget_clock -min 0.0 [get_ports up_ready]
set up_outputs [get_ports {up_valid up_data[*] up_last}]
set_output_delay {*}$mac_budget_clock -max 1280.0 $up_outputs
set_output_delay {*}$mac_budget_clock -min 0.0 $up_outputs

# AXI4-Lite slave, from the forwarded clock
set axi_budget_clock [at_mean_arrival clk_cfg_out]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_budget_clock -max 800.0 $axi_inputs
set_input_delay {*}$axi_budget_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_budget_clock -max 800.0 $axi_outputs
set_output_delay {*}$axi_budget_clock -min 0.0 $axi_outputs

# Scan budgets on every port, 40% of test_clk
# The scan ports and the reset inputs have only this budget, the others have it beside their functional one.
# Once the tree is built, the registers see test_clk only as clk_core_test and its siblings, so the budget
# counts from the mean clk_core_test arrival, as the shift constraints count from the mean test_clk arrival.
if {$mux_clocks} {
  set test_clock [at_mean_arrival clk_core_test]
} else {
  set test_clock [at_mean_arrival test_clk]
}
set test_budget [expr {0.4 * $test_period}]
set test_inputs [get_ports -filter "direction == input" {rst_* scan_*}]
set test_outputs [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$test_clock -max $test_budget $test_inputs
set_input_delay {*}$test_clock -min 0.0 $test_inputs
set_output_delay {*}$test_clock -max $test_budget $test_outputs
set_output_delay {*}$test_clock -min 0.0 $test_outputs
set shared_inputs [get_ports -filter "direction == input" {fe_* map_* up_* s_axi_*}]
set shared_outputs [get_ports -filter "direction == output" {map_* up_* s_axi_*}]
set_input_delay {*}$test_clock -max $test_budget -add_delay $shared_inputs
set_input_delay {*}$test_clock -min 0.0 -add_delay $shared_inputs
set_output_delay {*}$test_clock -max $test_budget -add_delay $shared_outputs
set_output_delay {*}$test_clock -min 0.0 -add_delay $shared_outputs

# Time the forwarded clock pin as a test output
# In test mode clk_cfg_out carries test_clk, which the tester reads like any other output.
set_output_delay {*}$test_clock -max $test_budget [get_ports clk_cfg_out]
set_output_delay {*}$test_clock -min 0.0 [get_ports clk_cfg_out]

# Clock-domain crossings of the functional clocks
# The test clock keeps its checks on these paths, since capture runs every domain on test_clk.
source [file join [file dirname [info script]] argent_cmp_crossings.tcl]
