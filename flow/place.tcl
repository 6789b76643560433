# ----------------------------------------------------------------------------
# place.tcl
# Placement stage: spare cells, scan stitch, global and detailed placement, repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_db $::env(FLOW_START)
read_constraints
set_wire_values
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set_dont_use $place(dont_use)
hook_effort $flow(effort)
hook_place_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -density $place(density)

# Every switching port gets its own buffer, so that no port drives or is
# driven by logic straight (the handshake inputs feed control gates).
buffer_ports -inputs -outputs

global_placement -timing_driven -incremental -density $place(density)

# ----------------------------------------------------------------------------
# Spares and scan chains
# ----------------------------------------------------------------------------

# Chains are stitched on the timing-driven placement. Stitched on the first
# one, the last flop of chain 0 moved 170 um east of its output buffer and
# missed the output budget by 36 ps at 666.7 ps (record lanes2_v1_4).
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_enable_tree.tcl

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area

set summary [open $::env(FLOW_RESULT).rpt w]
report_slack $summary

# Threshold flavours by instance, against the share of SLVT that the
# specification allows.
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} continue
    dict incr flavours $flavour
    incr cells
}
dict for {flavour count} $flavours {
    set line [format "flavour %-2s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    puts $line
    puts $summary $line
}

# A trial global route, which changes nothing, tells whether the placement
# will route and lists its crowded places.
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set line "routable  [hook_routability $::env(FLOW_RESULT)_congestion.rpt]"
puts $line
puts $summary $line
close $summary

report_checks -path_delay max -corner func_SS -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::env(FLOW_RESULT)_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_RESULT)_electrical.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# Cells added by this stage get their supply pins.
global_connect
write_db $::env(FLOW_RESULT).odb
write_def $::env(FLOW_RESULT).def
write_verilog $::env(FLOW_RESULT).v
