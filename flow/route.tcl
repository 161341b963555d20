set stage_input $::env(BUILD_DIR)/cts/dspc.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
# Detailed routing starts only on a global route with no overflow, counted in tracks over the
# adjusted capacity of each gcell edge, so that a crowded layout stops here with its figure.
# The router writes the congestion report only when some edge is over its capacity.
set congestion_file $build/route/congestion.rpt
file delete -force $congestion_file
set routed [expr {![catch {global_route -congestion_report_file $congestion_file} route_error]}]
set congestion ""
if {[file exists $congestion_file]} {
    set channel [open $congestion_file r]
    set congestion [read $channel]
    close $channel
}
set overflow 0
set places 0
foreach line [split $congestion \n] {
    if {![string match *capacity:* $line]} continue
    if {![regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage excess]} {
        error "route: unread line in $congestion_file: $line"
    }
    incr overflow $excess
    incr places
}
set report [open $build/route/report.txt w]
puts $report "global route overflow $overflow tracks at $places listed places[expr {[file exists $congestion_file] ? "" : ", no congestion report written"}]"
close $report
if {!$routed || $overflow > 0} {
    error "route: global routing leaves an overflow of $overflow tracks at $places places, as listed in $congestion_file[expr {$routed ? "" : ": $route_error"}]"
}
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
