proc fail {message} {
    puts "timing_report: FAIL $message"
    exit 1
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# INPUTS
set input [setting TIMING_REPORT_INPUT]
set spef [setting TIMING_REPORT_SPEF]
set work [setting TIMING_REPORT_WORK]
set hold_pattern [setting TIMING_REPORT_HOLD_PATTERN hold*]
set hold_paths [setting TIMING_REPORT_HOLD_PATHS 10]
if {$input eq "" || $work eq ""} { fail "give TIMING_REPORT_INPUT (an .odb, or a netlist with TIMING_REPORT_SPEF) and TIMING_REPORT_WORK" }
if {![file readable $input]} { fail "cannot read $input" }
if {[string match *.odb $input]} {
    set spef ""
} elseif {$spef eq "" || ![file readable $spef]} {
    fail "a netlist needs its slow-corner SPEF in TIMING_REPORT_SPEF"
}
foreach name {BUILD_DIR CELL_DIR SDC_FILE THREADS} {
    if {![info exists ::env($name)]} { fail "$name is not set; run with the flow's environment" }
}
file mkdir $work

# SESSION
# The slow corner is loaded alone, so every arrival and slack below is the SS figure.
set ::env(ONLY_CORNER) slow
set stage_input $input
set ::clock_tree_built 1
if {[catch {source [file join [file dirname [info script]] .. flow session.tcl]} message]} {
    fail "cannot open $input: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { fail "$input holds no design" }
set corner [lindex [dict keys $corners] 0]
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted as the ECO and finish stages do it. A database of the tree
# stage is estimated from placement, with the clock wires on the tree's layer as cts.tcl has it.
set routed 0
if {$spef eq ""} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
    }
}
if {$spef ne ""} {
    read_spef -corner $corner $spef
    set parasitics "SPEF $spef"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::extract_tool_options
    if {![llength $::extract_tool_options]} {
        write_spef $work/extracted.spef
        read_spef -corner $corner $work/extracted.spef
    }
    set parasitics "extracted from the routing"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# CONSTRAINTS
# The port budgets count from the tree's mean arrival, so the SDC is read again on the
# parasitics. This time the test pins are held low, as functional mode has them, which
# drops the shift paths that the flow keeps for its hold repair.
set ::scan_pins_free 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ENDPOINTS
# The worst path of each endpoint in each path group. An endpoint that two clocks reach (a
# crossing and its own clock's paths) has one line for each.
set path_columns "endpoint\tstartpoint\tslack\tarrival\trequired\tstart_clock\tend_clock"
proc path_line {end} {
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $end $side]
        lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
    }
    join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
              [get_property $end slack] [get_property $end arrival] [get_property $end required] {*}$clocks] \t
}
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} { fail "no constrained endpoint in $input" }
set out [open $work/endpoints.tsv w]
puts $out $path_columns
set worst ""
foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    puts $out [path_line $end]
}
close $out
set design_worst [worst_slack -max]
if {abs($worst - $design_worst) > 0.01} {
    fail "the endpoints' worst slack $worst differs from the design's $design_worst"
}

# SRAM READS
# A read from a macro is seldom the worst path of its endpoint, so the paths from the
# macros are found apart for the list of their class.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
set out [open $work/macro_paths.tsv w]
puts $out $path_columns
if {[llength $macros]} {
    foreach end [find_timing_paths -path_delay max -from [get_cells $macros] -group_path_count 10000000 -endpoint_path_count 1] {
        puts $out [path_line $end]
    }
}
close $out

# CLOCK PINS
# Every register, latch, macro and clock gate, with the arrival at its clock pin and its
# way back to the clock port. The tree is walked in the database, a net at a time.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
# the database keeps the DEF escapes in some names, which the timer drops
proc plain {object} { string map {\\ {}} [$object getName] }
proc tree_way {net} {
    global ways
    set name [$net getName]
    if {[info exists ways($name)]} { return $ways($name) }
    set inst [driver $net]
    if {$inst eq ""} {
        set bterms [$net getBTerms]
        set way [list 0 {} [expr {[llength $bterms] ? [plain [lindex $bterms 0]] : "undriven"}]]
    } else {
        set master [[$inst getMaster] getName]
        set gates {}
        if {[string match ICG* $master]} {
            set next [$inst findITerm CLK]
            set gates [list [plain $inst]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set next [$inst findITerm A]
        } else {
            set next "NULL"
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            set way [list 1 $gates [plain $inst]]
        } else {
            lassign [tree_way [$next getNet]] levels upstream root
            set way [list [expr {$levels + 1}] [concat $upstream $gates] $root]
        }
    }
    set ways($name) $way
    return $way
}
proc arrival {pin side} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e9} { return "" }
    return [format %.3f $time]
}

set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] { lappend clock_pins $pin register }
foreach pin [all_registers -level_sensitive -clock_pins] { lappend clock_pins $pin latch }
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_pins [get_pins [$inst getName]/CLK] gate
    }
}
set out [open $work/clock_pins.tsv w]
puts $out "instance\tmaster\tkind\tpin\tlate\tearly\tlevels\tgates\troot"
set counted 0
foreach {pin kind} $clock_pins {
    set full [get_full_name $pin]
    set slash [string last / $full]
    set name [string range $full 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name in the database" }
    set master [$inst getMaster]
    if {[$master isBlock]} { set kind macro }
    set iterm [$inst findITerm [string range $full [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        set way {0 {} unconnected}
    } else {
        set way [tree_way [$iterm getNet]]
    }
    lassign $way levels gates root
    puts $out [join [list $name [$master getName] $kind [string range $full [expr {$slash + 1}] end] \
                         [arrival $pin max] [arrival $pin min] $levels [join $gates ,] $root] \t]
    incr counted
}
close $out
if {!$counted} { fail "no register clock pin in $input" }

# HOLD BUFFERS
# The worst setup slack through each buffer of the hold repair, and the worst path through
# the worst few of them, whatever their slack.
set out [open $work/hold_buffers.tsv w]
puts $out "instance\tmaster\tslack\tstartpoint\tendpoint\tpath_slack"
set buffers {}
foreach inst [$block getInsts] {
    if {![string match $hold_pattern [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getMTerm]; break }
    }
    if {$output eq ""} continue
    set pin [get_pins [$inst getName]/[$output getName]]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e9} { set slack "" }
    lappend buffers [list [plain $inst] [[$inst getMaster] getName] $slack $pin]
}
set ranked [lsort -real -index 2 [lmap buffer $buffers { expr {[lindex $buffer 2] ne "" ? $buffer : [continue]} }]]
set traced 0
foreach buffer $buffers {
    lassign $buffer name master slack pin
    set path {"" "" ""}
    if {[lsearch -exact -index 0 [lrange $ranked 0 [expr {$hold_paths - 1}]] $name] >= 0} {
        set found [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $found]} {
            set end [lindex $found 0]
            set path [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                          [get_property $end slack]]
            incr traced
        }
    }
    puts $out [join [list $name $master $slack {*}$path] \t]
}
close $out

# RUN
set out [open $work/run.tsv w]
puts $out "input\t[file normalize $input]"
puts $out "sdc\t[file normalize $::env(SDC_FILE)]"
puts $out "corner\t$corner"
puts $out "parasitics\t$parasitics"
foreach clock [all_clocks] { puts $out "period\t[get_name $clock]\t[get_property $clock period]" }
puts $out "worst_slack\t$design_worst"
puts $out "total_negative_slack\t[total_negative_slack -max]"
puts $out "endpoints\t[llength $ends]"
puts $out "clock_pins\t$counted"
puts $out "hold_pattern\t$hold_pattern"
puts $out "hold_buffers\t[llength $buffers]"
puts $out "hold_traced\t$traced"
close $out
puts "timing_report: [llength $ends] endpoints, $counted clock pins, [llength $buffers] hold buffers, worst slack [format %.1f $design_worst] ps"
