# ----------------------------------------------------------------------------
# handoff.tcl
# Hand-off views of the final layout, one corner a session
# ----------------------------------------------------------------------------

# With several corners loaded, a timing view takes the slow clock-to-output
# at the fast corner too, so make runs this once for each corner.

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} { error "handoff: one corner a session, not '$corner'" }

read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_wire_values
read_spef $::env(FLOW_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$::env(FLOW_HANDOFF_LIB) ne ""} {
    write_timing_model -scene [lindex [flow_scenes] 0] -library_name $::env(FLOW_TOP)_$corner $::env(FLOW_HANDOFF_LIB)
}
if {$::env(FLOW_HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_HANDOFF_LEF)
}
if {$::env(FLOW_HANDOFF_SDC) ne ""} {
    write_sdc -map_hpins $::env(FLOW_HANDOFF_SDC)
}
