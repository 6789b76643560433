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

