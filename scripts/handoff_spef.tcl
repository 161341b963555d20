source [file join [file dirname [info script]] .. flow settings.tcl]

# LAYOUT
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]] 0]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(HANDOFF_DEF)

# EXTRACTION
# This runs in OpenROAD, whose extractor sign-off runs too. The layout tool's own extraction
# gives other values, so the hand-off would not carry the parasitics that sign-off timed.
# The technology LEF has no cut resistance, which the kit's setRC.tcl gives.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
