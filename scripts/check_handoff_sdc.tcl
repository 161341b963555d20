proc fail {message} {
    puts "check_handoff_sdc: FAIL $message"
    exit 1
}

set liberty_corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
foreach path [list $sdc $netlist $spef] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# STANDING ALONE
# The hand-off SDC must neither source a file nor call the procedures that sign-off's SDC
# helper defines.
set file [open $sdc]
set text [read $file]
close $file
foreach word {source at_mean_arrival mean_clock_arrival sdc.tcl} {
    if {[regexp "\\m[string map {. \\.} $word]\\M" $text]} { fail "$sdc names $word" }
}
# Each file counts its port budgets from the register that sign-off takes at one corner, and its
# first line names that corner.
if {![regexp -line "^# \\S+, mode \\S+, corner $liberty_corner:" $text]} {
    fail "$sdc is not an SDC of corner $liberty_corner"
}

# DESIGN
source [file join [file dirname [info script]] handoff_libs.tcl]
read_verilog $netlist
link_design dspc
read_sdc $sdc
read_spef $spef
if {[llength [info commands *mean_arrival]] || [namespace exists ::clock_arrival]} {
    fail "the helper is loaded"
}
report_parasitic_annotation

# SLACK AT EVERY ENDPOINT
# One path to an endpoint, the worst, as sign-off lists them.
set table [open $::env(CHECK_OUT) w]
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    if {![llength $ends]} { fail "no $side path" }
    foreach end $ends {
        set pin [$end pin]
        set start [get_property $end startpoint]
        puts $table [join [list slack $side [$end check_role] [$pin is_top_level_port] \
            [format %.6f [expr {[$end slack] * 1e12}]] [get_full_name $pin] [get_full_name $start]] \t]
    }
}
puts $table end
close $table
puts "check_handoff_sdc: wrote $::env(CHECK_OUT)"
