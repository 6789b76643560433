# ----------------------------------------------------------------------------
# patch_route.tcl
# Patch nets routed among the held wires of all others
# ----------------------------------------------------------------------------
# A scratch session from the DEF of the patch stage. The router also moves
# the wires of neighbouring nets, even fixed ones, so every net that the
# patch leaves alone is held: its wires become special wires, which the
# router keeps and routes around. Only the nets listed in FLOW_PATCH_NETS are
# routed; the patch splices their wires into its DEF afterwards.

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_def $::env(FLOW_PATCH_OPEN_DEF)
set block [ord::get_db_block]

set file [open $::env(FLOW_PATCH_NETS)]
set patch_nets [dict create]
foreach name [split [string trim [read $file]] "\n"] { dict set patch_nets $name 1 }
close $file

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "patch route: $held nets held with $shapes shapes, [dict size $patch_nets] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $patch(bottom_layer)-$patch(top_layer)
global_route -verbose
detailed_route -output_drc $::env(FLOW_RESULT)_drc.rpt \
    -bottom_routing_layer $patch(bottom_layer) -top_routing_layer $patch(top_layer) -verbose 1

write_def $::env(FLOW_RESULT).def
