set stage_input $::env(NETLIST)
source [file join [file dirname [info script]] session.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Synthesis maps every register to DFFHQN. Each one outside a synchronizer is replaced by its
# scan twin (the pins differ, so the master cannot be swapped in place), with the scan enable
# joined now and the scan input joined when the chains are stitched. The swap comes first
# because the outline counts the scan flops' area.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> kind flavour]} continue
    set synchronizer 0
    foreach pattern $sync_patterns { if {[string match $pattern $name]} { set synchronizer 1 } }
    if {$synchronizer} continue
    set twin [[ord::get_db] findMaster "[dict get $scan_twins $kind]_ASAP7_75t_$flavour"]
    set scan [odb::dbInst_create $block $twin "$name.scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "floorplan: $swapped flops swapped to scan flops"

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
if {[llength $outline] == 2} {
    lassign $outline core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_urx + $core_margin_x}] [expr {$core_ury + $core_margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# MACROS
proc macro_of {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} { return $inst }
    }
    error "no macro inside $wrapper"
}
set sample [[macro_of [lindex $north_row 0]] getMaster]
set macro_width [expr {double([$sample getWidth]) / $dbu}]
set macro_height [expr {double([$sample getHeight]) / $dbu}]
set slot [expr {$macro_channel + $macro_width}]
set row_start [expr {$core_llx + round(($core_width - [llength $north_row] * $slot) / 2 / $site_width) * $site_width}]
# place_macro moves each macro onto the M4 tracks that its pins need, which can lift the north
# row past the core edge by part of a track. That row then steps down one M4 pitch.
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
foreach row [list $north_row $south_row] y [list [expr {$core_ury - $macro_height}] $core_lly] orient {R0 MX} {
    set x [expr {$row_start + $macro_channel}]
    foreach wrapper $row {
        set macro [macro_of $wrapper]
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient
        set box [$macro getBBox]
        if {[$box yMax] > round($core_ury * $dbu)} {
            $macro setPlacementStatus PLACED
            place_macro -macro_name [$macro getName] -orientation $orient -exact \
                -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - $pin_pitch}]]
        }
        set x [expr {$x + $slot}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
# Every row piece must hold a tap. The endcaps, which are tap cells here, give one to each
# piece that the tap placer keeps. A piece left without one, such as a short row in a
# channel, gets one at its start.
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} { dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }
}
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
        if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1 }
    }
    if {$tapped} continue
    set tap [odb::dbInst_create $block $tap_master "TAP_short_[incr short_rows]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
}
puts "floorplan: $short_rows short rows given a tap"

# PINS
# Every signal pin keeps the place, layer and shape that it has in release 1.3, so the block
# drops into that release's place in the chip. The supply pins come with the grid.
set pins_file [file join [file dirname [info script]] $pins_def]
set channel [open $pins_file r]
set text [read $channel]
close $channel
if {![regexp {\nPINS (\d+) ;\n(.*)\nEND PINS} $text -> pin_count section]} { error "floorplan: no PINS in $pins_file" }
# The pins file is also the frozen outline: its die must be the one just made.
set die [$block getDieArea]
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> die_x die_y]} { error "floorplan: no DIEAREA in $pins_file" }
if {$die_x != [$die xMax] || $die_y != [$die yMax]} {
    error "floorplan: the die is [$die xMax] x [$die yMax], $pins_file has $die_x x $die_y"
}
set tech [ord::get_db_tech]
set placed_pins 0
foreach record [lrange [split $section ";"] 0 end-1] {
    if {![regexp {^\s*-\s+(\S+)} $record -> name]} { error "floorplan: unreadable pin record: $record" }
    if {[string match "* + SPECIAL *" $record]} continue
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $record -> status x y]} {
        error "floorplan: $name is not placed facing north in $pins_file"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: $pins_file has $name, which the netlist lacks" }
    set bpin [odb::dbBPin_create $bterm]
    set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record]
    if {![llength $shapes]} { error "floorplan: $name has no shape in $pins_file" }
    foreach {- layer x0 y0 x1 y1} $shapes {
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr placed_pins
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "floorplan: [$bterm getName] has no pin in $pins_file" }
}
puts "floorplan: $placed_pins pins placed from $pins_file"

# REPORT
set report [open $build/floorplan/report.txt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
    [expr {$core_urx + $core_margin_x}] [expr {$core_ury + $core_margin_y}]]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "scan flops $swapped, short row taps $short_rows, pins $placed_pins"
close $report

write_db $build/floorplan/$top_module.odb
