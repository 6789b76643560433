# ----------------------------------------------------------------------------
# place_pins.tcl
# Places the block pins in the order of the pin list
# ----------------------------------------------------------------------------

# Pins of an edge are spread evenly over its span in list order, with a few
# empty slots between groups. The south edge spans the core width; the west
# edge spans the south band under the lowest macro.

set pin_list [file join [file dirname [info script]] tfoe_pins.csv]

proc expand_port {port} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> name first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        set bits {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend bits "$name\[$bit\]" }
        return $bits
    }
    return [list $port]
}

proc track_positions {layer axis} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$axis eq "x"} { return [$grid getGridX] }
    return [$grid getGridY]
}

proc nearest_track {tracks value} {
    set low 0
    set high [expr {[llength $tracks] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $tracks $middle] <= $value} { set low $middle } else { set high $middle }
    }
    set below [lindex $tracks $low]
    set above [lindex $tracks $high]
    expr {$value - $below <= $above - $value ? $below : $above}
}

# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

set edge_pins(south) {}
set edge_pins(west) {}
set listed {}
set file [open $pin_list]
while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$line eq "edge,group,port"} continue
    lassign [split $line ,] edge group port
    if {![info exists edge_pins($edge)]} { error "pin list: unknown edge $edge in '$line'" }
    foreach name [expand_port $port] {
        if {[dict exists $listed $name]} { error "pin list: $name is listed twice" }
        dict set listed $name $edge
        lappend edge_pins($edge) [list $group $name]
    }
}
close $file

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports $name
    if {![dict exists $listed $name]} { error "pin list: port $name is not listed" }
}
dict for {name edge} $listed {
    if {$name ni $ports} { error "pin list: $name is no port of the design" }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set lowest_macro $core_y1
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
    if {$bottom < $lowest_macro} { set lowest_macro $bottom }
}

set spans(south) [list [expr {$core_x0 + $pins(edge_margin)}] [expr {$core_x1 - $pins(edge_margin)}]]
set spans(west) [list [expr {$core_y0 + $pins(edge_margin)}] [expr {$lowest_macro - $pins(edge_margin)}]]

foreach edge {south west} {
    set entries $edge_pins($edge)
    set groups [llength [lsort -unique [lmap entry $entries { lindex $entry 0 }]]]
    set slots [expr {[llength $entries] + ($groups - 1) * $pins(group_gap)}]
    lassign $spans($edge) start end
    set pitch [expr {($end - $start) / ($slots - 1)}]
    set layer $pins(${edge}_layer)
    set tracks [track_positions $layer [expr {$edge eq "south" ? "x" : "y"}]]

    set slot 0
    set previous ""
    foreach entry $entries {
        lassign $entry group name
        if {$previous ne "" && $group ne $previous} { incr slot $pins(group_gap) }
        set previous $group
        set along [expr {$start + $slot * $pitch}]
        set along [expr {double([nearest_track $tracks [expr {round($along * $dbu)}]]) / $dbu}]
        if {$edge eq "south"} {
            set location [list $along 0]
        } else {
            set location [list 0 $along]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr slot
    }
    puts [format "Pins: %d on the %s edge at a pitch of %.3f um on %s" [llength $entries] $edge $pitch $layer]
}
