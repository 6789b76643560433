# ----------------------------------------------------------------------------
# patch_common.tcl
# Spare lookup and rewiring shared by the patch stages
# ----------------------------------------------------------------------------
# Sourced with the layout loaded and block and dbu set. The stage keeps the
# nets whose pins change in 'changed' and its edits in 'edits'.

set edits {}
set changed [dict create]

proc find_inst {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "patch: no instance $name in the base"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare gate or tie cell is free while nothing reads its output, and a
# spare flop while its data input is tied. Spares go by type, whatever
# threshold flavour the flow gave them.
proc kind {master} { lindex [split $master _] 0 }

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ![string match SDF* [[$inst getMaster] getName]]} {
            set net [$iterm getNet]
            return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1}]
        }
    }
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [string match TIELO* [[[$iterm getInst] getMaster] getName]] }
    }
    return 0
}

set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(m\d+|c\d+|revision)_} [$inst getName]] || ![spare_free $inst]} continue
    dict lappend free_spares [kind [[$inst getMaster] getName]] $inst
}

# take_spare TYPE PLACE [NAME]: the free spare NAME if it has the type, else
# the nearest to PLACE
proc take_spare {type place {name ""}} {
    global free_spares
    set type [kind $type]
    if {![dict exists $free_spares $type] || [llength [dict get $free_spares $type]] == 0} {
        error "patch: no free spare $type"
    }
    foreach inst [dict get $free_spares $type] {
        if {[$inst getName] eq $name} {
            dict set free_spares $type [lsearch -all -inline -not -exact [dict get $free_spares $type] $inst]
            return $inst
        }
    }
    set best ""
    foreach inst [dict get $free_spares $type] {
        set gap [distance [centre $inst] $place]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    dict set free_spares $type [lsearch -all -inline -not -exact [dict get $free_spares $type] $best]
    return $best
}

proc note_net {net} {
    global changed
    if {$net ne "NULL"} { dict set changed [$net getName] $net }
}

# Spares and their tie nets were kept from repair; the patch frees what it
# edits.
proc reconnect {iterm net} {
    global edits
    note_net [$iterm getNet]
    [$iterm getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
    lappend edits "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> [$net getName]"
}

