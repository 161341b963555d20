kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.0      # each SRAM, for IR analysis

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.904                  # 1105.92 MHz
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

# THROUGHPUT AT FOUR LANES
[[goal]]
figure = "bench_fft2048_cycles"    # FIGURE fft2048_cycles: one 2048-point transform
max = 3200

[[goal]]
figure = "bench_fir32_cycles_per_output"   # FIGURE fir32_cycles_per_output: 32-tap complex filter
max = 6.0

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"            # die 204.606 x 147.150 um, core 202.014 x 144.450 um at 53%
max = 30108
