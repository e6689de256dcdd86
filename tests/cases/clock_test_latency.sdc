
# Bad input: test_clk reaches the block 100 ps late
set_clock_latency -source 100.0 [get_clocks test_clk]
