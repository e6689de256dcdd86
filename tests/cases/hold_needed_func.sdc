# Functional mode with a large hold requirement

source constraints/argent_cmp_func.sdc

# Raise the hold uncertainty of every clock
# A nanosecond of uncertainty is more than the hold slack of most planted flop inputs, so their chains become needed.
set_clock_uncertainty -hold 1000.0 [all_clocks]
