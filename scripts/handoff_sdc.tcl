set liberty_corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set out $::env(HANDOFF_OUT)
source [file join [file dirname [info script]] handoff_libs.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(HANDOFF_DEF)

# CONSTRAINTS
# The mode's SDC is read as sign-off reads it, in OpenROAD with one corner and the routed layout,
# so that its port budgets count from the same register as there. The layout tool puts the mean
# arrival 0.1 ps away from sign-off's, enough to take another register, and OpenSTA alone counts
# the SRAMs into the mean. The SDC asks for clock arrivals before its loads are all set, and the timer keeps
# the nets it reduced by then, so the parasitics are read again afterwards.
read_spef $spef
set ::clock_tree_built 1
set ::scan_pins_free 0
source $::env(HANDOFF_SDC)
read_spef $spef
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $out.sdc

# CLOCK ARRIVALS
set table [open $out.tsv w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        puts $table [join [list arrival $name [get_full_name $pin] $early $late] \t]
    }
}
puts $table end
close $table
