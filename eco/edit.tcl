# The patch's connections on the routed base. Every net that gains or loses a pin loses its
# wires, and is routed again in the route session.
set stage_input $::env(ECO_BASE)
source flow/session.tcl
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

# EDITS
set changed [dict create]
set edits 0
set channel [open $::env(ECO_EDITS) r]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line verb name pin net_name
    if {$verb ne "pin"} { error "edit: unknown edit '$line'" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "edit: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "edit: $name has no pin $pin" }
    # Spares and their tie nets are kept from repair by dont_touch, which also bars edits.
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    $iterm connect $net
    dict set changed $net_name 1
    incr edits
}
close $channel

# WIRES OF THE CHANGED NETS
set rerouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set channel [open $out/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
puts "edit: $edits pin edits, [dict size $changed] nets changed, $rerouted of them lose their wires"

write_db $out/dspc.odb
write_def $out/dspc.def
