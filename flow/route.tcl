# ----------------------------------------------------------------------------
# route.tcl
# Routing stage: global route, repair, detailed route
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_wire_values
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set_dont_use $place(dont_use)
hook_effort $flow(effort)
set_dont_touch [get_cells scan_enable_tree_*]

set block [ord::get_db_block]
set rules $::env(FLOW_PLATFORM_DIR)/$route(rules)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $::env(FLOW_RESULT)_congestion.rpt -verbose

# The delay cells are freed from the first hold repair on, so that setup
# repair on the global routes does not take them as small buffers.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
unset_dont_use $cts(hold_cells)
hook_hold_repair $route(hold_margin)
detailed_placement
check_placement

# Repair moved and added cells, so the nets are routed again from scratch.
global_route -congestion_report_file $::env(FLOW_RESULT)_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(FLOW_RESULT)_drc.rpt \
    -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

hook_routed_repair $route(setup_margin) $route(routed_hold_margin) $rules
hook_route_cleanup

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# Cells added by this stage get their supply pins.
global_connect
write_db $::env(FLOW_RESULT).odb
write_def $::env(FLOW_RESULT).def
write_verilog $::env(FLOW_RESULT).v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the design, so it follows the
# checkpoint.
extract_for_timing $rules $::env(FLOW_RESULT).spef
set summary [open $::env(FLOW_RESULT).rpt w]
report_slack $summary
set antennas [check_antennas -report_file $::env(FLOW_RESULT)_antenna.rpt]
puts $summary "antenna_nets    $antennas"
close $summary

report_checks -path_delay max -corner func_SS -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::env(FLOW_RESULT)_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::env(FLOW_RESULT)_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_RESULT)_electrical.rpt
hook_failing_paths $::env(FLOW_RESULT)_failing.tsv

# ----------------------------------------------------------------------------
# Hold cells by class
# ----------------------------------------------------------------------------

# A chain of delay cells counts by what it feeds: an SRAM input, a scan data
# input, or else by the worst hold path through its end, which may be a
# shift-mode path between a clk_reg and a clk_core register, a path from or to
# a port, or another path between registers.
proc is_delay_cell {inst} {
    string match HB* [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc chain_head {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [is_delay_cell [$driver getInst]]} { return 0 }
        }
    }
    return 1
}

# Worst hold path through a pin over every scene: {slack scene start end}
proc worst_hold_path {pin} {
    set worst {}
    foreach scene [flow_scenes] {
        foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 1 -corner $scene] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $scene [get_property $path startpoint] [get_property $path endpoint]]
            }
        }
    }
    return $worst
}

set_mode func
array set tree {}
foreach pin [all_registers -clock_pins] {
    set tree([get_full_name [get_property $pin instance]]) [lmap item [get_property $pin clocks] { get_property $item name }]
}

proc register_tree {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} { return port }
    set name [get_full_name [get_property $pin instance]]
    if {[info exists ::tree($name)]} { return $::tree($name) }
    return none
}

array set class_cells {sram 0 scan 0 crossing 0 port 0 other 0}
foreach head [$block getInsts] {
    if {![is_delay_cell $head] || ![chain_head $head]} continue
    set cells 0
    set loads {}
    set todo [list $head]
    while {[llength $todo]} {
        set todo [lassign $todo inst]
        incr cells
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_delay_cell [$iterm getInst]]} {
                lappend todo [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] { lappend loads $bterm }
    }
    set class other
    foreach load $loads {
        if {[string match *BTerm* $load]} continue
        if {[[[$load getInst] getMaster] isBlock]} { set class sram; break }
        if {[[$load getMTerm] getName] eq "SI"} { set class scan }
    }
    if {$class eq "other" && [llength $loads]} {
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            set pin [get_ports [$load getName]]
        } else {
            set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
        lassign [worst_hold_path $pin] slack scene start end
        if {$scene ne ""} {
            set start_tree [register_tree $start]
            set end_tree [register_tree $end]
            if {[string match shift_* $scene] && "port" ni [list $start_tree $end_tree]
                && $start_tree ne $end_tree} {
                set class crossing
            } elseif {"port" in [list $start_tree $end_tree]} {
                set class port
            }
        }
    }
    incr class_cells($class) $cells
}

set summary [open $::env(FLOW_RESULT).rpt a]
set total 0
foreach class {sram scan crossing port other} {
    puts $summary [format "hold_cells_%-9s %d" $class $class_cells($class)]
    incr total $class_cells($class)
}
puts $summary [format "hold_cells      %d" $total]
close $summary
