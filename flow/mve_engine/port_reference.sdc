# PORT REFERENCE ACROSS THE HIERARCHY
# The port budgets count from the register whose clock arrives nearest the
# mean of all registers. Alone, the engine counts only its own registers,
# whose scan clock arrives about 40 ps later at FF than the mean over both
# levels that flat timing takes, so flat timing reads the inputs' hold that
# much worse. The hold ECO therefore times the inputs 30 ps early, which with
# its own margin leaves about 10 ps across the hierarchy.
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -min -30 [all_inputs -no_clocks]
