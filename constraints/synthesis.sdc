source [file join [file dirname [info script]] func.sdc]

# SYNTHESIS MARGIN
# Synthesis alone sees 100 ps more setup uncertainty on each clock. Its layout estimate
# underrated the wires and fan-out of the lane multipliers by about that much at placement.
set_clock_uncertainty -setup 127 [get_clocks core_clk]
set_clock_uncertainty -setup 138 [get_clocks noc_clk]
