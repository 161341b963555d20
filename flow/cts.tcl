set stage_input $::env(BUILD_DIR)/place/dspc.odb
source [file join [file dirname [info script]] session.tcl]
set block [ord::get_db_block]

# ROOT GATES
# The unit clock gates go to the middle of the core, where the trunk from the south pin ends.
# A register that drives a gate's enable goes beside it, since the enable is launched at
# leaf insertion delay and captured near the root. A root gate is an ICG on the clock port's
# own net inside a gate unit (u_cg_* of a unit, u_cg of a lane); the word gates on that net
# sit in other units. A level has one gate a lane and six unit gates.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set row_step [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set root_net [[$block findBTerm core_clk] getNet]
set gates [lsort [lmap iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    expr {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {(^|\.)u_cg(_[a-z]+)?\.[^.]+$} [$inst getName]] ? $inst : [continue]}
}]]
if {[llength $gates] != $lanes + 6} {
    error "cts: [llength $gates] root clock gates on [$root_net getName], where $lanes lanes need [expr {$lanes + 6}]"
}
puts "cts: [llength $gates] root clock gates: [lmap gate $gates { $gate getName }]"

proc output_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
set offset [expr {-([llength $gates] - 1) * $step / 2}]
set enable_registers {}
foreach gate $gates {
    set x [expr {$middle_x + $offset}]
    $gate setLocation $x $middle_y
    # the scan flops have only QN, so an inverter may stand between register and gate
    set driver [output_driver [[$gate findITerm ENA] getNet]]
    set between {}
    while {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]] && [llength $between] < 2} {
        lappend between $driver
        set driver [output_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]]} {
        set row 0
        foreach inst [concat $between [list $driver]] {
            $inst setLocation $x [expr {$middle_y + [incr row] * $row_step}]
        }
        dict set enable_registers $gate $driver
    } else {
        error "cts: the enable of [$gate getName] does not come straight from a register"
    }
    incr offset $step
}
detailed_placement

# The tree builder resizes a clock gate and moves it toward its sinks unless the gate is
# locked, which took every root gate up to 75 um from the middle, so the gates stay locked.
foreach gate $gates { $gate setPlacementStatus LOCKED }

# SRAM CLOCKS
# The macros come off the tree so that it balances the registers alone. Each is hung back on
# its own wrapper's branch, a few buffers ahead of the wrapper registers, which gives the SRAM
# its early clock for the 50 ps input hold.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# TREE
# Clock nets take only the approved clock cells, so every other buffer and inverter is
# barred while the tree is built.
set barred [lmap cell $approved {
    expr {[regexp {^(BUF|INV|CKINV|HB)} $cell] && $cell ni $clock_cells ? $cell : [continue]}
}]
set_dont_use [get_lib_cells $barred]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets {*}$::cts_tool_options
unset_dont_use [get_lib_cells $barred]

# SRAM CLOCK BUFFERS
# Each SRAM gets a clock buffer of its own beside its pins, driven from the branch one stage
# above the planned lead, so that the 25 fF pin and its wire load no branch of the tree. The
# walk up the branch stops at a clock gate, which must gate the SRAM as it gates its wrapper.
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} { return [[$inst findITerm A] getNet] }
    }
    return ""
}
set sram_report {}
set lead_master [[ord::get_db] findMaster $sram_clock_buffer]
set tap_master [[ord::get_db] findMaster $sram_clock_tap]
dict for {macro root} $sram_clocks {
    set name [$macro getName]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set net $root
    foreach inst [$block getInsts] {
        if {[string match "$wrapper.*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            break
        }
    }
    set stages 0
    while {$stages < $sram_clock_lead + 1} {
        set up [driver_input $net]
        if {$up eq ""} break
        set net $up
        incr stages
    }
    # The tap stands by the branch's driver and drives the wire across the die. Hung straight on
    # the branch, eight such wires made the crossbar gate's registers 45 ps late.
    set driver [output_driver $net]
    if {$driver eq ""} { error "cts: no driver on [$net getName] for $name" }
    set tap [odb::dbInst_create $block $tap_master "$wrapper.sram_clock_tap"]
    set trunk [odb::dbNet_create $block "$wrapper.sram_clock_trunk"]
    $trunk setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $trunk
    lassign [$driver getLocation] x y
    $tap setLocation $x [expr {$y + $row_step}]
    $tap setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block $lead_master "$wrapper.sram_clock_buffer"]
    set sram_net [odb::dbNet_create $block "$wrapper.sram_clock"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $sram_net
    [$macro findITerm clk] connect $sram_net
    set box [$macro getBBox]
    $buffer setLocation [expr {[$box xMin] - $step}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set lead [expr {$stages - 1}]
    if {$stages < $sram_clock_lead + 1} {
        lappend sram_report "$name from [$net getName], a lead of $lead buffers (the branch ends there)"
    } else {
        lappend sram_report "$name from [$net getName], a lead of $lead buffers"
    }
}
detailed_placement

# TIMING REPAIR
# The port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ROOT GATES AFTER THE TREE
# Each root gate must still stand in the middle with its enable register beside it.
set far {}
set gate_report {}
foreach gate $gates {
    lassign [$gate getLocation] x y
    set register [dict get $enable_registers $gate]
    lassign [$register getLocation] register_x register_y
    set distance [expr {double(abs($x - $register_x) + abs($y - $register_y)) / [$block getDbUnitsPerMicron]}]
    lappend gate_report "root gate [$gate getName] at [format {%.3f %.3f} [expr {double($x) / [$block getDbUnitsPerMicron]}] \
        [expr {double($y) / [$block getDbUnitsPerMicron]}]] um, enable register [format %.2f $distance] um away"
    if {$distance > $enable_reach} { lappend far [$gate getName] }
}
if {[llength $far]} { error "cts: enable registers more than $enable_reach um from their root gates: $far" }

# REPORT
estimate_parasitics -placement
set report [open $build/cts/report.txt w]
puts $report [join $gate_report \n]
puts $report [join $sram_report \n]
foreach side {max min} name {setup hold} {
    puts $report "$name worst slack [format %.1f [worst_slack -$side]] ps, total [format %.1f [total_negative_slack -$side]] ps"
}
close $report
report_clock_skew > $build/cts/skew.txt
report_clock_latency >> $build/cts/skew.txt
report_checks -path_delay max -group_path_count 5 > $build/cts/setup.txt
report_checks -path_delay min -group_path_count 5 > $build/cts/hold.txt

global_connect

write_db $build/cts/dspc.odb
write_def $build/cts/dspc.def
