# LIBERTY OF ONE CORNER
# As the layout sessions read it, with the sequential views taken from the copies that
# scripts/icg_liberty.py writes.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        # the kit ships two fast SIMPLE RVT views; the older one matches the other corners
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${liberty_corner}_nldm_*.lib*]]
        if {![llength $found]} { error "no $liberty_corner Liberty for $group $vt" }
        set file [lindex $found 0]
        if {$group eq "SEQ"} { set file $::env(ICG_LIBERTY)/[file tail [regsub {\.gz$} $file {}]] }
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
