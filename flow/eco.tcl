# ----------------------------------------------------------------------------
# eco.tcl
# ECO stage: last timing repairs on the routed layout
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

proc misses {} {
    set count 0
    foreach scene [flow_scenes] {
        if {[worst_slack -max -corner $scene] < $::eco(setup_margin)} { incr count }
        if {[worst_slack -min -corner $scene] < $::eco(hold_margin)} { incr count }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the design, so the routed
# layout is kept as it came before the first extraction.
proc checkpoint {} {
    global_connect
    write_db $::env(FLOW_RESULT).odb
    write_def $::env(FLOW_RESULT).def
    write_verilog $::env(FLOW_RESULT).v
}
checkpoint

extract_for_timing $rules $::env(FLOW_RESULT).spef
set before {}
foreach scene [flow_scenes] {
    lappend before [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]
}

# SRAM inputs keep a hold margin of their own: their long clock and data
# nets are read later by sign-off's extraction than by the flow's.
proc sram_hold_pins {margin} {
    set pins {}
    foreach scene [flow_scenes] {
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                          -endpoint_path_count 1 -corner $scene] {
            set pin [get_property $path endpoint]
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            if {![get_property [get_property $pin instance] is_memory]} continue
            lappend pins [get_full_name $pin]
        }
    }
    return [lsort -unique $pins]
}
# So do ends whose launch and capture clocks share no path below the port,
# between the clk_reg and clk_core trees in shift mode or from the spare
# flops' tree: sign-off's extraction of both trees counts in full against
# them, and read one of them 8.8 ps worse than the flow's on the layout of
# run a1_1500.
proc tree_hold_pins {margin} {
    set pins {}
    foreach scene [flow_scenes] {
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                          -endpoint_path_count 1 -corner $scene] {
            set start [get_property $path startpoint]
            set pin [get_property $path endpoint]
            if {[llength [get_ports -quiet [get_full_name $start]]]} continue
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            if {[$path check_crpr] != 0.0} continue
            lappend pins [get_full_name $pin]
        }
    }
    return [lsort -unique $pins]
}

# And so do the ends of input ports. Their delays count from a reference
# pin at the mean arrival of the tree, which sign-off picks and extracts on
# its own: at snap_tdata[252] on the layout of run lanes2_ports it read the
# reference 4.4 ps earlier and the capture clock 3.0 ps later than the flow,
# -0.4 ps of hold against the flow's +8.5 ps.
proc port_hold_pins {margin} {
    set pins {}
    foreach scene [flow_scenes] {
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                          -endpoint_path_count 1 -corner $scene] {
            set start [get_property $path startpoint]
            set pin [get_property $path endpoint]
            if {![llength [get_ports -quiet [get_full_name $start]]]} continue
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            lappend pins [get_full_name $pin]
        }
    }
    return [lsort -unique $pins]
}

proc margin_hold_pins {} {
    lsort -unique [concat [sram_hold_pins $::eco(sram_hold_margin)] [tree_hold_pins $::eco(tree_hold_margin)] \
        [port_hold_pins $::eco(port_hold_margin)]]
}
set margin_pins [margin_hold_pins]
set first_tree_pins [llength [tree_hold_pins $eco(tree_hold_margin)]]
set first_port_pins [llength [port_hold_pins $eco(port_hold_margin)]]
set padded {}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells that the repair adds or resizes are placed and their nets routed
# again; every other wire stays. A new route can move an SRAM input back
# under its margin, so rounds go on while one is.
set rounds 0
while {([misses] > 0 || [llength $margin_pins] > 0) && $rounds < $eco(rounds)} {
    incr rounds
    global_route -start_incremental
    foreach pin $margin_pins {
        insert_buffer -buffer_cell $eco(sram_hold_cell) -load_pins [get_pins $pin] \
            -buffer_name hold_margin -net_name hold_margin
    }
    repair_timing -setup -setup_margin $eco(setup_margin)
    unset_dont_use $cts(hold_cells)
    hook_hold_repair $eco(hold_margin)
    set_dont_use $cts(hold_cells)
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
        -output_drc $::env(FLOW_RESULT)_drc.rpt
    hook_route_cleanup
    checkpoint
    extract_for_timing $rules $::env(FLOW_RESULT).spef
    lappend padded {*}$margin_pins
    set margin_pins [margin_hold_pins]
}
if {$rounds == 0} {
    puts "ECO: every corner meets setup and hold, nothing to repair"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set summary [open $::env(FLOW_RESULT).rpt w]
puts $summary "rounds          $rounds"
puts $summary "margin_pins     [llength $padded] padded ($first_tree_pins between trees, $first_port_pins at input ports first), [llength $margin_pins] under their margin after"
set index 0
foreach scene [flow_scenes] {
    foreach side {max min} {
        set line [format "%-9s %s  worst %9.1f ps (before %9.1f)  total %10.1f ps" $scene $side \
            [worst_slack -$side -corner $scene] [lindex $before $index] [total_negative_slack -$side -corner $scene]]
        puts $line
        puts $summary $line
        incr index
    }
}
close $summary
