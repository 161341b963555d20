set stage_input $::env(BUILD_DIR)/finish/dspc.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
set_propagated_clock [all_clocks]
set out $build/handoff
file mkdir $out
set corner [lindex [dict keys $corners] 0]

# TIMING VIEW
# The view is written from an SDC without the input drivers, which would count the driving
# cell into every arc of the view.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set_drive 0 [all_inputs]
write_timing_model -library_name dspc_$corner $out/dspc_$corner.lib

# ABSTRACT, NETLIST AND PARASITICS
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/dspc.lef
    write_verilog $out/dspc.v
    write_spef $out/dspc.spef
}
