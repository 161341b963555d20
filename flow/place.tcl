set stage_input $::env(BUILD_DIR)/pdn/dspc.odb
source [file join [file dirname [info script]] session.tcl]
set block [ord::get_db_block]

# REGIONS
set dbu [$block getDbUnitsPerMicron]
set region_boxes {}
foreach {name box patterns} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} { error "place: region $name holds no instance" }
    puts "place: region $name holds $members instances"
    lappend region_boxes $region [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# FIRST PLACEMENT
# Repair and the clock tree add about a fifth more cells after this step, so the placer makes
# room for routes up to 90% of capacity rather than all of it.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $route_fill -density $place_density

# SPARE CELLS
# Groups of unused gates and flops for later metal-only changes. Inputs are tied low through
# tie cells in the group and outputs stay open. The flops are neither scan flops nor clock
# sinks, so the chains and the tree leave them alone.
set core [$block getCoreArea]
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_pieces [lsort -integer -index 1 $row_pieces]

# Points of the cell area, one row in every few, and the nearest such point to a position
set step [expr {round($spare_sample * $dbu)}]
set points {}
set last_y -1000000
foreach piece $row_pieces {
    lassign $piece x0 y0 x1 y1
    if {$y0 != $last_y && $y0 - $last_y < $step} continue
    set last_y $y0
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} { lappend points [list $x [expr {($y0 + $y1) / 2}]] }
}
proc nearest_point {x y} {
    set best ""
    set best_distance 1e18
    foreach point $::points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} { set best $point; set best_distance $distance }
    }
    return $best
}

# Centres on the lattice, each moved to the cell area. Where a point is left out, the centre
# within reach of it that takes in most of the points left out is added, and centres that
# others make redundant go again.
set pitch [expr {round($spare_pitch * $dbu)}]
set centres {}
for {set j 0} {[$core yMin] + $j * $pitch <= [$core yMax] + $pitch / 2} {incr j} {
    for {set i [expr {$j % 2}]} {[$core xMin] + $i * $pitch <= [$core xMax] + $pitch / 2} {incr i 2} {
        set x [expr {min([$core xMin] + $pitch / 2 + $i * $pitch, [$core xMax])}]
        set y [expr {min([$core yMin] + $pitch / 2 + $j * $pitch, [$core yMax])}]
        set point [nearest_point $x $y]
        if {[lsearch -exact $centres $point] < 0} { lappend centres $point }
    }
}
proc within {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) <= $::pitch} }
set cover [lmap point $points { set n 0; foreach centre $centres { incr n [within $point $centre] }; set n }]
while 1 {
    set missed {}
    foreach point $points n $cover { if {$n == 0} { lappend missed $point } }
    if {![llength $missed]} break
    set best ""
    set best_gain -1
    foreach candidate $points {
        if {![within $candidate [lindex $missed 0]]} continue
        set gain 0
        foreach point $missed { incr gain [within $point $candidate] }
        if {$gain > $best_gain} { set best $candidate; set best_gain $gain }
    }
    lappend centres $best
    set cover [lmap point $points n $cover { expr {$n + [within $point $best]} }]
}
for {set k [expr {[llength $centres] - 1}]} {$k >= 0} {incr k -1} {
    set centre [lindex $centres $k]
    set needed 0
    foreach point $points n $cover { if {$n == 1 && [within $point $centre]} { set needed 1; break } }
    if {$needed} continue
    set cover [lmap point $points n $cover { expr {$n - [within $point $centre]} }]
    set centres [lreplace $centres $k $k]
}

# Each group sits in four rows around its centre and is named by the centre's place in um
set tie_master [[ord::get_db] findMaster $spare_tie]
set spare_count 0
set group_names {}
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lassign $centre cx cy
    set group [format "spare_x%03d_y%03d" [expr {round(double($cx - [$core xMin]) / $dbu)}] \
                   [expr {round(double($cy - [$core yMin]) / $dbu)}]]
    if {[lsearch -exact $group_names $group] >= 0} continue
    lappend group_names $group
    set members {}
    foreach tie {tie_0 tie_1} {
        set inst [odb::dbInst_create $block $tie_master "${group}_$tie"]
        set net [odb::dbNet_create $block "${group}_${tie}_net"]
        [$inst findITerm L] connect $net
        lappend members $inst
        dict set tie_nets $tie $net
    }
    set count {}
    set input 0
    foreach {role cell} $spare_mix {
        dict incr count $role
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour] \
                      "${group}_${role}_[expr {[dict get $count $role] - 1}]"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $tie_nets tie_[expr {[incr input] % 2}]]
            }
        }
        if {$role ne "flop"} { $inst setDoNotTouch 1 }
        lappend members $inst
        incr spare_count
    }
    set widths 0
    foreach inst $members { incr widths [[$inst getMaster] getWidth] }
    set row_width [expr {$widths / 4}]
    set x [expr {$cx - $row_width / 2}]
    set row 0
    foreach inst $members {
        $inst setLocation $x [expr {$cy + ($row - 2) * round($row_height * $dbu)}]
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {$x > $cx + $row_width / 2 && $row < 3} { set x [expr {$cx - $row_width / 2}]; incr row }
    }
    foreach tie {tie_0 tie_1} { [dict get $tie_nets $tie] setDoNotTouch 1 }

    # A group whose centre lies in a region joins it, or legalisation would push it out.
    foreach {region box} $region_boxes {
        lassign $box x0 y0 x1 y1
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            foreach inst $members { $region addInst $inst }
        }
    }
}
puts "place: [llength $group_names] spare groups, $spare_count spare cells"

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
puts $report "spare groups [llength $group_names], spare cells $spare_count"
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
