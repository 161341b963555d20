# Routes the changed nets alone. Every other net becomes special, with its wires as special
# wires, so that the router neither moves it nor routes it and sees its shapes as they are.
# The session reads the DEF, since the router stops on the database of the edit session.
source flow/settings.tcl
source eco/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(ECO_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set changed [dict create]
set channel [open $::env(ECO_CHANGED) r]
foreach name [split [string trim [read $channel]] \n] { dict set changed $name 1 }
close $channel

# HELD NETS
set held 0
set shapes 0
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# ROUTING
# The changed nets take the lowest layers only, so that the layers above keep their masks.
set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
foreach {layer adjustment} $eco_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -allow_congestion -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
write_def $out/routed.def
if {$violations > 0} { error "route: $violations violations remain" }
