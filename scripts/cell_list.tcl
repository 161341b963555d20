#!/usr/bin/env tclsh
# Usage: tclsh scripts/cell_list.tcl ?-platform DIR? ?-out DIR?

set platform ""
if {[info exists env(FLOW_HOME)]} { set platform $env(FLOW_HOME)/platforms/asap7 }
set out build/cells
foreach {option value} $argv {
    switch -- $option {
        -platform { set platform $value }
        -out      { set out $value }
        default   { puts stderr "cell_list: unknown option $option"; exit 2 }
    }
}

proc fail {message} {
    puts stderr "cell_list: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        if {[catch {zlib gunzip $data} data]} { fail "cannot unpack $path" }
    }
    return $data
}

# LIBERTY
if {$platform eq "" || ![file isdirectory $platform/lib/NLDM]} {
    fail "no ASAP7 Liberty folder under '$platform'"
}
set flavours {L LVT R RVT SL SLVT}
set groups {AO INVBUF OA SEQ SIMPLE}
set files {}
foreach group $groups {
    foreach {tag vt} $flavours {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { fail "expected one SS library for $group $vt, found [llength $found]" }
        lappend files {*}$found
    }
}
# the SRAM threshold flavour and the multi-bit stand-ins only feed the dont-use list
set others [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]

array set inputs {}
array set sequential {}
foreach path [lsort -unique [concat $files $others]] {
    set text [read_text $path]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    if {![llength $starts]} { fail "no cells in $path" }
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $starts [expr {2 * $index}]] first
        lassign [lindex $starts [expr {2 * $index + 1}]] name_first name_last
        set name [string range $text $name_first $name_last]
        set last [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] - 1 : "end"}]
        set body [string range $text $first $last]
        set inputs($name) [regexp -all {direction\s*:\s*"?input"?} $body]
        set sequential($name) [regexp {\n\s*(ff|latch|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell} $body]
        set source($name) [expr {$path in $files}]
    }
}

# RULES
proc flavour {name} {
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> tag]} { return $tag }
    return ""
}
proc base {name} { regsub {_ASAP7_75t_[A-Z]+$} $name {} }
proc drive {name} {
    if {[regexp {x(\d+)(?:p(\d+))?[A-Za-z]*$} [base $name] -> whole part]} {
        return [expr {$whole + ($part eq "" ? 0 : "0.$part")}]
    }
    return 0
}
# AOI, OAI and the compound forms such as A2O1A1O1I and O2A1O1I
proc inverting_compound {name} {
    regexp {^(AOI[0-9]+|OAI[0-9]+|[AO][0-9]+[AO][0-9A-Z]*I)(x|xp)[0-9]} [base $name]
}

set approved {}
set rejected {}
set slvt_excluded {}
set clock_cells {}
foreach name [lsort [array names inputs]] {
    set tag [flavour $name]
    set reason ""
    if {!$source($name) || $tag ni {L R SL}} {
        set reason flavour
    } elseif {[string match *xp33* [base $name]]} {
        set reason third_drive
    } elseif {$tag eq "SL" && $sequential($name)} {
        set reason slvt_sequential
        lappend slvt_excluded $name
    } elseif {[inverting_compound $name] && $inputs($name) > 4} {
        set reason wide_inverting
    }
    if {$reason ne ""} {
        lappend rejected $name
        incr reasons($reason)
        continue
    }
    lappend approved $name
    set kind [base $name]
    if {$tag in {L R}} {
        if {[string match ICG* $kind]} {
            lappend clock_cells $name
        } elseif {[regexp {^(BUF|INV|CKINVDC)x} $kind] && [drive $name] >= 4} {
            lappend clock_cells $name
        }
    }
}

foreach required {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R ICGx2_ASAP7_75t_R DLLx1_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
    if {$required ni $approved} { fail "$required missing from the approved list" }
}

# OUTPUT
file mkdir $out
foreach {file list} [list approved.txt $approved dont_use.txt $rejected clock_cells.txt $clock_cells \
                         slvt_excluded.txt $slvt_excluded] {
    set channel [open $out/$file w]
    puts $channel [join $list \n]
    close $channel
}

set slvt 0
foreach name $approved { if {[flavour $name] eq "SL"} { incr slvt } }
puts [format "%-22s %5d (SLVT %d)" approved [llength $approved] $slvt]
puts [format "%-22s %5d" dont_use [llength $rejected]]
foreach reason [lsort [array names reasons]] { puts [format "  %-20s %5d" $reason $reasons($reason)] }
puts [format "%-22s %5d" clock_cells [llength $clock_cells]]
puts [format "%-22s %5d" slvt_excluded [llength $slvt_excluded]]
