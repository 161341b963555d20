set stage_input $::env(BUILD_DIR)/floorplan/dspc.odb
source [file join [file dirname [info script]] session.tcl]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
dict for {layer strap} $grid_layers {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
foreach {lower upper} {M1 M2 M2 M5 M5 M6 M6 M7 M7 M8 M8 M9} {
    if {[dict exists $cut_pitch $lower]} {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitch $lower]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper]
    }
}

# MACRO GRID
# The SRAM supply pins are M4 bars across the whole macro, so the M5 straps that pass over
# each macro take them down.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
global_connect

# REPORT
set report [open $build/pdn/report.txt w]
foreach net {VDD VSS} {
    set shapes 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] { incr shapes [llength [$swire getWires]] }
    puts $report "$net: $shapes shapes"
}
close $report

write_db $build/pdn/dspc.odb
