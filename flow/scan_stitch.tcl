# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by clock gate group and location
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The domain of a flop is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates.
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set input [$driver findITerm CLK]
            } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
                set input [$driver findITerm A]
            } else {
                error "scan stitch: clock net [$net getName] is driven by $master"
            }
            set source [clock_source [$input getNet]]
        }
    }
    set clock_source_of($net) $source
    return $source
}

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    switch -- $clock {
        clk_core { lappend core_flops [list $inst $x $y] }
        clk_reg  { lappend register_flops [list $inst $x $y] }
        default  { error "scan stitch: [$inst getName] is clocked from '$clock'" }
    }
}

# ----------------------------------------------------------------------------
# Clock gate groups
# ----------------------------------------------------------------------------

# Flops behind one clock gate share its output net, and the gate drives them
# without a buffer between, so a hop inside a group sees no skew in shift
# mode. Each chain therefore takes whole groups, and a group is entered once.
# A net with more flops than scan(group_limit) gets a tree of its own, so its
# flops count as groups of one.
proc clock_groups {flops} {
    global scan
    set members {}
    foreach flop $flops {
        dict lappend members [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set groups {}
    dict for {net group} $members {
        if {[llength $group] > $scan(group_limit)} {
            foreach flop $group { lappend groups [list $flop] }
            continue
        }
        lappend groups $group
    }
    return $groups
}

# A group stands at the mean place of its flops.
proc group_entry {group} {
    set x 0.0
    set y 0.0
    foreach flop $group {
        set x [expr {$x + [lindex $flop 1]}]
        set y [expr {$y + [lindex $flop 2]}]
    }
    set count [llength $group]
    list [expr {round($x / $count)}] [expr {round($y / $count)}] $count $group
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The scan ports sit on the west edge, so every chain starts and ends there.
# The core groups are cut into stripes of equal flop count from south to
# north, one a chain. Each chain runs east through the southern half of its
# stripe and back west through the northern half, in narrow columns that
# alternate up and down, and each group's flops follow the column's way.
proc columns {entries column ascending} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y count group
        set index [expr {$x / $column}]
        set upward [expr {$index % 2 == 0}]
        set along [expr {$upward ? $y : -$y}]
        lappend keyed [list [expr {$ascending ? $index : -$index}] $along $upward $group]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign $entry index along upward group
        set sorted [lsort -integer -index 2 $group]
        if {!$upward} { set sorted [lreverse $sorted] }
        lappend order {*}[lmap flop $sorted { lindex $flop 0 }]
    }
    return $order
}

proc flop_count {entries} {
    set count 0
    foreach entry $entries { incr count [lindex $entry 2] }
    return $count
}

proc round_trip {entries column} {
    set sorted [lsort -integer -index 1 $entries]
    set half [expr {[flop_count $sorted] / 2}]
    set south {}
    set north {}
    set count 0
    foreach entry $sorted {
        if {$count < $half} { lappend south $entry } else { lappend north $entry }
        incr count [lindex $entry 2]
    }
    concat [columns $south $column 1] [columns $north $column 0]
}

set column_width [expr {round($scan(column) * $dbu)}]
set core_entries [lsort -integer -index 1 [lmap group [clock_groups $core_flops] { group_entry $group }]]
set register_entries [lmap group [clock_groups $register_flops] { group_entry $group }]
set core_chains [expr {$scan(chains) - 1}]
set total [flop_count $core_entries]

# Chains differ in length by one flop at most, so a group that straddles the
# end of a stripe is cut there, its southern flops closing the stripe.
set chain 0
set filled 0
set stripe {}
foreach entry $core_entries {
    set flops [lsort -integer -index 2 [lindex $entry 3]]
    while {[llength $flops] > 0} {
        set room [expr {($chain + 1) * $total / $core_chains - $filled}]
        if {$chain == $core_chains - 1 || [llength $flops] < $room} {
            lappend stripe [group_entry $flops]
            incr filled [llength $flops]
            break
        }
        lappend stripe [group_entry [lrange $flops 0 [expr {$room - 1}]]]
        incr filled $room
        set flops [lrange $flops $room end]
        set members($chain) [round_trip $stripe $column_width]
        set stripe {}
        incr chain
    }
}
set members($chain) [round_trip $stripe $column_width]
set members($scan(register_chain)) [round_trip $register_entries $column_width]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $pin connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster $scan(enable_buffer)]
set freed_ties {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    if {[llength $members($chain)] == 0} { error "scan stitch: chain $chain is empty" }
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members($chain) {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # scan_out is tied low in the RTL behind a port buffer; that buffer now
    # takes the end of the chain.
    set out_net [port_net $block "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        lappend freed_ties [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] eq $out_net} { $iterm disconnect }
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
    }
    puts [format "Scan chain %2d: %5d flops" $chain [llength $members($chain)]]
}

# Tie cells left without loads go.
foreach net [lsort -unique $freed_ties] {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
    set tie [[lindex [$net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [open $::env(FLOW_RESULT).chains w]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    foreach inst $members($chain) { puts $record "$chain [$inst getName]" }
}
close $record
