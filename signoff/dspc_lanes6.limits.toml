kind = "block"
kit = "asap7"
cells = 155000                     # twice the 77,500 that six lanes give at about 9,300 cells a lane

[limits]
ir_drop_pct = 3                    # static drop per rail
size_ratio = 1.0                   # so that 155,000 synthesized cells is the ceiling itself

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[timing]
max_delay_ns = 0.8138              # crossings and reset inputs bounded to one core period

[power]
macro_mw.fakeram_256x64 = 2.0      # each SRAM, for IR analysis

# CLOCKS, AS IN THE 1228.8 MHZ GRADE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8138                 # 1228.8 MHz, ten times the 122.88 MHz sample rate
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 1.25                   # 800 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "noc_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# PORTS
[[timing.port]]
name = "s_axis_*"                  # west edge, input stream from the front end
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]            # s_axis_tready

[[timing.port]]
name = "m_axis_*"                  # east edge, output stream to the network port
modes = ["func"]
input_ns = [0.0, 0.625]            # m_axis_tready
output_ns = [0.0, 0.625]

# THROUGHPUT AT SIX LANES, IN CORE CYCLES, ONE AND A HALF TIMES THAT OF FOUR
[[goal]]
figure = "bench_fft2048_cycles"    # FIGURE fft2048_cycles: one 2048-point transform
max = 2133

[[goal]]
figure = "bench_fir32_cycles_per_output"   # FIGURE fir32_cycles_per_output: 32-tap complex filter
max = 4.0
