# Usage: gatesyn tools/synth.tcl -sources FILE -sdc FILE -cells DIR -out DIR ?-top NAME? ?-threads N? ?-effort E? ?-period PS?
#        ?-registers keep|free?
# FILE after -sources is design.json or a list of RTL files, one a line.

array set option {-top dspc -threads 8 -period "" -effort high -registers free}
foreach {name value} $argv { set option($name) $value }
foreach name {-sources -sdc -cells -out} {
    if {![info exists option($name)]} { error "synth.tcl: $name is missing" }
}
set platform $env(FLOW_HOME)/platforms/asap7
set top $option(-top)
set out $option(-out)
file mkdir $out

proc read_lines {path} {
    set channel [open $path r]
    set lines {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} { lappend lines $line }
    }
    close $channel
    return $lines
}

# SOURCES
set includes {}
set defines {}
if {[string match *.json $option(-sources)]} {
    set channel [open $option(-sources) r]
    set text [read $channel]
    close $channel
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> quoted]} { error "synth.tcl: no files in $option(-sources)" }
    set sources [regexp -all -inline {[^",\s]+} $quoted]
    if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> quoted]} {
        foreach folder [regexp -all -inline {[^",\s]+} $quoted] { lappend includes -include $folder }
    }
    # The level's macros, such as a derivative's lane count. The bench's own go first, since
    # they are the testbench's alone.
    regsub {"bench"\s*:\s*\{([^{}]|\{[^{}]*\})*\}} $text {} design_text
    if {[regexp {"defines"\s*:\s*\{([^\}]*)\}} $design_text -> pairs]} {
        foreach {- name value} [regexp -all -inline {"([^"]+)"\s*:\s*"?([^",\s]*)"?} $pairs] {
            lappend defines -define $name=$value
        }
    }
} else {
    set sources [read_lines $option(-sources)]
}
if {![llength $sources]} { error "synth.tcl: no RTL files" }

# LIBRARIES
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $libraries
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# CELLS
# Flops map to DFFHQN alone, since only those have a scan twin (SDFH) for the swap after the
# floorplan. Clock gates stay as the wrappers instantiate them.
set barred [read_lines $option(-cells)/dont_use.txt]
foreach cell [read_lines $option(-cells)/approved.txt] {
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell] && ![string match DFFHQNx* $cell]} { lappend barred $cell }
}
set_dont_use -quiet $barred
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Since the outline was frozen, registers that are constant or equal from reset on are dropped
# or merged (101 on the frozen RTL). keep holds every one of them, as before the freeze.
if {$option(-registers) eq "keep"} {
    set_register_policy keep
    set_keep_registers
}
set_design_rules -same_polarity

# DESIGN
set_thread_count [expr {min($option(-threads), 8)}]
read_rtl -top $top {*}$includes {*}$defines $sources
link_design $top
read_sdc -read_dir /opt/signoff $option(-sdc)

set words [list -effort $option(-effort) -stages $out/stages]
if {$option(-period) ne ""} { lappend words -period $option(-period) }
synthesize {*}$words

# RESULTS
write_netlist $out/$top.v
report_results > $out/report.txt
report_cell_usage >> $out/report.txt
report_checks -path_count 5 >> $out/report.txt
report_estimate > $out/estimate.txt
