# ----------------------------------------------------------------------------
# final.tcl
# Final stage: fillers, layout checks, database, netlist, parasitics
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints
set_wire_values

set block [ord::get_db_block]
set rules $::env(FLOW_PLATFORM_DIR)/$route(rules)
set result $::env(FLOW_RESULT)

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $final(fillers)
global_connect
check_placement

source $flow_dir/final_report.tcl
