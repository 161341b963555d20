# The ECO's layout after the splice, timed on extracted wires, with the patched paths.
set stage_input $::env(ECO_DEF)
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(ECO_OUT)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extract_tool_options
if {![llength $::extract_tool_options]} {
    write_spef $out/extracted.spef
    foreach corner [dict keys $corners] { read_spef -corner $corner $out/extracted.spef }
}

# PATCHED PATHS
# Bit 0 of each part takes the new logic, and every other bit feeds it as well.
set report [open $out/report.txt w]
foreach corner [dict keys $corners] {
    puts $report "$corner setup worst slack [format %.1f [worst_slack -max -corner $corner]] ps,\
        hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
set registers [get_cells -quiet {u_engine.u_network.output_word[*]$_DFF_P_}]
if {[llength $registers] != 64} { error "finish: [llength $registers] output_word registers, 64 expected" }
foreach part {0 1 2 3} {
    set pin [get_pins "u_engine.u_network.output_word\[[expr {16 * $part}]\]\$_DFF_P_/D"]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    puts $report [format "part %d bit 0: setup %.1f ps at slow, hold %.1f ps at fast" $part $setup $hold]
}
set pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0] slack]
set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner fast] 0] slack]
puts $report [format "all 64 result bits: setup %.1f ps at slow, hold %.1f ps at fast" $setup $hold]
close $report
foreach part {0 1 2 3} {
    report_checks -to [get_pins "u_engine.u_network.output_word\[[expr {16 * $part}]\]\$_DFF_P_/D"] \
        -path_delay max -corner slow -fields {slew cap fanout} >> $out/patched_setup.txt
    report_checks -to [get_pins "u_engine.u_network.output_word\[[expr {16 * $part}]\]\$_DFF_P_/D"] \
        -path_delay min -corner fast >> $out/patched_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_db $out/dspc.odb
write_def $out/dspc.def
write_verilog $out/dspc.v
