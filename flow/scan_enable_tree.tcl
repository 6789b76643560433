# ----------------------------------------------------------------------------
# scan_enable_tree.tcl
# Buffer tree of the scan enable, clustered by location
# ----------------------------------------------------------------------------

# The sinks are split in halves along the longer side of their box until each
# group is within the fanout, and each group gets a buffer at its centre. The
# buffers are then the sinks of the next level, up to the port.

proc split_groups {sinks fanout} {
    if {[llength $sinks] <= $fanout} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [split_groups [lrange $sorted $half end] $fanout]
}

set enable_net [[$block findBTerm $scan(enable_port)] getNet]
set buffer_master [[ord::get_db] findMaster $scan(enable_buffer)]

# Sinks are {iterm x y}, taken at the centre of the cell.
set sinks {}
foreach iterm [$enable_net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $sinks]

set level 0
while {[llength $sinks] > $scan(enable_fanout)} {
    set next {}
    set index 0
    foreach group [split_groups $sinks $scan(enable_fanout)] {
        set name "scan_enable_tree_${level}_$index"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    foreach sink $next { [lindex $sink 0] connect $enable_net }
    puts "Scan enable tree: level $level has [llength $next] buffers"
    set sinks $next
    incr level
}
puts "Scan enable tree: $total sinks under $level levels"
