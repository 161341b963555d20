set stage_input $::env(BUILD_DIR)/pdn/dspc.odb
source [file join [file dirname [info script]] session.tcl]
set block [ord::get_db_block]

# FIRST PLACEMENT
# Repair and the clock tree add about a fifth more cells after this step, so the placer makes
# room for routes up to 90% of capacity rather than all of it.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $route_fill -density $place_density

# SCAN CHAINS
proc clock_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
}
proc behind_gate {net} {
    while 1 {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_$pin"]
        $iterm connect $net
    }
    return $net
}

set core_flops {}
set noc_flops {}
array set sources {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![info exists sources($net)]} { set sources($net) [clock_source $net] }
    switch -- $sources($net) {
        core_clk { lappend core_flops [list $inst {*}[centre $inst]] }
        noc_clk  { lappend noc_flops [list $inst {*}[centre $inst]] }
        default  { error "place: [$inst getName] has no clock from a port" }
    }
}

# Chains take equal shares of all scan flops. The core flops are cut into strips by x, west
# to east, and each strip is walked up its west half and down its east half, so that a chain
# starts and ends beside its pins on the south edge. The noc flops close the last chain
# behind a lockup latch on the core clock.
set total [expr {[llength $core_flops] + [llength $noc_flops]}]
set core_flops [lsort -integer -index 1 $core_flops]
set noc_flops [lsort -integer -index 2 $noc_flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    if {$chain == $scan_chains - 1} { set length [expr {[llength $core_flops] - $first}] }
    set strip [lrange $core_flops $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $west $east] { lindex $entry 0 }]
}
lset chains end [concat [lindex $chains end] [lmap entry $noc_flops { lindex $entry 0 }]]

# The first and last flop of a chain are port registers, held to the mean clock arrival. A
# flop behind a root gate sits on a later branch of the tree, so each chain starts and ends
# on the nearest flop of the free-running clock.
proc free_running {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {[clock_source $net] eq "core_clk" && ![behind_gate $net]}
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set head [lsearch -exact [lmap inst $flops { free_running $inst }] 1]
    if {$head > 0} { set flops [linsert [lreplace $flops $head $head] 0 [lindex $flops $head]] }
    if {$chain < $scan_chains - 1} {
        set tail [lsearch -exact [lreverse [lmap inst $flops { free_running $inst }]] 1]
        if {$tail > 0} {
            set index [expr {[llength $flops] - 1 - $tail}]
            set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
        }
    }
    lset chains $chain $flops
}

# A lockup latch on the launching clock sits wherever a chain changes clock: before the noc
# flops, and after them, since the scan output's budget counts from the core clock, whose
# registers see their edge well after the noc registers in shift.
proc lockup {name data clock near} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_cell] $name]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect $clock
    set box [$near getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    return [output_net $latch Q]
}
set lockups 0
set core_clock [[$block findBTerm core_clk] getNet]
set noc_clock [[$block findBTerm noc_clk] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} { error "place: scan_in\[$chain\] has no net" }
    set domain core_clk
    foreach inst [lindex $chains $chain] {
        if {$domain eq "core_clk" && [clock_source [[$inst findITerm CLK] getNet]] eq "noc_clk"} {
            set previous [lockup "scan_lockup_$chain.noc" $previous $core_clock $inst]
            set domain noc_clk
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    if {$domain eq "noc_clk"} {
        set previous [lockup "scan_lockup_$chain.out" $previous $noc_clock $inst]
        incr lockups
    }
    # The netlist holds the output low with a tie cell, perhaps behind a buffer. Both go.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    while {$old ne "NULL" && [llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
        set driver [lindex [lmap iterm [$old getITerms] { $iterm getInst }] 0]
        set input "NULL"
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set input [[$driver findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                error "place: scan_out\[$chain\] is driven by [$driver getName]"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
        set old $input
    }
}

# REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement

# Setup repair at placement, so that the floorplan is judged on timing close to the final
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

# REPORT
estimate_parasitics -placement
set report [open $build/place/report.txt w]
set lengths [lmap chain $chains { llength $chain }]
puts $report "scan chains $lengths, lockup latches $lockups, noc flops [llength $noc_flops]"
puts $report "setup worst slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
puts $report "hold worst slack [format %.1f [worst_slack -min]] ps"
set fanout [llength [[$block findNet scan_en] getITerms]]
puts $report "scan_en drives $fanout pins directly, the rest through its buffer tree"
close $report
report_design_area
report_checks -path_delay max -group_path_count 5 > $build/place/setup.txt
report_checks -path_delay min -group_path_count 5 > $build/place/hold.txt

global_connect

write_db $build/place/dspc.odb
write_def $build/place/dspc.def
write_verilog $build/place/dspc.v
