# CLOCKS
# The tester drives both clocks from one source in phase, so they are timed as related clocks.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name noc_clk -period 10000 [get_ports noc_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk noc_clk}]

# TEST PINS
# Shift mode holds both test pins high, which opens every clock gate and bypasses the
# reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS (core_clk)
# A third of the tester period on each side, the same share as in functional mode.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# STREAM PORTS (core_clk and noc_clk)
# The stream ports carry no shift data. They keep their functional budgets, so that no
# input or output is left untimed.
set west_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 360 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]
set noc_outside [at_mean_arrival noc_clk]
set east_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$noc_outside -max 625 $east_outputs
set_output_delay {*}$noc_outside -min 0 $east_outputs
set_input_delay {*}$noc_outside -max 625 [get_ports m_axis_tready]
set_input_delay {*}$noc_outside -min 0 [get_ports m_axis_tready]

# CROSSINGS
# With scan_en high every flop takes its scan input, so the functional crossings into data
# pins capture nothing here. They keep the functional bound and no hold check. Shift paths
# end on scan inputs and stay fully timed, the lockup latch included.
foreach {from to} {core_clk noc_clk noc_clk core_clk} {
    set data_pins [get_pins -of_objects [all_registers -clock $to -edge_triggered] -filter "name == D"]
    set_max_delay 813.8 -ignore_clock_latency -from [get_clocks $from] -to $data_pins
    set_false_path -hold -from [get_clocks $from] -to $data_pins
}

# RESETS
# The raw resets keep their functional bound, because the synchronizers are bypassed and a
# reset edge still reaches the registers without a clock relation.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {core_rst_n noc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n noc_rst_n}]
