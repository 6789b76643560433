# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree stage: trees, then setup and hold repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_db $::env(FLOW_START)
read_constraints
set_wire_values
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set_dont_use $place(dont_use)
hook_effort $flow(effort)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The scan enable is constant in functional mode, so repair would see its
# tree as idle buffers. It is kept as the placement stage built it.
set enable_buffers [get_cells scan_enable_tree_*]
if {[llength $enable_buffers] == 0} { error "cts: no scan enable tree" }
set_dont_touch $enable_buffers

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A group gate drives only register or SRAM clock pins, up to
# cts(group_limit) of them within a box of cts(group_span) half perimeter,
# and stands at their centroid so that it drives them straight. Every other
# gate (the RTL's unit roots and lane gates, and groups that placement spread
# out) gets a tree behind it.
proc clock_load_pins {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

proc pin_span {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc is_clock_sink {inst} {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} { return 0 }
    expr {[$master isBlock] || [$master isSequential]}
}

set group_span [expr {round($cts(group_span) * [$block getDbUnitsPerMicron])}]
set group_gates {}
set tree_gates {}
set gate_sizes {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set load_pins [clock_load_pins $inst]
    set loads [lmap pin $load_pins { $pin getInst }]
    set sinks [llength [lmap load $loads { if {[is_clock_sink $load]} { set load } else continue }]]
    if {$sinks == [llength $loads] && $sinks <= $cts(group_limit) && [pin_span $load_pins] <= $group_span} {
        lappend group_gates $inst
    } else {
        lappend tree_gates $inst
    }
}

foreach gate $group_gates {
    set x 0
    set y 0
    set load_pins [clock_load_pins $gate]
    foreach pin $load_pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    $gate setLocation [expr {$x / [llength $load_pins]}] [expr {$y / [llength $load_pins]}]
}

# The RTL's gates are ICGx1, which drives the first buffer of a tree slowly,
# so tree gates take the gate that synthesis infers. Repair leaves clock
# gates alone, so their sizes are freed for this stage only.
set gate_masters [concat $cts(gate) $cts(group_gate_sizes)]
unset_dont_use $gate_masters
foreach gate $tree_gates {
    replace_cell [get_cells [$gate getName]] $cts(gate)
}
set_dont_use $gate_masters
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One tree for clk_core from the west-edge port to the tree gates, the group
# gates, the ungated registers and the SRAM access gates, and one for
# clk_reg. The group gates are leaves, so no buffer goes between a group gate
# and its flops.
set_cts_config -leaf_gates [lmap gate $group_gates { get_cells [$gate getName] }]

# The spare flops stand apart over the whole core and run free. As sinks of
# the root tree they made it two levels deeper, 70 ps later, and spread the
# arrivals to 70.5 ps at SS (record lanes2_v1_3), so they join the tree only
# once it stands, beside the nearest clock gate.
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    lappend spare_flops $inst
    [$inst findITerm CLK] disconnect
}
proc build_trees {} {
    global cts
    hook_clock_trees $cts(max_skew) $cts(max_slew) $cts(cluster_size) $cts(cluster_diameter) \
        $cts(buffers) $cts(root_buffer)
}
build_trees

# Clock nets are estimated on the clock layers, and gate inputs get their
# real edges, only once a tree stands. Each group gate then takes the
# smallest size whose slowest edge at its sinks meets cts(group_slew) at SS,
# and the trees are built again for the new sizes.
estimate_parasitics -placement
unset_dont_use $gate_masters
foreach gate $group_gates {
    set cell [get_cells [$gate getName]]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    foreach size $cts(group_gate_sizes) {
        if {[get_property $cell ref_name] ne $size} { replace_cell $cell $size }
        set slew [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin slew_max }]]
        if {$slew <= $cts(group_slew)} break
    }
    dict incr gate_sizes $size
}
set_dont_use $gate_masters
detailed_placement
build_trees

# The buffers from the clk_core port down to the first branch, the root
# buffer aside, take cts(trunk_buffer), so that every arrival moves alike.
set trunk {}
set net [[$block findBTerm clk_core] getNet]
while 1 {
    set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {$master ne $cts(root_buffer) && $master ni $cts(buffers)} break
    if {$master in $cts(buffers) && $master ne $cts(trunk_buffer)} {
        replace_cell [get_cells [$inst getName]] $cts(trunk_buffer)
        lappend trunk "[$inst getName] $master"
    }
    set net [[$inst findITerm Y] getNet]
}
detailed_placement
set trunk_line "trunk   [llength $trunk] buffers to $cts(trunk_buffer): [join $trunk {, }]"
puts $trunk_line
report_cts -out_file $::env(FLOW_RESULT)_tree.rpt

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# The spare flops get a tree of their own from the clock port, which is
# then delayed at its root, one buffer at a time, until their mean arrival
# at SS is within half a buffer of that of the other clk_core sinks. Hung
# beside the free-running gates they came about 300 ps early.
set spare_root [odb::dbNet_create $block spare_clock_root]
$spare_root setSigType CLOCK
set port_net [[$block findBTerm clk_core] getNet]
set spare_root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(spare_buffer)] spare_clock_root_buffer]
[$spare_root_buffer findITerm A] connect $port_net
[$spare_root_buffer findITerm Y] connect $spare_root
foreach flop $spare_flops { [$flop findITerm CLK] connect $spare_root }
set box [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$box getBBox]
$spare_root_buffer setLocation [expr {[$pin_box xMax] + 2000}] [$pin_box yMin]
$spare_root_buffer setPlacementStatus PLACED
detailed_placement
hook_net_tree spare_clock_root $cts(max_skew) $cts(max_slew) $cts(cluster_size) $cts(cluster_diameter) \
    $cts(buffers) $cts(root_buffer)
set spare_clock_buffers [list spare_clock_root_buffer]

proc sink_arrivals {} {
    global spare_flops
    set spare_pins [lmap flop $spare_flops { get_pins [$flop getName]/CLK }]
    set spares [lmap pin $spare_pins { get_property $pin arrival_max_rise }]
    set others {}
    foreach pin [all_registers -clock_pins] {
        if {"clk_core" ni [lmap item [get_property $pin clocks] { get_property $item name }]} continue
        if {[string match spare_* [get_full_name $pin]]} continue
        lappend others [get_property $pin arrival_max_rise]
    }
    list [expr {[tcl::mathop::+ {*}$spares] / [llength $spares]}] [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
}

estimate_parasitics -placement
lassign [sink_arrivals] spare_arrival core_mean
set step 0.0
set stages 1
while {$core_mean - $spare_arrival > $step / 2} {
    if {$stages == $cts(spare_stage_limit)} { error "cts: spare flops still [expr {$core_mean - $spare_arrival}] ps early after $stages buffers" }
    puts [format "spare flops  mean %.1f ps against %.1f ps" $spare_arrival $core_mean]
    lappend spare_clock_buffers [insert_buffer -buffer_cell $cts(spare_buffer) -net [get_nets spare_clock_root] \
        -buffer_name spare_clock_delay -net_name spare_clock_delay]
    incr stages
    estimate_parasitics -placement
    lassign [sink_arrivals] arrival core_mean
    set step [expr {$arrival - $spare_arrival}]
    set spare_arrival $arrival
}
set_dont_touch [get_cells $spare_clock_buffers]
detailed_placement
puts [format "spare flops  %d on a tree of their own, %d buffers at its root, mean %.1f ps against %.1f ps at SS" \
    [llength $spare_flops] $stages $spare_arrival $core_mean]
puts [format "clock gates  %d group gates (%s), %d tree gates" [llength $group_gates] $gate_sizes \
    [llength $tree_gates]]

# ----------------------------------------------------------------------------
# Test clock balance
# ----------------------------------------------------------------------------

# In shift mode the test clock drives both clock ports, so every path between
# the two trees, the register port and chain 15 are timed as paths of one
# clock. The clk_reg tree comes out about 200 ps shorter than clk_core, which
# hold repair would pad on every such path. Buffers go in at the clk_reg port
# instead, one at a time, until its mean register arrival at SS is within
# half a buffer of that of clk_core. Functional timing of clk_reg does not
# change, since its ports count from its own mean arrival and its crossings
# ignore clock latency.
proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {$clock ni [lmap item [get_property $pin clocks] { get_property $item name }]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} { error "cts: no register on $clock" }
    return [expr {$sum / $count}]
}

unset_timing_derate
estimate_parasitics -placement
set core_arrival [mean_register_arrival clk_core]
set register_arrival [mean_register_arrival clk_reg]
set balance_buffers {}
set step 0.0
while {$core_arrival - $register_arrival > $step / 2} {
    if {[llength $balance_buffers] == $cts(balance_limit)} {
        error "cts: clk_reg still [expr {$core_arrival - $register_arrival}] ps short after $cts(balance_limit) buffers"
    }
    set root [get_nets -of_objects [get_ports clk_reg]]
    lappend balance_buffers [insert_buffer -buffer_cell $cts(balance_buffer) -net $root \
        -buffer_name clk_reg_balance -net_name clk_reg_balance]
    estimate_parasitics -placement
    set arrival [mean_register_arrival clk_reg]
    set step [expr {$arrival - $register_arrival}]
    set register_arrival $arrival
}
if {[llength $balance_buffers]} { set_dont_touch $balance_buffers }
set balance_line [format "balance %d buffers, clk_reg mean %.1f ps against clk_core %.1f ps at SS" \
    [llength $balance_buffers] $register_arrival $core_arrival]
puts $balance_line

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that it stands.
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -setup_margin $cts(setup_margin)

unset_dont_use $cts(hold_cells)
hook_hold_repair $cts(hold_margin)
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set summary [open $::env(FLOW_RESULT).rpt w]
report_slack $summary

set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} { incr hold_cells }
}
puts $summary "hold_cells      $hold_cells"
puts $summary $balance_line
puts $summary $trunk_line
close $summary

report_checks -path_delay max -corner func_SS -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::env(FLOW_RESULT)_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::env(FLOW_RESULT)_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_RESULT)_electrical.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# Cells added by this stage get their supply pins.
global_connect
write_db $::env(FLOW_RESULT).odb
write_def $::env(FLOW_RESULT).def
write_verilog $::env(FLOW_RESULT).v

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

# Skew is the spread of the clk_core arrival over its register and SRAM clock
# pins, without the on-chip variation derates.
unset_timing_derate
set sinks {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} continue
    if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_property $clock name }]} continue
    lappend sinks $pin
}
# The timer gives the latest arrival over the loaded corners, which is the
# slow one; the check of every corner alone runs on the final layout.
set arrivals [lmap pin $sinks { get_property $pin arrival_max_rise }]
set line [format "skew  %6.1f ps over %d clk_core sinks, latency %.1f to %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $sinks] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts $line
set summary [open $::env(FLOW_RESULT).rpt a]
puts $summary $line
close $summary
