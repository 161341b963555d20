set stage_input $::env(BUILD_DIR)/eco/dspc.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The layout tool hands extraction straight to the timer when its hook asks, and plain
# OpenROAD needs the round trip through a SPEF file, which stays in the build folder.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extract_tool_options
if {![llength $::extract_tool_options]} {
    write_spef $build/finish/extracted.spef
    foreach corner [dict keys $corners] { read_spef -corner $corner $build/finish/extracted.spef }
}

# TIMING
set report [open $build/finish/report.txt w]
foreach corner [dict keys $corners] {
    foreach side {max min} name {setup hold} {
        puts $report "$corner $name worst slack [format %.1f [worst_slack -$side -corner $corner]] ps"
    }
}
report_checks -path_delay max -corner slow -group_path_count 10 > $build/finish/setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $build/finish/hold.txt
report_clock_skew > $build/finish/clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/finish/electrical.txt
report_power -corner slow > $build/finish/power.txt

# CELLS
# Counts by threshold, and any cell that is neither approved nor a tap or fill cell.
set physical {TAPCELL* FILLER* DECAP*}
array set flavour {L 0 R 0 SL 0}
set outside {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    set fill 0
    foreach pattern $physical { if {[string match $pattern $master]} { set fill 1 } }
    if {$fill} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} { incr flavour($tag) }
    if {$master ni $approved} { lappend outside [$inst getName] }
}
set logic [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
puts $report "cells $logic: LVT $flavour(L), RVT $flavour(R), SLVT $flavour(SL) ([format %.1f [expr {100.0 * $flavour(SL) / $logic}]]%)"
puts $report "cells outside the approved list [llength $outside]"

# POWER GRID
dict for {layer resistance} $top_layer_rc { set_layer_rc -layer $layer -resistance $resistance }
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $build/finish/$net.voltage.csv
}
close $report

# VIEWS
write_db $build/finish/dspc.odb
write_def $build/finish/dspc.def
write_verilog $build/finish/dspc.v
