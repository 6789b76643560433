# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, one clock domain each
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
# Order
# ----------------------------------------------------------------------------

# The scan ports sit on the west edge, so every chain starts and ends there.
# The core flops are cut into equal stripes from south to north, one a chain.
# Each chain runs east through the southern half of its stripe and back west
# through the northern half, in narrow columns that alternate up and down.
proc columns {flops column ascending} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set index [expr {$x / $column}]
        set along [expr {$index % 2 == 0 ? $y : -$y}]
        lappend keyed [list [expr {$ascending ? $index : -$index}] $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc round_trip {flops column} {
    set sorted [lsort -integer -index 2 $flops]
    set half [expr {[llength $sorted] / 2}]
    concat [columns [lrange $sorted 0 [expr {$half - 1}]] $column 1] \
        [columns [lrange $sorted $half end] $column 0]
}

set column_width [expr {round($scan(column) * $dbu)}]
set core_flops [lsort -integer -index 2 $core_flops]
set core_chains [expr {$scan(chains) - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set members($chain) [round_trip [lrange $core_flops $first $last] $column_width]
}
set members($scan(register_chain)) [round_trip $register_flops $column_width]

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
