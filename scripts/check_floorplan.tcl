# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets on a placed design
# ----------------------------------------------------------------------------

# Reads the placed DEF named by CHECK_DEF and the floorplan summary named by
# CHECK_SUMMARY, prints one line per finding and exits 1 if any target is
# missed or any part of the check cannot run.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set failures 0
proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}
proc pass {text} { puts "pass  $text" }

foreach name {CHECK_DEF CHECK_SUMMARY FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEF} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SUMMARY)] {
    if {![file readable $file]} {
        puts "FAIL  $file cannot be read"
        exit 1
    }
}

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEF)] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $floorplan(aspect)) > 0.005 * $floorplan(aspect)} {
    fail [format "outline %.2f x %.2f um has an aspect of %.4f, not %.2f" $die_width $die_height $aspect $floorplan(aspect)]
} else {
    pass [format "outline %.2f x %.2f um, aspect %.4f, long side south" $die_width $die_height $aspect]
}

set summary [dict create]
set file [open $::env(CHECK_SUMMARY)]
while {[gets $file line] >= 0} {
    if {[llength $line] >= 2} { dict set summary [lindex $line 0] [lrange $line 1 end] }
}
close $file
foreach key {cell_area_um2 macro_area_um2} {
    if {![dict exists $summary $key]} {
        puts "FAIL  $::env(CHECK_SUMMARY) has no $key"
        exit 1
    }
}
set start_utilization [expr {([dict get $summary cell_area_um2] + [dict get $summary macro_area_um2]) / $core_area}]
if {[llength $floorplan(core_size)] == 0 && abs($start_utilization - $floorplan(utilization)) > 0.005} {
    fail [format "the netlist fills %.1f%% of the core, not %.1f%%" [expr {100 * $start_utilization}] [expr {100 * $floorplan(utilization)}]]
} else {
    pass [format "the netlist fills %.1f%% of the core" [expr {100 * $start_utilization}]]
}

set macros_found {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros_found $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
pass [format "placed cells, taps and macros fill %.1f%% of the core" [expr {100 * $placed_utilization}]]

# ----------------------------------------------------------------------------
# Macros: orientation, columns and channels
# ----------------------------------------------------------------------------

if {[llength $macros_found] != 19} { fail "[llength $macros_found] macros, not 19" }

set pairs {}
foreach inst $macros_found {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { fail "[$inst getName] is placed $orient, neither R0 nor MY" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
}

# A channel is the gap between an MY macro and the nearest R0 macro to its
# east in the same row; the pins of both face it.
set channels {}
foreach west $macros_found {
    if {[$west getOrient] ne "MY"} continue
    set west_box [$west getBBox]
    set best ""
    foreach east $macros_found {
        if {[$east getOrient] ne "R0"} continue
        set east_box [$east getBBox]
        if {[$east_box xMin] < [$west_box xMax]} continue
        if {[$east_box yMax] <= [$west_box yMin] || [$east_box yMin] >= [$west_box yMax]} continue
        if {$best eq "" || [$east_box xMin] < [[$best getBBox] xMin]} { set best $east }
    }
    if {$best eq ""} {
        fail "[$west getName] faces no R0 macro across a channel"
        continue
    }
    lappend channels [list [um [expr {[[$best getBBox] xMin] - [$west_box xMax]}]] [$west getName] [$best getName]]
}
set widths [lsort -real -unique [lmap channel $channels { format %.3f [lindex $channel 0] }]]
set narrow [lindex $widths 0]
set wide [lindex $widths end]
if {$narrow eq "" || $narrow < $macros(min_channel)} {
    fail "the narrowest channel is $narrow um, under $macros(min_channel) um"
} elseif {$wide - $narrow > 0.11} {
    fail "channels range from $narrow to $wide um"
} else {
    pass "[llength $channels] macro pairs face channels of $narrow to $wide um"
}

# Snapshot macro m sits in lane column m % 4, snapshot 0 above snapshot 1.
set column_x {}
foreach inst $macros_found {
    if {![regexp {g_snapshot\\?\[(\d+)\\?\]} [$inst getName] -> m]} continue
    set box [$inst getBBox]
    dict set snapshot_box $m [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set layout_ok 1
for {set lane 0} {$lane < 4} {incr lane} {
    set members [list $lane [expr {$lane + 4}] [expr {$lane + 8}] [expr {$lane + 12}]]
    if {![dict exists $snapshot_box $lane]} { set layout_ok 0; continue }
    set x0 [expr {min([lindex [dict get $snapshot_box $lane] 0], [lindex [dict get $snapshot_box [expr {$lane + 4}]] 0])}]
    set x1 [expr {max([lindex [dict get $snapshot_box $lane] 2], [lindex [dict get $snapshot_box [expr {$lane + 4}]] 2])}]
    foreach m $members {
        lassign [dict get $snapshot_box $m] bx0 by0 bx1 by1
        if {$bx0 < $x0 || $bx1 > $x1} { set layout_ok 0; fail "snapshot macro $m is outside lane column $lane" }
        if {$m < 8} {
            set below [lindex [dict get $snapshot_box [expr {$m + 8}]] 3]
            if {$by0 < $below} { set layout_ok 0; fail "snapshot macro $m is not above macro [expr {$m + 8}]" }
        }
    }
    dict set column_x $lane $x0
}
# The columns that one lane reads stand side by side, lane 0 to the west.
if {![info exists ::env(FLOW_NUM_LANES)]} {
    fail "FLOW_NUM_LANES is not set"
} elseif {$layout_ok && [dict size $column_x] == 4} {
    set lanes $::env(FLOW_NUM_LANES)
    set expected [lsort -command [list apply {{lanes a b} {
        expr {($a % $lanes - $b % $lanes) * 4 + $a - $b}
    }} $lanes] {0 1 2 3}]
    set order [lsort -integer -index 1 [lmap {lane x} $column_x { list $lane $x }]]
    if {[lmap entry $order { lindex $entry 0 }] ne $expected} {
        fail "lane columns run [lmap entry $order { lindex $entry 0 }] from west to east, not $expected"
    } else {
        pass "columns $expected from west to east hold groups c and c + 4, snapshot 0 in the upper row"
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macros(row_halo) * $dbu)}]
set intruders 0
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced; continue }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach macro $macros_found {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies within $macros(row_halo) um of [$macro getName]" }
        }
    }
}
if {$unplaced} { fail "$unplaced cells are not placed" }
if {$outside} { fail "$outside cells lie outside the core" }
if {$intruders} {
    fail "$intruders cells in the keep-out around the macros"
} else {
    pass "no cell within $macros(row_halo) um of a macro"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_list [file join $root pins tfoe_pins.csv]
set file [open $pin_list]
set expected {}
while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "edge,group,port"} continue
    lassign [split $line ,] edge group port
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> name first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend expected [list $edge "$name\[$bit\]"] }
    } else {
        lappend expected [list $edge $port]
    }
}
close $file

set pin_faults 0
set last_along(south) -1
set last_along(west) -1
foreach entry $expected {
    lassign $entry edge name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { incr pin_faults; fail "listed pin $name is no port"; continue }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { incr pin_faults; fail "$name has [llength $bpins] pin shapes"; continue }
    set boxes [[lindex $bpins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ne $pins(${edge}_layer)} { incr pin_faults; fail "$name is on $layer, not $pins(${edge}_layer)" }
    if {$edge eq "south"} {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set along [$box xMin]
    } else {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set along [$box yMin]
    }
    if {!$on_edge} { incr pin_faults; fail "$name is not on the $edge edge" }
    if {$along <= $last_along($edge)} { incr pin_faults; fail "$name is out of the listed order on the $edge edge" }
    set last_along($edge) $along
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -index 1 -exact $expected [$bterm getName]] < 0} { incr pin_faults; fail "port [$bterm getName] is not in the pin list" }
}
if {!$pin_faults} { pass "[llength $expected] pins on their edges and layers in the order of the pin list" }

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

lassign [split $routing(signal_layers) -] low_layer high_layer
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
if {$high_layer ne "M7"} { fail "signals may reach $high_layer, not M7" }
set layer_faults 0

# Signal wires are read from the DEF text: a routing layer above the top one
# in the NETS section is a fault.
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
    fail "$::env(CHECK_DEF) has no NETS section"
} else {
    set nets_text [string range $text $start $end]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $high_level} continue
        if {[regexp -- " [$layer getName] " $nets_text]} {
            incr layer_faults
            fail "signal wires run on [$layer getName]"
        }
    }
}
unset text

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $high_level} {
                incr layer_faults
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
set supply_top 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "no supply net $net_name"; continue }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > $supply_top} { set supply_top $level }
        }
    }
}
if {$supply_top != [[$tech findLayer [lindex $routing(supply_layers) end]] getRoutingLevel]} {
    fail "the supply grid tops out at routing level $supply_top, not [lindex $routing(supply_layers) end]"
}
if {!$layer_faults} { pass "signals within $low_layer to $high_layer, supply grid up to [lindex $routing(supply_layers) end]" }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} { return $clock_port_of($net) }
    set port ""
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set port [clock_port [$pin getNet]] }
    }
    set clock_port_of($net) $port
    return $port
}

# The scan enable reaches a pin through its buffer tree.
proc enable_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        return [enable_port [$input getNet]]
    }
    return ""
}

# From a net, through the buffers and inverters that repair put in, to the
# first scan input and the ports that it reaches.
proc scan_reach {net} {
    set next ""
    set ports {}
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { set next $inst; continue }
        if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            lassign [scan_reach [$output getNet]] further more
            if {$further ne ""} { set next $further }
            lappend ports {*}$more
        }
    }
    list $next $ports
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}

set chain_faults 0
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$in_net eq "NULL" || $out_bterm eq "NULL" || [$out_bterm getNet] eq "NULL"} {
        incr chain_faults
        fail "chain $chain has no scan_in or scan_out net"
        continue
    }
    set out_net [$out_bterm getNet]
    set net $in_net
    set count 0
    set domains {}
    while 1 {
        lassign [scan_reach $net] next ports
        if {$next eq ""} break
        if {[dict exists $chained $next]} { incr chain_faults; fail "chain $chain loops at [$next getName]"; break }
        dict set chained $next $chain
        incr count
        lappend domains [clock_port [[$next findITerm CLK] getNet]]
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$net eq "NULL" || "scan_out\[$chain\]" ni [lindex [scan_reach $net] 1]} {
        incr chain_faults
        fail "chain $chain does not end at scan_out\[$chain\]"
    }
    set domains [lsort -unique $domains]
    set wanted [expr {$chain == $scan(register_chain) ? "clk_reg" : "clk_core"}]
    if {$count == 0} {
        incr chain_faults
        fail "chain $chain is empty"
    } elseif {$domains ne [list $wanted]} {
        incr chain_faults
        fail "chain $chain runs on [join $domains {, }], not $wanted alone"
    }
    if {$chain != $scan(register_chain)} { lappend lengths $count }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    incr chain_faults
    fail "core chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

set loose 0
set wrong_enable 0
set excluded 0
foreach inst $scan_flops {
    if {![dict exists $chained $inst]} { incr loose }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [enable_port $enable] ne $scan(enable_port)} { incr wrong_enable }
    foreach pattern $scan(exclude) {
        if {[regexp $pattern [$inst getName]]} { incr excluded }
    }
}
if {$loose} { incr chain_faults; fail "$loose scan flops are in no chain" }
if {$wrong_enable} { incr chain_faults; fail "$wrong_enable scan flops miss $scan(enable_port)" }
if {$excluded} { incr chain_faults; fail "$excluded synchronizer flops are in a chain" }

set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        set kept 0
        foreach pattern $scan(exclude) { if {[regexp $pattern [$inst getName]]} { set kept 1 } }
        if {!$kept} { incr plain }
    }
    if {[string match ICG* $master]} {
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [enable_port $enable] ne $scan(enable_port)} {
            incr chain_faults
            fail "clock gate [$inst getName] has its test enable off $scan(enable_port)"
        }
    }
}
if {$plain} { incr chain_faults; fail "$plain flops outside the synchronizers have no scan twin" }
if {!$chain_faults} {
    pass [format "%d chains over %d scan flops, core chains of %d to %d, chain %d of %d on clk_reg" \
        $scan(chains) [llength $scan_flops] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
        $scan(register_chain) [llength [lsearch -all -exact [dict values $chained] $scan(register_chain)]]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures findings"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
