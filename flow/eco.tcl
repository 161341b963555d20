set stage_input $::env(BUILD_DIR)/route/dspc.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
# The routed database is timed on its extracted wires, which put hold at the ports a few ps
# below what the tree stage saw on estimated wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extract_tool_options
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]

# REPAIR
# Only cells of failing paths change, and every changed net is routed again.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
# Each root gate has an enable flop of its own since the enables stopped being merged, so
# this repair of slew and capacitance is a guard that should find nothing.
repair_design
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 0
filler_placement $fill_cells
global_connect
check_placement

# REPORT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extract_tool_options
set report [open $build/eco/report.txt w]
puts $report "before: setup [format %.1f $before_setup] ps, hold [format %.1f $before_hold] ps"
puts $report "after: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
close $report

write_db $build/eco/dspc.odb
write_def $build/eco/dspc.def
