set stage_input $::env(BUILD_DIR)/cts/dspc.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $build/route/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max > $build/route/global.txt
report_worst_slack -min >> $build/route/global.txt

# ANTENNAS
# The kit has neither antenna rules nor a diode, so a violation here can only stop the flow.
set antennas [check_antennas]
if {$antennas > 0} { error "route: $antennas antenna violations and no diode to mend them" }

# DETAILED ROUTE
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 0

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $build/route/dspc.odb
write_def $build/route/dspc.def
