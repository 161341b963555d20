source [file join [file dirname [info script]] settings.tcl]
set ::cts_tool_options {}
set ::extract_tool_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# LIBRARIES
# A timing view is written in a session with its corner alone, so that no other corner's
# delays reach it.
if {[info exists ::env(ONLY_CORNER)]} { set corners [dict filter $corners key $::env(ONLY_CORNER)] }
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt $thresholds {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            # the kit ships two fast SIMPLE RVT views; the older one matches the other corners
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        }
    }
    # the SRAM has one timing view, which both corners take
    read_liberty -corner $corner $macro_lib
}

# DESIGN
# stage_input is the stage's netlist, the checkpoint of the stage before or a DEF
if {[string match *.odb $stage_input]} {
    read_db $stage_input
} elseif {[string match *.def $stage_input]} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_lef
    read_def $stage_input
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_lef
    read_verilog $stage_input
    link_design $top_module
}

# CONSTRAINTS
# The layout stages leave the test pins free, so that shift paths get repaired too. The hand-off
# views set the variable to 0 first and are written under the functional case analysis.
if {![info exists ::scan_pins_free]} { set ::scan_pins_free 1 }
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# CELLS
set approved [split [string trim [read [open $::env(CELL_DIR)/approved.txt]]] \n]
set clock_cells [split [string trim [read [open $::env(CELL_DIR)/clock_cells.txt]]] \n]
set_dont_use [get_lib_cells -quiet [split [string trim [read [open $::env(CELL_DIR)/dont_use.txt]]] \n]]
