set_max_transition 5.0 -clock_path [all_clocks]
