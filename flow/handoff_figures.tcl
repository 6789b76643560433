# ----------------------------------------------------------------------------
# handoff_figures.tcl
# Built outline, macro channel and clock tree figures
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} { error "figures: one corner a session, not '$corner'" }

read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_wire_values
read_spef $::env(FLOW_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_HANDOFF_FIGURES) w]

proc figure {name value} {
    puts $::report [format "%-34s %s" $name $value]
    puts [format "%-34s %s" $name $value]
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

figure corner $corner

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
figure die_um "[microns [$die dx]] [microns [$die dy]]"
figure core_um "[microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"

# ----------------------------------------------------------------------------
# Macro rows and channels
# ----------------------------------------------------------------------------

# Macros are grouped in rows by their lower edge. Gaps between neighbours of
# a row are the pin channels and the back-to-back gaps, west to east.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
figure macros [llength $macro_boxes]

set rows [lsort -integer -unique [lmap macro $macro_boxes { lindex $macro 1 }]]
set row_number 0
foreach bottom $rows {
    set members [lsort -integer -index 0 [lsearch -all -inline -index 1 $macro_boxes $bottom]]
    set gaps {}
    for {set index 1} {$index < [llength $members]} {incr index} {
        lappend gaps [microns [expr {[lindex $members $index 0] - [lindex $members $index-1 2]}]]
    }
    set top [tcl::mathfunc::max {*}[lmap macro $members { lindex $macro 3 }]]
    figure row_${row_number}_bottom_top_um "[microns $bottom] [microns $top]"
    figure row_${row_number}_macros [llength $members]
    figure row_${row_number}_west_east_um "[microns [lindex $members 0 0]] [microns [lindex $members end 2]]"
    figure row_${row_number}_gaps_um $gaps
    incr row_number
}
figure south_band_um [microns [expr {[lindex $rows 0] - [$core yMin]}]]

# ----------------------------------------------------------------------------
# Clock tree structure
# ----------------------------------------------------------------------------

# Each clock is followed from its port through buffers, inverters and clock
# gates to the register and SRAM clock pins. Any other cell on the way stops
# the count, since the figures would then mean something else.
proc clock_sinks {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "figures: no net on $port_name" }
    set sinks {}
    set front [list [list [$port getNet] 0 0]]
    while {[llength $front] > 0} {
        set next_front {}
        foreach entry $front {
            lassign $entry net buffers gates
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set name [$master getName]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    lappend sinks [list macro $buffers $gates]
                } elseif {[regexp {^ICG} $name] && $pin eq "CLK"} {
                    set output [[$inst findITerm GCLK] getNet]
                    dict set ::clock_nets [$output getName] $output
                    dict set ::gate_sinks [$inst getName] [gate_sinks $output]
                    dict set ::gate_levels $port_name [$inst getName] [expr {$gates + 1}]
                    lappend next_front [list $output $buffers [expr {$gates + 1}]]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                    set output [[$inst findITerm Y] getNet]
                    dict set ::clock_nets [$output getName] $output
                    dict set ::tree_buffers [$inst getName] [list $name [expr {$buffers + $gates + 1}]]
                    lappend next_front [list $output [expr {$buffers + 1}] $gates]
                } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name] && $pin eq "CLK"} {
                    lappend sinks [list register $buffers $gates]
                } else {
                    error "figures: $name ([$inst getName]/$pin) on the tree of $port_name"
                }
            }
        }
        set front $next_front
    }
    return $sinks
}

# Register and SRAM clock pins that a gate's output net reaches straight.
proc gate_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} { incr count }
    }
    return $count
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc histogram {values} {
    set counts {}
    foreach value [lsort -integer $values] { dict incr counts $value }
    set text {}
    dict for {value count} $counts { lappend text "$value:$count" }
    return $text
}

set tree_buffers {}
set clock_nets {}
set gate_sinks {}
set gate_levels {}
foreach clock {clk_core clk_reg} {
    dict set clock_nets $clock [[$block findBTerm $clock] getNet]
    set sinks [clock_sinks $clock]
    set buffers [lmap sink $sinks { lindex $sink 1 }]
    set gates [lmap sink $sinks { lindex $sink 2 }]
    set stages [lmap sink $sinks { expr {[lindex $sink 1] + [lindex $sink 2]} }]
    figure ${clock}_registers [llength [lsearch -all -index 0 $sinks register]]
    figure ${clock}_macros [llength [lsearch -all -index 0 $sinks macro]]
    figure ${clock}_buffer_levels_min_max [spread $buffers]
    figure ${clock}_gate_levels_min_max [spread $gates]
    figure ${clock}_gate_levels_by_sinks [histogram $gates]
    figure ${clock}_stages_min_max [spread $stages]
}

set clock_gates 0
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { incr clock_gates }
}
figure clock_tree_buffers [dict size $tree_buffers]
figure clock_gates $clock_gates

# Buffers by cell and by level (buffers and gates from the port, the buffer
# counted), gates by the register and SRAM clock pins that they drive
# straight, and the routed length of every clock net.
set buffer_cells {}
dict for {name entry} $tree_buffers { dict incr buffer_cells [regsub {_ASAP7_75t_\w+$} [lindex $entry 0] ""] }
figure clock_tree_buffers_by_cell [lsort -stride 2 -index 0 $buffer_cells]
figure clock_tree_buffers_by_level [histogram [lmap {name entry} $tree_buffers { lindex $entry 1 }]]
set bins {0 0 1 8 9 16 17 24 25 32 33 1000000}
set gate_bins {}
foreach {low high} $bins { dict set gate_bins $low 0 }
dict for {name count} $gate_sinks {
    foreach {low high} $bins {
        if {$count >= $low && $count <= $high} { dict incr gate_bins $low }
    }
}
set text {}
foreach {low high} $bins {
    set label [expr {$low == $high ? $low : ($high > 1000 ? "$low+" : "$low-$high")}]
    lappend text "$label:[dict get $gate_bins $low]"
}
figure clock_gates_by_direct_sinks $text
set wire 0
dict for {name net} $clock_nets {
    set routed [$net getWire]
    if {$routed eq "NULL"} { error "figures: clock net $name is not routed" }
    incr wire [$routed getLength]
}
figure clock_wire_um [format %.0f [expr {double($wire) / $dbu}]]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Clock arrival at every register and SRAM clock pin, from the clock port
# with the constraints' driving cell, without the on-chip variation derates.
set_propagated_clock [all_clocks]
unset_timing_derate
set slews {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} continue
    foreach clock [get_property $pin clocks] {
        lappend arrivals([get_property $clock name]) [get_property $pin arrival_max_rise]
    }
    lappend slews [get_property $pin slew_max]
}
figure clock_sink_slew_mean_max_ps [format "%.1f %.1f" [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] \
    [tcl::mathfunc::max {*}$slews]]
foreach clock {clk_core clk_reg} {
    if {![info exists arrivals($clock)]} { error "figures: no arrival of $clock" }
    set values $arrivals($clock)
    lassign [spread $values] earliest latest
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure ${clock}_insertion_min_mean_max_ps [format "%.1f %.1f %.1f" $earliest $mean $latest]
    figure ${clock}_skew_ps [format %.1f [expr {$latest - $earliest}]]
    figure ${clock}_sinks [llength $values]
}

# Parts of the insertion delay: the arrival at the clock pins of the gates
# by their level from the port, the unit root gates first.
dict for {gate level} [dict get $gate_levels clk_core] {
    lappend gate_arrivals($level) [get_property [get_pins $gate/CLK] arrival_max_rise]
}
foreach level [lsort -integer [array names gate_arrivals]] {
    lassign [spread $gate_arrivals($level)] earliest latest
    figure clk_core_gate_level_${level}_arrival_ps [format "%.1f %.1f (%d gates)" $earliest $latest \
        [llength $gate_arrivals($level)]]
}

close $report
