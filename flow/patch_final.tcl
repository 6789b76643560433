# ----------------------------------------------------------------------------
# patch_final.tcl
# Patched layout: checks, database, netlist, parasitics
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_def $::env(FLOW_PATCH_DEF)
set ::clock_tree_built 1
read_constraints
set_wire_values

set block [ord::get_db_block]
set rules $::env(FLOW_PLATFORM_DIR)/$route(rules)
set result $::env(FLOW_RESULT)

source $flow_dir/final_report.tcl
