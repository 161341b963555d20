# CLOCKS
create_clock -name core_clk -period 813.8 [get_ports core_clk]
create_clock -name noc_clk -period 1250 [get_ports noc_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk noc_clk}]

# TEST PINS
# Functional mode holds both test pins low. The layout flow sets ::scan_pins_free so that the
# shift paths, which these values would cut, still get their hold repair at speed.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] ports.sdc]

# WEST STREAM (core_clk)
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 360 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# EAST STREAM (noc_clk)
set noc_outside [at_mean_arrival noc_clk]
set east_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$noc_outside -max 625 $east_outputs
set_output_delay {*}$noc_outside -min 0 $east_outputs
set_input_delay {*}$noc_outside -max 625 [get_ports m_axis_tready]
set_input_delay {*}$noc_outside -min 0 [get_ports m_axis_tready]

# SCAN PORTS (core_clk)
# The chains only shift in functional mode when the tester drives them, so each side gets a
# third of the core period, which keeps the first and last flops of a chain free to sit anywhere.
set_input_delay {*}$core_outside -max 300 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# CROSSINGS
# The clocks are asynchronous. Every path between them enters a dspc_sync stage, a FIFO word
# that a synchronized pointer qualifies, or the lockup latch at the end of a chain, so each is
# bounded to one core period and has no hold check.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks core_clk]

# RESETS
# Both resets are asserted asynchronously and released through dspc_reset_sync, so the raw
# inputs are bounded to one core period and have no hold check.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {core_rst_n noc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n noc_rst_n}]
