# ----------------------------------------------------------------------------
# patch.tcl
# Metal-only patch: spares rewired on the routed base
# ----------------------------------------------------------------------------
# The cones of the changed registers (FLOW_PATCH_DIR/anchors.txt, mapped onto
# the spare types in patch_mapped.v) take the nearest free spares, and kept
# tie cells whose value changes hand their net to the spare tie beside them.
# No cell is added, removed or moved. Every net whose pins change loses its
# wires; FLOW_RESULT_open.def holds the result for the router, and
# FLOW_RESULT.nets lists those nets.

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_db $::env(FLOW_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set result $::env(FLOW_RESULT)
set patch_dir $::env(FLOW_PATCH_DIR)

source $flow_dir/patch_common.tcl

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Patch ports: anchor inputs on base pins, and next states on register inputs.
set anchors [dict create]
set outputs [dict create]
set swaps {}
set register_names [dict create]
set file [open $patch_dir/anchors.txt]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 0} continue
    switch -- [lindex $line 0] {
        input  { dict set anchors [lindex $line 1] [lrange $line 2 3] }
        output {
            dict set outputs [lindex $line 1] [lindex $line 2]
            dict set register_names [lindex $line 2] [lindex $line 4]
        }
        swap   { lappend swaps [lrange $line 1 2] }
    }
}
close $file

# Mapped cells: name, master and pin-net pairs; assigns join two nets.
set file [open $patch_dir/patch_mapped.v]
set text [read $file]
close $file
set cells {}
foreach {all master name pin_text} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    if {$master in {module input output wire}} continue
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^\s()]+)\s*\)} $pin_text] {
        lappend connections $pin $net
    }
    lappend cells [list $name $master $connections]
}
set aliases [dict create]
foreach {all left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict set aliases $left $right
}

proc resolve {net} {
    global aliases
    while {[dict exists $aliases $net]} { set net [dict get $aliases $net] }
    return $net
}

# Output pins of the mapped cells are Y.
set net_cells [dict create]
set net_driver [dict create]
set cell_inputs [dict create]
foreach cell $cells {
    lassign $cell name master connections
    foreach {pin net} $connections {
        set net [resolve $net]
        dict lappend net_cells $net $name
        if {$pin eq "Y"} {
            dict set net_driver $net $name
        } else {
            dict lappend cell_inputs $name $net
        }
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

proc mean_place {places} {
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

proc anchor_place {port} {
    global anchors
    lassign [dict get $anchors $port] name
    if {$name eq "-" || [string match spare:* $name]} { return "" }
    return [centre [find_inst $name]]
}

# The places of the base cells on the anchors in the fan-in of a net.
proc cone_places {net} {
    global anchors net_driver cell_inputs
    set places {}
    set queue [list [resolve $net]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        if {[dict exists $anchors $current]} {
            set place [anchor_place $current]
            if {$place ne ""} { lappend places $place }
        } elseif {[dict exists $net_driver $current]} {
            lappend queue {*}[dict get $cell_inputs [dict get $net_driver $current]]
        }
    }
    return $places
}

# ----------------------------------------------------------------------------
# Registers that the base lacks
# ----------------------------------------------------------------------------

set name_map {}

# A new register takes the free spare flop nearest to the mean place of the
# base cells that its cone reads.
set spare_flops [dict create]
dict for {port target} $outputs {
    if {![string match spare:* $target]} continue
    set places [cone_places $port]
    if {[llength $places] == 0} { error "patch: the cone of $target reads no base cell" }
    set flop [take_spare $patch(spare_flop) [mean_place $places]]
    dict set spare_flops $target $flop
    lappend name_map [list [dict get $register_names $target] [$flop getName]]
}

proc target_inst {name} {
    global spare_flops
    if {[dict exists $spare_flops $name]} { return [dict get $spare_flops $name] }
    return [find_inst $name]
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

# Each mapped cell takes the nearest free spare of its type to the register
# that its cone feeds, so that a cone stays in one or two modules and only
# its reads of the base run long. Spread over the modules nearest to each
# input, a cone of four gates missed setup by 124 ps on its inner wires.
proc fed_register {name} {
    global cells net_cells outputs
    set queue [list $name]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach cell $cells {
            if {[lindex $cell 0] ne $current} continue
            foreach {pin net} [lindex $cell 2] {
                if {$pin ne "Y"} continue
                set net [resolve $net]
                if {[dict exists $outputs $net]} { return [dict get $outputs $net] }
                lappend queue {*}[dict get $net_cells $net]
            }
        }
    }
    error "patch: $name feeds no register"
}

set spare_of [dict create]
foreach cell $cells {
    lassign $cell name master connections
    set chosen [take_spare $master [centre [target_inst [fed_register $name]]]]
    dict set spare_of $name $chosen
    lappend name_map [list "patch/$name" [$chosen getName]]
}

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

# An anchor's net, or the nearest copy of it behind buffers of the base.
proc anchor_net {port place} {
    global anchors block
    lassign [dict get $anchors $port] name pin
    if {$name eq "-"} {
        set net [[$block findBTerm $pin] getNet]
    } else {
        set net [[[target_inst $name] findITerm $pin] getNet]
    }
    set best $net
    set best_gap ""
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set gap [distance [centre $inst] $place]
                if {$best_gap eq "" || $gap < $best_gap} {
                    set best $current
                    set best_gap $gap
                }
                continue
            }
            if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    return $best
}

# Patch nets: the register inputs that the patch drives, and new nets
# between spares.
set internal [dict create]
set anchor_loads [dict create]
dict for {port target} $outputs {
    if {![dict exists $net_driver [resolve $port]]} continue
    set register [target_inst $target]
    set net [odb::dbNet_create $block "patch_[$register getName]_next"]
    dict set internal [resolve $port] $net
    reconnect [$register findITerm D] $net
}

foreach cell $cells {
    lassign $cell name master connections
    set chosen [dict get $spare_of $name]
    foreach {pin net} $connections {
        set net [resolve $net]
        if {[dict exists $anchors $net]} {
            set target [anchor_net $net [centre $chosen]]
            dict lappend anchor_loads [$target getName] [$chosen findITerm $pin]
        } else {
            if {![dict exists $internal $net]} {
                dict set internal $net [odb::dbNet_create $block "patch_[$chosen getName]_$pin"]
            }
            set target [dict get $internal $net]
        }
        reconnect [$chosen findITerm $pin] $target
    }
}

# A base net that the patch reads far from its driver gets a spare buffer
# beside the driver, so that the patch's wire does not load the base path:
# a load 30 um away cost a CORDIC path 60 ps.
dict for {name loads} $anchor_loads {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set far 0
    foreach load $loads {
        if {[distance [centre $driver] [centre [$load getInst]]] > $patch(isolation_distance) * $dbu} { set far 1 }
    }
    if {!$far} continue
    set buffer [take_spare $patch(isolation_buffer) [centre $driver]]
    set copy [odb::dbNet_create $block "patch_[$buffer getName]_Y"]
    reconnect [$buffer findITerm A] $net
    reconnect [$buffer findITerm Y] $copy
    foreach load $loads { reconnect $load $copy }
    lappend name_map [list "patch/isolation/$name" [$buffer getName]]
}

# Outputs that the mapping ties straight to an anchor.
dict for {port target} $outputs {
    set source [resolve $port]
    if {[dict exists $net_driver $source]} continue
    if {![dict exists $anchors $source]} { error "patch: output $port has no driver in the mapped patch" }
    set register [target_inst $target]
    reconnect [$register findITerm D] [anchor_net $source [centre $register]]
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# A revision bit takes the spare tie that the layout placed beside it.
proc revision_spare {name} {
    if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]} $name -> bit]} { return "spare_revision_$bit" }
    return ""
}

# The bit's loads move to the spare's own net, so that both tie cells keep a
# net as in the base.
foreach swap $swaps {
    lassign $swap name kind
    set old [find_inst $name]
    set chosen [take_spare $kind [centre $old] [revision_spare $name]]
    set net ""
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    set spare_net ""
    foreach iterm [$chosen getITerms] {
        if {[$iterm isOutputSignal]} { set spare_net [$iterm getNet] }
    }
    if {$net eq "" || $spare_net eq "" || $net eq "NULL" || $spare_net eq "NULL"} {
        error "patch: $name or [$chosen getName] has no output net"
    }
    $old setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { reconnect $iterm $spare_net }
    }
    lappend name_map [list $name [$chosen getName]]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

set file [open $result.nets w]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $file $name
}
close $file

# What each used spare stands for, then the spare, for the equivalence jobs.
set file [open $result.map w]
foreach entry $name_map { puts $file "[lindex $entry 0] [lindex $entry 1]" }
close $file

set file [open $result.rpt w]
puts $file "spares_used     [llength $name_map]"
puts $file "nets_changed    [dict size $changed]"
foreach type [lsort [dict keys $free_spares]] {
    puts $file [format "spares_left     %-10s %d" $type [llength [dict get $free_spares $type]]]
}
foreach entry $name_map { puts $file "map  [join $entry { -> }]" }
foreach edit $edits { puts $file "edit $edit" }
close $file

write_db ${result}_open.odb
write_def ${result}_open.def
