# Usage: CHECK_STAGE=floorplan|place CHECK_INPUT=build/STAGE/dspc.odb ?CHECK_PINS=flow/pins.def?, in the layout tool

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHECK_INPUT)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc check {name ok detail} {
    upvar #0 misses misses
    puts [format "%-5s %-28s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
    if {!$ok} { incr misses }
}
proc um {value} { expr {double($value) / $::dbu} }

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
check outline [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
    check utilization [expr {$used <= 100.0 * $utilization_ceiling}] \
        [format "%.2f%% of the core, ceiling %.0f%%, outline sized at %.0f%%" $used [expr {100.0 * $utilization_ceiling}] \
             [expr {100.0 * $utilization}]]
} else {
    puts [format "%-5s %-28s %.2f%% of the core, after repair" info utilization $used]
}

# MACROS
set pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set order {}
foreach row [list $north_row $south_row] orient {R0 MX} edge {top bottom} {
    set xs {}
    foreach wrapper $row {
        set found [lsearch -all -inline -glob [lmap macro $macros { $macro getName }] "$wrapper.*"]
        if {[llength $found] != 1} {
            check "macro $wrapper" 0 "[llength $found] macros inside"
            continue
        }
        set macro [$block findInst [lindex $found 0]]
        set box [$macro getBBox]
        set gap [expr {$edge eq "top" ? [um [$core yMax]] - [um [$box yMax]] : [um [$box yMin]] - [um [$core yMin]]}]
        set channel 1
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $macro && [$near xMax] > [$box xMin] - $macro_channel * $dbu && [$near xMin] < [$box xMin]
                && [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} { set channel 0 }
        }
        if {[um [$box xMin]] - [um [$core xMin]] < $macro_channel} { set channel 0 }
        check "macro $wrapper" [expr {[$macro getOrient] eq $orient && $gap >= 0 && $gap < $pitch && $channel
                                       && [$macro getPlacementStatus] in {FIRM LOCKED}}] \
            [format "%s, %.3f um from the %s edge, %s channel" [$macro getOrient] $gap $edge \
                 [expr {$channel ? "free" : "blocked"}]]
        lappend xs [$box xMin]
    }
    check "macro order $edge" [expr {$xs eq [lsort -integer $xs]}] [join $row " "]
}
set blocked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set near [$macro getBBox]
        if {[$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
            incr blocked
        }
    }
}
check "rows clear of macros" [expr {$blocked == 0}] "$blocked rows cross a macro"

# PINS
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {side patterns} [list left $west_pins right $east_pins bottom [concat $south_pins core_clk scan_in* scan_out*]] {
        foreach pattern $patterns { if {[string match $pattern $name]} { set edge $side } }
    }
    set placed ""
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] == [$die xMin]} { set placed left }
            if {[$box xMax] == [$die xMax]} { set placed right }
            if {[$box yMin] == [$die yMin]} { set placed bottom }
            if {[$box yMax] == [$die yMax]} { set placed top }
            if {[[$box getTechLayer] getRoutingLevel] > 7} { set placed "[[$box getTechLayer] getName]" }
        }
    }
    if {$edge eq "" || $placed ne $edge} { lappend wrong "$name ($placed)" }
}
check "pin sides" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [lrange $wrong 0 5] : "every port on its edge"}]

# PIN ORDER
# Each edge must hold the pins of the level's pins file, in the file's order along it.
# CHECK_PINS names the file; by default it is the one that the floorplan placed.
if {[info exists ::env(CHECK_PINS)] && $::env(CHECK_PINS) ne ""} {
    set pins_file $::env(CHECK_PINS)
} else {
    set pins_file [file join [file dirname [info script]] .. flow $pins_def]
}
set channel [open $pins_file r]
set text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> file_units]
    || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> file_width file_height]
    || ![regexp {\nPINS \d+ ;\n(.*)\nEND PINS} $text -> section]} {
    error "check_floorplan: no UNITS, DIEAREA or PINS in $pins_file"
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check "pins file outline" [expr {abs($file_width / double($file_units) - $die_width) < 0.001
                                  && abs($file_height / double($file_units) - $die_height) < 0.001}] \
    [format "die %.3f x %.3f um, %s %.3f x %.3f um" $die_width $die_height [file tail $pins_file] \
         [expr {$file_width / double($file_units)}] [expr {$file_height / double($file_units)}]]

set expected [dict create left {} right {} bottom {} top {}]
foreach record [lrange [split $section ";"] 0 end-1] {
    if {[string match "* + SPECIAL *" $record]} continue
    if {![regexp {^\s*-\s+(\S+)} $record -> name]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $record -> x y]} {
        error "check_floorplan: unreadable pin record in $pins_file: $record"
    }
    set distances [list left $x right [expr {$file_width - $x}] bottom $y top [expr {$file_height - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict lappend expected $edge [list [expr {$edge in {left right} ? $y : $x}] $name]
}
set found [dict create left {} right {} bottom {} top {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set edge ""
            if {[$box xMin] == [$die xMin]} { set edge left }
            if {[$box xMax] == [$die xMax]} { set edge right }
            if {[$box yMin] == [$die yMin]} { set edge bottom }
            if {[$box yMax] == [$die yMax]} { set edge top }
            if {$edge ne ""} {
                set along [expr {$edge in {left right} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
                dict lappend found $edge [list $along [$bterm getName]]
            }
        }
    }
}
set misplaced {}
foreach edge {left right bottom top} {
    set want [lmap entry [lsort -integer -index 0 [dict get $expected $edge]] { lindex $entry 1 }]
    set have [lmap entry [lsort -integer -index 0 [dict get $found $edge]] { lindex $entry 1 }]
    if {$want eq $have} continue
    for {set k 0} {$k < max([llength $want], [llength $have])} {incr k} {
        if {[lindex $want $k] ne [lindex $have $k]} break
    }
    lappend misplaced "$edge: [llength $have] pins, [llength $want] in the file, first apart at $k\
                       ([expr {[lindex $have $k] eq {} ? {none} : [lindex $have $k]}] where the file has\
                       [expr {[lindex $want $k] eq {} ? {none} : [lindex $want $k]}])"
}
check "pin order" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join $misplaced "; "] : "every edge as in [file tail $pins_file]"}]

# LAYERS
lassign [split $signal_layers -] bottom top
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
lassign [split $clock_layers -] clock_bottom clock_top
set clock_level [[[ord::get_db_tech] findLayer $clock_top] getRoutingLevel]
check "signal layers" [expr {$top_level <= 7 && $clock_level <= 7}] "signals $signal_layers, clocks $clock_layers"
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] { if {[[$wire getTechLayer] getRoutingLevel] > 7} { incr high } }
    }
}
check "M8 and M9 power only" [expr {$high == 0}] "$high special signal shapes above M7"

if {$stage eq "floorplan"} {
    puts "$misses misses"
    exit [expr {$misses > 0}]
}

# SUPPLY PINS
set supply_pins {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { lappend supply_pins "$net none"; continue }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend supply_pins "$net [[$box getTechLayer] getName]" }
    }
}
set top_pins [lsort -unique $supply_pins]
check "supply pins on M9" [expr {$top_pins eq {{VDD M9} {VSS M9}}}] $top_pins

# SCAN CHAINS
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} { set next [[$inst findITerm CLK] getNet] }
            if {[regexp {^(BUF|INV|CKINV)} $master]} { set next [[$inst findITerm A] getNet] }
        }
        set net $next
    }
    return ""
}
proc next_stage {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] } }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} { lappend found $inst }
            if {$pin eq "D" && [string match DLL* $master]} { lappend found $inst }
            if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} { lappend nets [[$inst findITerm Y] getNet] }
        }
    }
    return $found
}

set scan_total 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total } }
set lengths {}
set seen 0
set faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set domain core_clk
    set latched 0
    set last ""
    while 1 {
        set found [next_stage $net]
        if {[llength $found] != 1} { lappend faults "chain $chain branches or stops after $length"; break }
        set step [lindex $found 0]
        if {[string match scan_out* $step]} {
            if {$step ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends on $step" }
            # the scan output's budget counts from the core clock
            if {$domain ne "core_clk" && !$latched} { lappend faults "chain $chain leaves $domain without a lockup latch" }
            break
        }
        set master [[$step getMaster] getName]
        if {[string match DLL* $master]} {
            set latched 1
            set net [[$step findITerm Q] getNet]
            continue
        }
        if {![string match SDFH* $master]} { lappend faults "chain $chain holds [$step getName] ($master)" }
        set source [clock_source [[$step findITerm CLK] getNet]]
        if {$source ne $domain} {
            if {$domain eq "noc_clk" || !$latched} { lappend faults "chain $chain enters $source at [$step getName] without a lockup latch" }
            set domain $source
        }
        set latched 0
        incr length
        set last [$step getName]
        set net [[$step findITerm QN] getNet]
    }
    foreach pattern $sync_patterns {
        if {[string match $pattern $last]} { lappend faults "chain $chain ends on the synchronizer $last" }
    }
    lappend lengths $length
    incr seen $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check "scan chains" [expr {[llength $lengths] == 8 && ![llength $faults]}] \
    [expr {[llength $faults] ? [lrange $faults 0 3] : "8 chains, lockup latch at each change of clock"}]
check "chain lengths" [expr {$shortest > 0 && $longest <= 1.02 * $shortest}] $lengths
check "scan flops covered" [expr {$seen == $scan_total}] "$seen of $scan_total"

puts "$misses misses"
exit [expr {$misses > 0}]
