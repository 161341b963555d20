# Usage: TIMING_MODE=func TIMING_SDC=constraints/func.sdc TIMING_NETLIST=final.v TIMING_SPEF_DIR=DIR <timer> scripts/check_timing.tcl
# With TIMING_DEF in place of TIMING_NETLIST and TIMING_SPEF_DIR, wires are estimated from placement.

proc fail {message} {
    puts "check_timing: FAIL $message"
    exit 1
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set mode [setting TIMING_MODE func]
set sdc [setting TIMING_SDC constraints/$mode.sdc]
set netlist [setting TIMING_NETLIST]
set def [setting TIMING_DEF]
set spef_dir [setting TIMING_SPEF_DIR]
set top [setting TIMING_TOP dspc]
set corners {SS TT FF}
set hold_floor [setting TIMING_HOLD_FLOOR 0]      ;# ps, at the hold corner
set hold_corner [setting TIMING_HOLD_CORNER FF]
set_thread_count [setting THREADS 4]

# INPUTS
set inputs [list $sdc]
if {$def ne ""} {
    lappend inputs $def
} elseif {$netlist ne "" && $spef_dir ne ""} {
    lappend inputs $netlist
    foreach corner $corners { lappend inputs $spef_dir/$corner.spef }
} else {
    fail "give TIMING_NETLIST and TIMING_SPEF_DIR, or TIMING_DEF for a placed design"
}
foreach path $inputs {
    if {![file readable $path]} { fail "cannot read $path" }
}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            if {![llength $found]} { fail "no $corner Liberty for $group $vt" }
            # the older of the two fast SIMPLE RVT views matches the other corners
            read_liberty -corner $corner [lindex $found 0]
        }
    }
    # the SRAM has one timing view, which every corner takes
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# DESIGN
if {$def ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $def
    set ::clock_tree_built 0
} else {
    read_verilog $netlist
    link_design $top
    set ::clock_tree_built 1
}

# CONSTRAINTS AND PARASITICS
# The constraints read the clock arrival at the port registers, so parasitics come first.
if {$def ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "check_timing: no SPEF, wires estimated from placement and clocks ideal"
} else {
    foreach corner $corners { read_spef -corner $corner $spef_dir/$corner.spef }
}
read_sdc $sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# REPORT
set failed 0
puts [format "%-6s %-3s %12s %12s %14s" mode cor "setup ps" "hold ps" "setup TNS ps"]
foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set total [total_negative_slack -max -corner $corner]
    foreach slack [list $setup $hold] {
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "$mode $corner has no constrained path"
        }
        if {$slack < 0} { set failed 1 }
    }
    puts [format "%-6s %-3s %12.1f %12.1f %14.1f" $mode $corner $setup $hold $total]
    if {$corner eq $hold_corner && $hold < $hold_floor} {
        puts [format "check_timing: hold at %s %.1f ps, under the floor of %s ps" $corner $hold $hold_floor]
        set failed 1
    }
}
if {$failed} {
    report_checks -path_delay min_max -group_path_count 1 -format end
    fail "slack under its floor in $mode"
}
puts "check_timing: PASS $mode"
