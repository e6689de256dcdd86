# Limit violations for the ECO's count

# Load the two-inverter netlist at SS
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog tests/cases/eco_limits_case.v
link_design eco_limits_case

# Set limits that four pins miss on slew, one on capacitance and one on fanout
set_input_transition 300 [get_ports in]
set_load 20 [get_ports out]
set_max_transition 100 [current_design]
set_max_capacitance 5 [current_design]
set_max_fanout 1 [current_design]

# Write the report in the form that the ECO reads
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
