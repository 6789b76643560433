# ----------------------------------------------------------------------------
# layout_hooks.tcl
# Layout tool commands beyond OpenROAD's, by flow step
# ----------------------------------------------------------------------------
# Sourced by flow/libraries.tcl. The flow scripts call these procs by name,
# so another layout tool needs only its own copy of this file.

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# Estimates then follow the extraction rules that the routed layout is read
# with.
proc hook_wire_values {rules} {
    set_extraction_rules_file $rules
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The core is sized by the macros, so cell area is cheap against period.
proc hook_place_settings {} {
    set_opt_config -area_per_period 10
}

# Effort of placement, repair and routing in one stage's session; the level
# is not kept in the database.
proc hook_effort {level} {
    set_effort $level
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Skew is bounded over every sink, SRAM clock pins included, leaves aim at
# the given slew and cluster size, and no clock gate of the RTL is copied.
proc hook_clock_trees {max_skew max_slew cluster_size cluster_diameter buffers root_buffer} {
    clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -sink_clustering_size $cluster_size \
        -sink_clustering_max_diameter $cluster_diameter -buf_list $buffers -root_buf $root_buffer \
        -no_gate_clones
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Pads only the ends that miss the margin. Without -hold_missed_only the
# repair also pads ends that already meet it, by an allowance of its own for
# the wires to come, which the flow's margins hold already: on the frozen
# layout that allowance took about 3,400 delay cells at global route.
proc hook_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Crowded places of a trial route, worst first, without changing the design.
proc hook_routability {report} {
    check_routability -report_file $report
}

# Setup and hold repair on extracted wires, with a new route after each round.
# Hold is padded as by hook_hold_repair.
proc hook_routed_repair {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args [list -hold_missed_only] -extract_args [list -ext_model_file $rules]
}

# Markers that the router left, mended in place.
proc hook_route_cleanup {} {
    finish_route
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst late path of every register that misses, as a table.
proc hook_failing_paths {file} {
    report_failing_paths -format tsv -file $file
}

# Markers of the router's own rule check on the routed layout, written to
# the report; returns their count.
proc hook_drc_count {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# hook_net_tree NET ...: a tree for one clock net alone, after the others
proc hook_net_tree {net max_skew max_slew cluster_size cluster_diameter buffers root_buffer} {
    clock_tree_synthesis -clk_nets $net -max_skew $max_skew -max_slew $max_slew \
        -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
        -buf_list $buffers -root_buf $root_buffer
}
