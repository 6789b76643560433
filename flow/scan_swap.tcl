# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops to scan flops, clock gates onto the scan enable
# ----------------------------------------------------------------------------

proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[regexp $pattern $name]} { return 1 }
    }
    return 0
}

set scan_enable [[$block findBTerm $scan(enable_port)] getNet]
if {$scan_enable eq "NULL"} { error "scan swap: port $scan(enable_port) has no net" }

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# The scan twin keeps D, CLK and QN, so the swap is a new instance of the same
# name on the same nets. SI stays open until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> plain flavour]} continue
    if {![dict exists $scan(flop_map) $plain]} { error "scan swap: no scan twin for $master_name" }
    set name [$inst getName]
    if {[scan_excluded $name $scan(exclude)]} {
        incr kept
        continue
    }
    set twin [[ord::get_db] findMaster "[dict get $scan(flop_map) $plain]_$flavour"]
    if {$twin eq "NULL"} { error "scan swap: no master [dict get $scan(flop_map) $plain]_$flavour" }

    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers to 0. In shift
# every gate must pass the clock, so those test enables join scan_en too,
# which is 0 in functional mode.
set joined 0
set tie_cells {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend tie_cells [$iterm getInst] }
        }
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
}

# Tie cells that drive nothing any more go.
set removed 0
foreach cell [lsort -unique $tie_cells] {
    if {![string match TIE* [[$cell getMaster] getName]]} {
        error "scan swap: a clock gate test enable was driven by [$cell getName]"
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr removed
    }
}

puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept, $joined clock gates joined to $scan(enable_port), $removed tie cells removed"
