# ----------------------------------------------------------------------------
# spares.tcl
# Spare cells: logic modules over the standard-cell area, delay-cell modules
# beside the SRAM inputs, and a free tie cell beside each revision bit
# ----------------------------------------------------------------------------
# Sourced by the placement stage after the timing-driven global placement,
# before the scan chains are stitched (specification, spare cells). Gates and tie cells
# are kept from repair (dont_touch); flops stay free for the tree builder, are
# clocked from spare(clock_port) and join the core scan chains with the other
# flops. Every spare is legalized here and then held (FIRM), so that later
# placement and repair keep the plan's spread. The list of spares goes to
# FLOW_RESULT.spares.

proc spare_master {name} {
    global spare
    set master [[ord::get_db] findMaster "${name}_ASAP7_75t_$spare(flavour)"]
    if {$master eq "NULL"} { error "spares: no cell ${name}_ASAP7_75t_$spare(flavour)" }
    return $master
}

proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "spares: [$inst getName] has no output"
}

# A free tie cell drives a net of its own with no load, so that a patch
# which uses it moves loads only and every tie cell keeps its net.
proc spare_tie_net {tie} {
    global block spare_nets
    set net [odb::dbNet_create $block "[$tie getName]_out"]
    [spare_output $tie] connect $net
    lappend spare_nets $net
}

# spare_module PREFIX CONTENT X Y: the cells of CONTENT (name count pairs) at
# X Y in database units, every input but a flop's scan pins and clock on one
# new tie-low cell, and a free tie-high cell
proc spare_module {prefix content x y} {
    global block spare scan spare_list spare_nets
    set tie [odb::dbInst_create $block [spare_master $spare(tie_low)] "${prefix}_tie_low"]
    set tie_net [odb::dbNet_create $block "${prefix}_tie"]
    [spare_output $tie] connect $tie_net
    lappend spare_nets $tie_net
    set high [odb::dbInst_create $block [spare_master $spare(tie_high)] "${prefix}_tie_high"]
    spare_tie_net $high
    set cells [list $tie $high]
    set clock_net [[$block findBTerm $spare(clock_port)] getNet]
    set enable_net [[$block findBTerm $scan(enable_port)] getNet]
    foreach {name count} $content {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [spare_master $name] "${prefix}_[string tolower $name]_$k"]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch -- [[$iterm getMTerm] getName] {
                    CLK     { $iterm connect $clock_net }
                    SE      { $iterm connect $enable_net }
                    SI      { }
                    default { $iterm connect $tie_net }
                }
            }
            lappend cells $inst
        }
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spare_list $inst
    }
}

set spare_list {}
set spare_nets {}
set spare_pitch [expr {round($spare(pitch) * $dbu)}]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Logic modules, in proportion to the placed cell area of each tile
# ----------------------------------------------------------------------------

set tile_area [dict create]
set tile_cells [dict create]
set total_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {($x - [$core xMin]) / $spare_pitch}] [expr {($y - [$core yMin]) / $spare_pitch}]]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![dict exists $tile_area $key]} { dict set tile_area $key 0.0 }
    dict set tile_area $key [expr {[dict get $tile_area $key] + $area}]
    dict lappend tile_cells $key [list $x $y]
    set total_area [expr {$total_area + $area}]
}

# Largest remainders, so that the shares add up to spare(modules).
set shares {}
set given 0
dict for {key area} $tile_area {
    set exact [expr {$spare(modules) * $area / $total_area}]
    set whole [expr {int($exact)}]
    incr given $whole
    lappend shares [list $key $whole [expr {$exact - $whole}]]
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set i 0} {$i < $spare(modules) - $given} {incr i} {
    lset shares $i 1 [expr {[lindex $shares $i 1] + 1}]
}

# A tile with k modules cuts its cells into k groups of equal count from west
# to east, and a module stands at the mean place of each group.
set module 0
foreach share [lsort -index 0 $shares] {
    lassign $share key count
    if {$count == 0} continue
    set cells [lsort -integer -index 0 [dict get $tile_cells $key]]
    set size [llength $cells]
    for {set k 0} {$k < $count} {incr k} {
        set group [lrange $cells [expr {$k * $size / $count}] [expr {($k + 1) * $size / $count - 1}]]
        set sum_x 0
        set sum_y 0
        foreach cell $group {
            incr sum_x [lindex $cell 0]
            incr sum_y [lindex $cell 1]
        }
        spare_module [format "spare_m%03d" $module] $spare(module) \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        incr module
    }
}

# ----------------------------------------------------------------------------
# Delay-cell modules beside the SRAM inputs
# ----------------------------------------------------------------------------

# The module stands spare(channel_gap) outside the pin edge of each macro, at
# the middle of its signal pins.
set gap [expr {round($spare(channel_gap) * $dbu)}]
set macro_index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set sum_x 0
    set sum_y 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr pin_count
    }
    set box [$inst getBBox]
    set pin_x [expr {$sum_x / $pin_count}]
    set y [expr {$sum_y / $pin_count}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {[$box xMin] - $gap}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    spare_module [format "spare_c%02d" $macro_index] $spare(channel_module) $x $y
    incr macro_index
}

# ----------------------------------------------------------------------------
# Revision bits
# ----------------------------------------------------------------------------

# Beside the tie cell of each revision bit stands one of the other value.
foreach inst [$block getInsts] {
    if {![regexp {^u_register_file\.u_revision\.g_bit\\?\[(\d+)\\?\]\.g_value\.u_tie$} [$inst getName] -> bit]} continue
    set other [expr {[string match TIEHI* [[$inst getMaster] getName]] ? $spare(tie_low) : $spare(tie_high)}]
    set tie [odb::dbInst_create $block [spare_master $other] "spare_revision_$bit"]
    spare_tie_net $tie
    lassign [$inst getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_list $tie
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Legal places, held
# ----------------------------------------------------------------------------

detailed_placement
set record [open $::env(FLOW_RESULT).spares w]
set spare_area 0.0
foreach inst $spare_list {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} { $inst setDoNotTouch 1 }
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $record [format "%s %s %.3f %.3f" [$inst getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $record
foreach net $spare_nets { $net setDoNotTouch 1 }
puts [format "Spare cells: %d in %d logic modules and %d SRAM modules, %.1f um2" \
    [llength $spare_list] $module $macro_index $spare_area]
